#!/usr/bin/env python3
"""Outline, partition places and pin plan of the engine's top level.

Sizes come from the partitions' LEF views, so the outline follows them when a
partition's outline changes. The packer spans the height at the east end, the
banks stand in two rows west of it with the channel between the rows, and
whatever height the packer leaves below the south row is the corridor.
"""

import argparse
import math
import re
import sys
from pathlib import Path

# Kit grid in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08

# Block origins stay on the M4 and M5 track pitch (0.048 um), so that the
# blocks' pins land on the top's tracks. In x that pitch and the site width
# meet every 0.432 um, in y the pitch and the row height every 2.16 um.
X_GRID = 0.432
Y_GRID = 2.16

# The west column holds the top's own logic. It is sized so that the cells,
# after scan and the growth of placement, repair and hold buffers, fill 60% of
# it, and it is never narrower than the 24 um of the plan.
MIN_WEST_COLUMN = 24.0
GROWTH = 1.2
WEST_DENSITY = 0.6
BANK_GAP = 2.0
# The gap beside the packer is a channel of its own: the record stream climbs
# it from the corridor to the packer's west pins, and the channel's nets reach
# the pins above and below it. Its origin snaps down, so the gap stays under
# the 12 um that a channel may take.
PACKER_GAP = 12.0
EAST_COLUMN = 16.0
CHANNEL = 12.0
MIN_CORRIDOR = 10.0
MACRO_HALO = 1.0

# Outline frozen with the RTL. The west column is then whatever the frozen
# width leaves, and the column that the netlist alone would ask for is printed.
FROZEN_DIE = (345.384, 157.680)

BANK = "bpe_bank"
PACKER = "bpe_packer"
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef(paths):
    """Size and class of every macro, and the pin centres of blocks."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            if size:
                macros[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "",
                    "pins": pins,
                }
    return macros


def partition_gaps(placements, macros):
    """Gap between every two partitions that face each other with nothing between them."""
    boxes = []
    for instance, master, x, y, _ in placements:
        boxes.append((instance, x, y, x + macros[master]["width"], y + macros[master]["height"]))

    def blocked(space, ends):
        return any(min(space[2], box[3]) > max(space[0], box[1]) and min(space[3], box[4]) > max(space[1], box[2])
                   for box in boxes if box[0] not in ends)

    gaps = []
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            west, east = sorted((first, second), key=lambda box: box[1])
            south, north = sorted((first, second), key=lambda box: box[2])
            low_y, high_y = max(first[2], second[2]), min(first[4], second[4])
            low_x, high_x = max(first[1], second[1]), min(first[3], second[3])
            ends = (first[0], second[0])
            if high_y > low_y and east[1] >= west[3]:
                if not blocked((west[3], low_y, east[1], high_y), ends):
                    gaps.append((west[0], east[0], round(east[1] - west[3], 6)))
            elif high_x > low_x and north[2] >= south[4]:
                if not blocked((low_x, south[4], high_x, north[2]), ends):
                    gaps.append((south[0], north[0], round(north[2] - south[4], 6)))
    return gaps


def read_netlist_cells(path, top):
    text = Path(path).read_text()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"floorplan.py: module {top} not found in {path}")
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", module.group(1), re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells.append((match.group(1), match.group(2)))
    return cells


def plan(netlist, lefs):
    macros = read_lef(lefs)
    for name in (BANK, PACKER):
        if name not in macros:
            sys.exit(f"floorplan.py: no LEF view of {name}")
    bank = macros[BANK]
    packer = macros[PACKER]

    # Own logic of the top
    standard = 0.0
    scan_extra = 0.0
    flops = 0
    blocks = {}
    for cell, instance in read_netlist_cells(netlist, "bpe_top"):
        if cell not in macros:
            sys.exit(f"floorplan.py: no LEF size for cell {cell}")
        if macros[cell]["class"].startswith("BLOCK"):
            blocks[instance] = cell
            continue
        area = macros[cell]["width"] * macros[cell]["height"]
        standard += area
        base = cell.rsplit("_ASAP7", 1)[0]
        if base in SCAN_TWIN:
            flops += 1
            twin = cell.replace(base, SCAN_TWIN[base], 1)
            scan_extra += macros[twin]["width"] * macros[twin]["height"] - area
    expected = {f"u_bank{index}": BANK for index in range(4)} | {"u_packer": PACKER}
    if blocks != expected:
        sys.exit(f"floorplan.py: netlist blocks {blocks} differ from the plan {expected}")

    # Rows, south to north
    # The height is the packer's or the bank rows' with the least corridor,
    # whichever is more; the north row stands against the top of the core.
    # Its origin snaps down to its grid, which can take the corridor under
    # its least height; the core then grows by a row.
    banks_height = 2 * bank["height"] + CHANNEL
    packer_y = snap_up(CORE_MARGIN, Y_GRID)
    core_top = max(packer_y + packer["height"], CORE_MARGIN + MIN_CORRIDOR + banks_height)
    core_top = snap_up(core_top, ROW_HEIGHT)
    while True:
        north_y = snap_down(core_top - bank["height"], Y_GRID)
        south_y = snap_up(north_y - CHANNEL - bank["height"], ROW_HEIGHT)
        channel = north_y - (south_y + bank["height"])
        corridor = south_y - CORE_MARGIN
        if corridor >= MIN_CORRIDOR - 1e-6:
            break
        core_top = snap_up(core_top + ROW_HEIGHT, ROW_HEIGHT)
    if channel > CHANNEL + 1e-6:
        sys.exit(f"floorplan.py: channel {channel:.2f} um is over {CHANNEL} um")

    # Columns, west to east
    core_x = CORE_MARGIN
    west_column = max(MIN_WEST_COLUMN, (standard + scan_extra) * GROWTH / WEST_DENSITY / (core_top - core_x))
    west_bank_x = snap_up(core_x + west_column, X_GRID)
    for _ in range(1000):
        east_bank_x = snap_up(west_bank_x + bank["width"] + BANK_GAP, X_GRID)
        packer_x = snap_down(east_bank_x + bank["width"] + PACKER_GAP, X_GRID)
        core_right = snap_up(packer_x + packer["width"] + EAST_COLUMN, SITE_WIDTH)
        excess = core_right + CORE_MARGIN - FROZEN_DIE[0]
        if abs(excess) < 1e-6:
            break
        west_bank_x = snap_up(west_bank_x - excess, X_GRID) if excess < 0 else \
            round(west_bank_x - X_GRID, 6)
    else:
        sys.exit(f"floorplan.py: no west column gives the frozen width {FROZEN_DIE[0]:.3f} um")
    if abs(core_top + CORE_MARGIN - FROZEN_DIE[1]) > 1e-6:
        sys.exit(f"floorplan.py: the rows give a die {core_top + CORE_MARGIN:.3f} um high, "
                 f"the frozen outline {FROZEN_DIE[1]:.3f}")
    print(f"bpe_top: frozen west column {west_bank_x - core_x:.3f} um, the netlist alone would ask for "
          f"{west_column:.3f}")

    die = (0.0, 0.0, core_right + CORE_MARGIN, core_top + CORE_MARGIN)
    core = (CORE_MARGIN, CORE_MARGIN, core_right, core_top)

    # North banks in R0 have their pins on their south edge, facing the
    # channel; the south banks are the same block mirrored (MX).
    placements = [
        ("u_bank0", BANK, west_bank_x, north_y, "R0"),
        ("u_bank1", BANK, east_bank_x, north_y, "R0"),
        ("u_bank2", BANK, west_bank_x, south_y, "MX"),
        ("u_bank3", BANK, east_bank_x, south_y, "MX"),
        ("u_packer", PACKER, packer_x, packer_y, "R0"),
    ]

    for first, second, gap in partition_gaps(placements, macros):
        if gap > CHANNEL + 1e-6:
            sys.exit(f"floorplan.py: the channel between {first} and {second} is {gap:.3f} um, over {CHANNEL} um")

    width = die[2]
    height = die[3]
    west_end = west_bank_x - MACRO_HALO
    spans = {name: (x, x + macros[master]["width"]) for name, master, x, _, _ in placements}
    pins = [
        ("left", 0.02 * height, 0.98 * height, ["host_*", "lkup_*"]),
        ("right", 0.02 * height, 0.5 * height, ["flash_*", "rcv_*"]),
        ("bottom", 1.5, 3.0, ["clk"]),
        ("bottom", 4.0, west_end, ["rst_n", "ring_*", "scan_en", r"scan_in\[23\]", r"scan_out\[23\]"]),
        ("top", 2.0, west_end, [r"scan_in\[2[0-2]\]", r"scan_out\[2[0-2]\]"]),
        ("top", *spans["u_bank0"], [r"scan_in\[[0-3]\]", r"scan_out\[[0-3]\]"]),
        ("top", *spans["u_bank1"], [r"scan_in\[[4-7]\]", r"scan_out\[[4-7]\]"]),
        ("bottom", *spans["u_bank2"], [r"scan_in\[[89]\]", r"scan_in\[1[01]\]",
                                       r"scan_out\[[89]\]", r"scan_out\[1[01]\]"]),
        ("bottom", *spans["u_bank3"], [r"scan_in\[1[2-5]\]", r"scan_out\[1[2-5]\]"]),
        ("top", *spans["u_packer"], [r"scan_in\[1[6-9]\]", r"scan_out\[1[6-9]\]"]),
    ]

    # Regions whose routing demand is reported after global route
    bank_right = east_bank_x + bank["width"]
    regions = {
        "channel": (west_bank_x, south_y + bank["height"], packer_x, north_y),
        "corridor": (west_bank_x, core[1], packer_x, south_y),
    }

    return {
        "die": die,
        "core": core,
        "placements": placements,
        "pins": pins,
        "regions": regions,
        "channel": channel,
        "corridor": corridor,
        "standard": standard,
        "scan_extra": scan_extra,
        "flops": flops,
        "bank_right": bank_right,
        "halo": MACRO_HALO,
        "west_column": west_bank_x - core_x,
    }


def tcl(result):
    def numbers(values):
        return " ".join(f"{value:.3f}" for value in values)

    die = result["die"]
    lines = [
        "# Outline of bpe_top, written by flow/top/floorplan.py from the partitions' LEF views",
        f"# die {die[2]:.3f} x {die[3]:.3f} um, west column {result['west_column']:.3f} um, "
        f"channel {result['channel']:.3f} um, corridor {result['corridor']:.3f} um",
        f"# own cells {result['standard']:.1f} um2 before scan, {result['flops']} flops, "
        f"scan flops add {result['scan_extra']:.1f} um2",
        "",
        f"set die_area {{{numbers(die)}}}",
        f"set core_area {{{numbers(result['core'])}}}",
        f"set block_halo {result['halo']}",
        "",
        "set block_placement {",
    ]
    for instance, master, x, y, orient in result["placements"]:
        lines.append(f"  {{{instance} {master} {x:.3f} {y:.3f} {orient}}}")
    lines += ["}", "", "set pin_plan {"]
    for edge, start, end, patterns in result["pins"]:
        braced = " ".join("{" + pattern + "}" for pattern in patterns)
        lines.append(f"  {{{edge} {start:.3f} {end:.3f} {{{braced}}}}}")
    lines += ["}", "", "set routing_regions {"]
    for name, box in result["regions"].items():
        lines.append(f"  {{{name} {numbers(box)}}}")
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    result = plan(args.netlist, args.lef)
    Path(args.output).write_text(tcl(result))
    die = result["die"]
    print(f"bpe_top: die {die[2]:.3f} x {die[3]:.3f} um, channel {result['channel']:.3f} um, "
          f"corridor {result['corridor']:.3f} um")


if __name__ == "__main__":
    main()
