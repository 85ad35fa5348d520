#!/usr/bin/env python3
"""Instances that an ECO round touched, and registers that it added, from the base and ECO DEF."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty  # noqa: E402

# Fill and decap cells are removed and placed again by every round, so they
# count on neither side.
REFILLED = re.compile(r"^(FILLER|DECAP)")
# Cells with no logic, which no Liberty file describes
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"^(\w+?_ASAP7_75t)_(SL|L|R)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def read_components(path):
    """Master and placement of each component of a DEF file, by name."""
    text = Path(path).read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    components = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = COMPONENT.match(statement)
        if not found:
            raise DefError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = found.groups()
        placement = PLACEMENT.search(rest)
        if name in components:
            raise DefError(f"{path}: component {name} appears twice")
        components[name] = (master, placement.groups()[1:] if placement else None)
    if len(components) != declared:
        raise DefError(f"{path}: {len(components)} components, the header declares {declared}")
    return components


def classify(base, eco):
    """Names added, removed, resized, swapped and moved, fill and decap left out."""
    kept = {name: value for name, value in base.items() if not REFILLED.match(value[0])}
    new = {name: value for name, value in eco.items() if not REFILLED.match(value[0])}
    changes = {
        "added": sorted(set(new) - set(kept)),
        "removed": sorted(set(kept) - set(new)),
        "resized": [],
        "swapped": [],
        "moved": [],
    }
    for name in sorted(set(kept) & set(new)):
        (base_master, base_place), (eco_master, eco_place) = kept[name], new[name]
        if base_master != eco_master:
            base_family, eco_family = FLAVOUR.match(base_master), FLAVOUR.match(eco_master)
            if base_family and eco_family and base_family.group(1) == eco_family.group(1):
                changes["swapped"].append(name)
            else:
                changes["resized"].append(name)
        if base_place != eco_place:
            changes["moved"].append(name)
    return kept, new, changes


def registers(components, cells, where):
    """Names of the components whose cell holds state."""
    found = []
    for name, (master, _) in components.items():
        if PHYSICAL.match(master):
            continue
        if master not in cells:
            raise DefError(f"{where}: cell {master} of {name} is in no Liberty file given")
        if cells[master].storage is not None:
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells and macros, for the registers")
    parser.add_argument("--limit", type=float, required=True, help="most instances touched, in percent of the base")
    parser.add_argument("--summary", help="JSON file for the run record")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
        cells = liberty.read_liberty(args.liberty)
        kept, new, changes = classify(base, eco)
        base_registers = registers(kept, cells, args.base)
        eco_registers = registers(new, cells, args.eco)
    except (OSError, DefError, liberty.LibertyError) as error:
        print(f"FAIL {args.level}: cannot read: {error}")
        print("checks: 0 passed, 1 failed")
        return 1

    touched = set().union(*changes.values())
    share = 100.0 * len(touched) / len(kept) if kept else 100.0
    added_registers = sorted(set(eco_registers) - set(base_registers))
    passed = failed = 0

    kinds = ", ".join(f"{len(names)} {kind}" for kind, names in changes.items())
    ok = bool(kept) and share <= args.limit
    passed += ok
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} {args.level}: {len(touched)} of {len(kept)} base instances touched "
          f"({share:.2f}%; {kinds}); at most {args.limit:g}%")

    ok = not added_registers and len(eco_registers) <= len(base_registers)
    passed += ok
    failed += not ok
    example = f", such as {added_registers[0]}" if added_registers else ""
    print(f"{'PASS' if ok else 'FAIL'} {args.level}: {len(eco_registers)} registers after, {len(base_registers)} before, "
          f"{len(added_registers)} added{example}")

    if args.summary:
        summary = {
            "level": args.level,
            "base": args.base,
            "eco": args.eco,
            "base_instances": len(kept),
            "eco_instances": len(new),
            "touched": len(touched),
            "touched_pct": round(share, 3),
            "limit_pct": args.limit,
            "registers_before": len(base_registers),
            "registers_after": len(eco_registers),
            "registers_added": added_registers,
            "changes": changes,
            "cells": {name: {"before": kept.get(name, (None, None))[0], "after": new.get(name, (None, None))[0],
                             "place_before": kept.get(name, (None, None))[1], "place_after": new.get(name, (None, None))[1]}
                      for name in sorted(touched)},
        }
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")

    print(f"checks: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
