#!/usr/bin/env python3
"""Holds a placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

UTILIZATION_TOLERANCE = 0.025
ALLOWED_ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SIGNAL_PIN_LAYERS = {"M4", "M5"}
SUPPLY_PIN_LAYER = "M6"
ROUTING_LAYERS = ("M2", "M6")
CHAINS = 4
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def tcl_value(text, name):
    match = re.search(r"^set\s+" + name + r"\s+\{(.*?)\}\s*$", text, re.M)
    if not match:
        raise SystemExit(f"check_floorplan.py: outline has no {name}")
    return [float(v) for v in match.group(1).split()]


def tcl_macros(text):
    block = re.search(r"^set macro_placement \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise SystemExit("check_floorplan.py: outline has no macro_placement")
    macros = {}
    for line in block.group(1).strip().splitlines():
        entry = re.match(r"\s*\{\{(\S+)\}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\}", line)
        macros[entry.group(1)] = (float(entry.group(3)), float(entry.group(4)), entry.group(5))
    return macros


def make_value(text, name):
    match = re.search(r"^export\s+" + name + r"\s*=\s*(\S+)", text, re.M)
    if not match:
        raise SystemExit(f"check_floorplan.py: flow settings have no {name}")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = {"units": units, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("check_floorplan.py: DEF has no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][unescape(name)] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1),
                                                    "UNPLACED", None, None, None)

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][unescape(name.group(1))] = {
            "net": unescape(name.group(2)),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        design["nets"][unescape(name.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return design


def rotated_size(size, orient):
    width, height = size[0], size[1]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def check(args):
    faults = []
    outline = Path(args.outline).read_text()
    settings = Path(args.config).read_text()
    sizes = floorplan.read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    die = tcl_value(outline, "die_area")
    core = tcl_value(outline, "core_area")
    band = tcl_value(outline, "macro_band")
    halo = float(make_value(settings, "MACRO_HALO"))
    plan = {entry[0]: entry for entry in floorplan.LEVELS[args.level]["row"]}
    outline_macros = tcl_macros(outline)

    # Macros: plan, orientation and status
    macro_area = 0.0
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes:
            faults.append(f"cell {name}: master {master} has no LEF size")
            continue
        if not sizes[master][2].startswith("BLOCK"):
            continue
        macro_area += sizes[master][0] * sizes[master][1]
        if name not in plan:
            faults.append(f"macro {name} is not in the floorplan")
            continue
        if orient not in ALLOWED_ORIENTS:
            faults.append(f"macro {name} is {orient}, not one of R0, MX, MY, R180")
        elif ALLOWED_ORIENTS[orient] != plan[name][2]:
            faults.append(f"macro {name} is {ALLOWED_ORIENTS[orient]}, the plan says {plan[name][2]}")
        if status not in ("FIXED", "FIRM"):
            faults.append(f"macro {name} is {status}")
        placed = outline_macros.get(name)
        if placed is None:
            faults.append(f"macro {name} has no place in the outline")
        elif abs(placed[0] - x) > 0.001 or abs(placed[1] - y) > 0.001:
            faults.append(f"macro {name} is at ({x:.3f}, {y:.3f}), the outline says ({placed[0]:.3f}, {placed[1]:.3f})")
    missing = set(plan) - {n for n, c in components.items() if c[0] in sizes and sizes[c[0]][2].startswith("BLOCK")}
    faults += [f"macro {name} is missing" for name in sorted(missing)]

    # Utilization and keep-outs
    cell_area = 0.0
    keep_out = (band[0] - halo, band[1] - halo, band[2] + halo, band[3] + halo)
    intruders = []
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes or sizes[master][2].startswith("BLOCK"):
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = rotated_size(sizes[master], orient or "N")
        cell_area += width * height
        if status == "UNPLACED":
            faults.append(f"cell {name} is not placed")
            continue
        if x < keep_out[2] and x + width > keep_out[0] and y < keep_out[3] and y + height > keep_out[1]:
            intruders.append(name)
    if intruders:
        faults.append(f"{len(intruders)} cells in the macro keep-out, such as {intruders[0]}")
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free
    print(f"utilization {100 * utilization:.1f}% ({cell_area:.1f} um2 of {free:.1f} um2)")
    if not floorplan.UTILIZATION <= utilization <= floorplan.UTILIZATION + UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is not from {100 * floorplan.UTILIZATION:.0f}% "
                      f"to {100 * (floorplan.UTILIZATION + UTILIZATION_TOLERANCE):.1f}%")

    # Pins: edges and layers
    for edge, start, end, patterns in tcl_pin_plan(outline):
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or not any(match(p, name) for p in patterns):
                continue
            if pin["at"] is None:
                faults.append(f"pin {name} is not placed")
                continue
            x, y = pin["at"]
            along, side = {"bottom": (x, y - die[1]), "top": (x, die[3] - y),
                           "left": (y, x - die[0]), "right": (y, die[2] - x)}[edge]
            if side > 0.5 or not start <= along <= end:
                faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on {edge} {start}-{end}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_PIN_LAYER:
                faults.append(f"supply pin {name} is on {pin['layer']}, not {SUPPLY_PIN_LAYER}")
        elif pin["layer"] not in SIGNAL_PIN_LAYERS:
            faults.append(f"pin {name} is on {pin['layer']}")

    # Routing layers
    low, high = make_value(settings, "MIN_ROUTING_LAYER"), make_value(settings, "MAX_ROUTING_LAYER")
    if (low, high) != ROUTING_LAYERS:
        faults.append(f"routing layers are {low} to {high}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    above = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > int(ROUTING_LAYERS[1][1:]))
    if above:
        faults.append(f"supply wires on {', '.join(above)}")

    faults += check_chains(design, sizes)
    return faults


def match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def tcl_pin_plan(outline):
    block = re.search(r"^set pin_plan \{\n(.*?)^\}", outline, re.M | re.S)
    if not block:
        raise SystemExit("check_floorplan.py: outline has no pin_plan")
    plan = []
    for line in block.group(1).strip().splitlines():
        entry = re.match(r"\s*\{(\S+)\s+(\S+)\s+(\S+)\s+\{(.*)\}\}", line)
        plan.append((entry.group(1), float(entry.group(2)), float(entry.group(3)), entry.group(4).split()))
    return plan


def check_chains(design, sizes):
    faults = []
    components = design["components"]
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    plain = [n for n, c in components.items() if re.match(r"^(DFF|ASYNC)", c[0])]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")

    def follow(net, seen_buffers=0):
        """Scan input reached from a net, through buffers and inverters."""
        for inst, pin in loads.get(net, []):
            if pin == "SI" and inst in scan_flops:
                return ("flop", inst)
        for name, pin in design["pins"].items():
            if pin["net"] == net and name.startswith("scan_out"):
                return ("port", name)
        for inst, pin in loads.get(net, []):
            if PASS_THROUGH.match(components.get(inst, ("",))[0]) and seen_buffers < 8:
                step = follow(drivers.get((inst, "Y")), seen_buffers + 1)
                if step:
                    return step
        return None

    chained = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            faults.append(f"chain {chain}: no port {port}")
            continue
        step = follow(design["pins"][port]["net"])
        length = 0
        last = None
        while step and step[0] == "flop":
            if step[1] in chained:
                faults.append(f"chain {chain}: {step[1]} is reached twice")
                break
            chained.add(step[1])
            last = step[1]
            length += 1
            step = follow(drivers.get((step[1], "QN")))
        if not step or step != ("port", f"scan_out[{chain}]"):
            faults.append(f"chain {chain}: does not end on scan_out[{chain}] (after {length} flops)")
        elif last and "first_stage" in last:
            faults.append(f"chain {chain}: ends on a synchronizer's first stage {last}")
        print(f"chain {chain}: {length} flops")
    left = scan_flops - chained
    if left:
        faults.append(f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(floorplan.LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    faults = check(parser.parse_args())
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
