#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of routed netlists."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")
# Cells with no logic do not count, as in the utilization rule
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, top, excluded):
    modules = netlist.read_netlist(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path}: no module {top}")
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for instance in modules[top].instances:
        if instance.cell in excluded or instance.cell in modules:
            continue
        match = CELL.match(instance.cell)
        if not match:
            raise netlist.NetlistError(f"{path}: cell {instance.cell} of {instance.name} has no flavour")
        if PHYSICAL.match(match.group(1)):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def shares(counts):
    total = sum(counts.values())
    return total, {flavour: 100.0 * number / total for flavour, number in counts.items()} if total else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODULE", "COPIES", "NETLIST"))
    parser.add_argument("--exclude", action="append", default=[], help="macro left out of the count")
    parser.add_argument("--limit", type=float, action="append", required=True,
                        help="highest SLVT share in percent, per level and overall")
    args = parser.parse_args()

    limit = min(args.limit)
    limits = ", ".join(f"{value:g}%" for value in sorted(set(args.limit), reverse=True))
    passed = 0
    failed = 0
    overall = {flavour: 0 for flavour in FLAVOURS.values()}
    copied = []
    unreadable = False

    def report(name, counts, note=""):
        nonlocal passed, failed
        total, percent = shares(counts)
        if not total:
            failed += 1
            print(f"FAIL {name}: no standard cells")
            return
        ok = percent["SLVT"] <= limit
        passed += ok
        failed += not ok
        others = ", ".join(f"{flavour} {percent[flavour]:.2f}%" for flavour in ("LVT", "RVT"))
        if counts["SRAM"]:
            others += f", SRAM {percent['SRAM']:.2f}%"
        print(f"{'PASS' if ok else 'FAIL'} {name}: SLVT {percent['SLVT']:.2f}% "
              f"({counts['SLVT']} of {total} cells{note}), {others}; at most {limits}")

    for name, top, copies_text, path in args.level:
        try:
            copies = int(copies_text)
            counts = count(path, top, set(args.exclude) | {level[1] for level in args.level})
        except (ValueError, OSError, netlist.NetlistError) as error:
            failed += 1
            unreadable = True
            print(f"FAIL {name}: cannot read: {error}")
            continue
        report(name, counts)
        if copies != 1:
            copied.append(f"{name} x{copies}")
        for flavour in overall:
            overall[flavour] += copies * counts[flavour]

    if not unreadable:
        report("overall", overall, f", {', '.join(copied)}" if copied else "")
    else:
        failed += 1
        print("FAIL overall: not counted, a level could not be read")
    print(f"checks: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
