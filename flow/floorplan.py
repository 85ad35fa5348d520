#!/usr/bin/env python3
"""Outline, macro row and pin plan of a hardened partition.

The core is sized so that the standard cells of the routed database fill 54%
of the core area less the macro area. The macro row sets the width, the cell
area sets the height.
"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.54

# The outline aims half a point above the target, because the routed cell
# area of one netlist moves by about that much between floorplans.
AIM = 0.545

# Kit grid in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
CORE_MARGIN = 1.08
TAP_DISTANCE = 25.0
TAP_AREA = 0.108 * 0.27

# Least height of the rows below the macro band
MIN_LOGIC_HEIGHT = 10.0
MACRO_HALO = 1.0

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Macro row, west to east: instance, master, orientation, gap on its west side.
# The macros' pins are on one edge, clock pins at its top in R0. The row uses
# MX (pins west) and R180 (pins east), so that the clock pins come to the
# bottom of the row, next to the logic and its clock tree.
# Pin channels are the gaps between the pin edges of two facing macros. The
# bank's undo macro faces the core edge, whose margin adds to its channel.
# The bank's pair channels are 3.5 um. A pin under an M6 strap reaches a free
# M6 track by a jog on M5 beside the pin edge, and at 3 um the router could
# not keep those jogs apart, which left end-of-line faults on M5 there.
BANK_CHANNEL = 3.5
UNDO_CHANNEL = 1.5
PACKER_CHANNEL = 5.0

BANK_ROW = [("u_undo_ram.u_macro", "fakeregfile_64x64", "MX", UNDO_CHANNEL)]
for pair in range(4):
    BANK_ROW.append((f"g_pair[{pair}].u_ram_low.u_macro", "fakeregfile_128x64", "R180", 0.0))
    BANK_ROW.append((f"g_pair[{pair}].u_ram_high.u_macro", "fakeregfile_128x64", "MX", BANK_CHANNEL))

PACKER_ROW = []
for pair in range(2):
    PACKER_ROW.append((f"g_buffer[{2 * pair}].u_ram.u_macro", "fakeram_256x128", "R180", 0.0))
    PACKER_ROW.append((f"g_buffer[{2 * pair + 1}].u_ram.u_macro", "fakeram_256x128", "MX", PACKER_CHANNEL))

# Pin plan: edge, start and end as shares of the edge (west to east, south to
# north), and the port patterns that go there. The packer's flash and recovery
# pins end below the macro row; "below_macros" marks that.
# Growth is the routed cell area, taps aside, over the synthesized area with
# scan flops, as measured on the level's routed databases (runs/).
LEVELS = {
    "bank": {
        "top": "bpe_bank",
        "row": BANK_ROW,
        "growth": 1.19,
        "frozen_die": (93.366, 65.880),
        "channel": BANK_CHANNEL,
        "macro_gap": 0.0,
        "west_strip": 0.0,
        "pins": [
            ("bottom", 0.02, 0.44, ["op_*", "res_*", "stat_*", "rst_n", "scan_en"]),
            ("bottom", 0.49, 0.51, ["clk"]),
            ("top", 0.02, 0.98, ["scan_in*", "scan_out*"]),
        ],
    },
    "packer": {
        "top": "bpe_packer",
        "row": PACKER_ROW,
        "growth": 1.15,
        "frozen_die": (88.074, 148.230),
        "channel": PACKER_CHANNEL,
        "macro_gap": 0.2,
        # strip west of the macros for the channel's nets and the clock pin
        "west_strip": 8.0,
        "pins": [
            ("left", 0.02, 0.34, ["rec_*"]),
            ("left", 0.49, 0.51, ["clk"]),
            ("left", 0.36, 0.98, ["ptr_*", "cmt_*", "rrec_*", "stat_*", "rst_n", "scan_en"]),
            ("right", 0.02, "below_macros", ["flash_*", "rcv_*"]),
            ("top", 0.02, 0.98, ["scan_in*", "scan_out*"]),
        ],
    },
}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_sizes(paths):
    """Width, height, class and, for blocks, the centre y of the first M4 pin."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", match.group(2))
            pin = re.search(r"USE SIGNAL.*?LAYER M4\s*;\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)", match.group(2), re.S)
            if size:
                pin_y = (float(pin.group(1)) + float(pin.group(2))) / 2 if pin else 0.0
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "", pin_y)
    return sizes


def read_netlist_cells(path, top):
    """Cell names of the instances in the top module of a flat netlist."""
    text = Path(path).read_text()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"floorplan.py: module {top} not found in {path}")
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", module.group(1), re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells.append(match.group(1))
    return cells


def cell_area(cells, sizes):
    standard = 0.0
    scan_extra = 0.0
    flops = 0
    macros = []
    for cell in cells:
        if cell not in sizes:
            sys.exit(f"floorplan.py: no LEF size for cell {cell}")
        width, height, kind, _ = sizes[cell]
        if kind.startswith("BLOCK"):
            macros.append(cell)
            continue
        standard += width * height
        base = cell.rsplit("_ASAP7", 1)[0]
        if base in SCAN_TWIN:
            flops += 1
            twin = cell.replace(base, SCAN_TWIN[base], 1)
            scan_extra += (sizes[twin][0] - width) * height
    return standard, scan_extra, flops, macros


def plan(level, netlist, lefs):
    settings = LEVELS[level]
    sizes = read_lef_sizes(lefs)
    cells = read_netlist_cells(netlist, settings["top"])
    standard, scan_extra, flops, macros = cell_area(cells, sizes)

    # Macro row and core width, with room for each macro to move onto the track grid
    row_width = settings["west_strip"]
    for _, master, _, gap in settings["row"]:
        row_width += gap + sizes[master][0] + M5_PITCH + settings["macro_gap"]
    core_width = snap_up(row_width, SITE_WIDTH)
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _ in settings["row"])
    row_height = max(sizes[master][1] for _, master, _, _ in settings["row"])
    expected = sorted(master for _, master, _, _ in settings["row"])
    if sorted(macros) != expected:
        sys.exit(f"floorplan.py: netlist macros {sorted(macros)} differ from the plan {expected}")

    # Core height, with taps counted for the rows below the macros
    placed = (standard + scan_extra) * settings["growth"]
    core_height = (placed / AIM + macro_area) / core_width
    for _ in range(3):
        rows = (core_height - row_height) / ROW_HEIGHT
        taps = rows * (2 + math.ceil(core_width / TAP_DISTANCE))
        core_height = ((placed + taps * TAP_AREA) / AIM + macro_area) / core_width
    core_height = max(core_height, row_height + MIN_LOGIC_HEIGHT)
    core_height = round(core_height / ROW_HEIGHT) * ROW_HEIGHT

    # Frozen outline
    # The outline was derived from the netlist at RTL freeze and is held since,
    # so that the top's floorplan and the partitions' views stay put. The
    # derivation above still gives the utilization that the netlist expects.
    if "frozen_die" in settings:
        frozen_width, frozen_height = settings["frozen_die"]
        if abs(core_width + 2 * CORE_MARGIN - frozen_width) > 1e-6:
            sys.exit(f"floorplan.py: macro row gives a die {core_width + 2 * CORE_MARGIN:.3f} um wide, "
                     f"the frozen outline {frozen_width:.3f}")
        derived_height = core_height
        core_height = round((frozen_height - 2 * CORE_MARGIN) / ROW_HEIGHT) * ROW_HEIGHT
        print(f"{settings['top']}: frozen core height {core_height:.3f} um, the netlist alone would give "
              f"{derived_height:.3f}")

    die = (0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)

    # Macros stand flush with the north edge of the core, their M4 pins on tracks.
    # The pin edge also goes onto an M5 track. The pins are small squares that
    # the router reaches only from outside the macro, and with the edge between
    # tracks it left hundreds of spacing faults against the macro's M4 rails.
    # The packer's back-to-back macros either abut or stand at least 0.2 um
    # apart, since their M4 obstructions reach the edge and a narrower gap
    # breaks the M4 spacing rule. The bank's stand 0.1 um in from the edge.
    placements = []
    x = core[0] + settings["west_strip"]
    for instance, master, orient, gap in settings["row"]:
        start = x + gap
        width, height, _, pin_y = sizes[master]
        if orient == "MX":
            x = snap_up(start - M5_OFFSET, M5_PITCH) + M5_OFFSET
        else:
            x = snap_up(start + width - M5_OFFSET, M5_PITCH) + M5_OFFSET - width
        while gap == 0.0 and 0.0005 < x - start < settings["macro_gap"]:
            x += M5_PITCH
        if orient in ("MX", "R180"):
            pin_y = height - pin_y
        y = snap_down(core[3] - height + pin_y - M4_OFFSET, M4_PITCH) + M4_OFFSET - pin_y
        placements.append((instance, master, round(x, 3), round(y, 3), orient))
        x += width
    band_bottom = min(p[3] for p in placements)

    pins = []
    for edge, start, end, patterns in settings["pins"]:
        length = die[2] if edge in ("top", "bottom") else die[3]
        if end == "below_macros":
            end = (band_bottom - 1.0) / length
        pins.append((edge, round(start * length, 3), round(end * length, 3), patterns))

    return {
        "level": level,
        "top": settings["top"],
        "standard": standard,
        "scan_extra": scan_extra,
        "flops": flops,
        "cells": len(cells) - len(macros),
        "placed": placed,
        "macro_area": macro_area,
        "die": die,
        "core": core,
        "macros": placements,
        "band": (core[0], band_bottom, core[2], core[3]),
        "pins": pins,
        "growth": settings["growth"],
        "channel": settings["channel"],
        "utilization": (placed + taps * TAP_AREA) / (core_width * core_height - macro_area),
    }


def tcl(result):
    die = " ".join(f"{v:.3f}" for v in result["die"])
    core = " ".join(f"{v:.3f}" for v in result["core"])
    band = " ".join(f"{v:.3f}" for v in result["band"])
    core_area = (result["core"][2] - result["core"][0]) * (result["core"][3] - result["core"][1])
    lines = [
        f"# Outline of {result['top']}, written by flow/floorplan.py from the synthesized netlist",
        f"# {result['cells']} cells, {result['standard']:.1f} um2, of which {result['flops']} flops",
        f"# scan flops add {result['scan_extra']:.1f} um2, routed growth {result['growth']} "
        f"gives {result['placed']:.1f} um2",
        f"# core {core_area:.1f} um2, macros {result['macro_area']:.1f} um2, "
        f"target utilization {UTILIZATION:.2f}",
        f"# expected routed utilization {result['utilization']:.3f}, taps included",
        "",
        f"set die_area {{{die}}}",
        f"set core_area {{{core}}}",
        f"set macro_band {{{band}}}",
        f"set pin_channel {result['channel']}",
        "",
        "set macro_placement {",
    ]
    for instance, master, x, y, orient in result["macros"]:
        lines.append(f"  {{{{{instance}}} {master} {x:.3f} {y:.3f} {orient}}}")
    lines += ["}", "", "set pin_plan {"]
    for edge, start, end, patterns in result["pins"]:
        lines.append(f"  {{{edge} {start:.3f} {end:.3f} {{{' '.join(patterns)}}}}}")
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    result = plan(args.level, args.netlist, args.lef)
    Path(args.output).write_text(tcl(result))
    die = result["die"]
    print(f"{result['top']}: die {die[2]:.3f} x {die[3]:.3f} um, {result['cells']} cells")


if __name__ == "__main__":
    main()
