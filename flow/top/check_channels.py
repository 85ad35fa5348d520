#!/usr/bin/env python3
"""Measures every channel between the partitions of a routed top level."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_packer")


def read_blocks(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"check_channels.py: {path} has no units or no COMPONENTS")
    scale = float(units.group(1))
    placements = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match and match.group(1) in PARTITIONS:
            name, master, x, y, orient = match.groups()
            placements.append((name, master, int(x) / scale, int(y) / scale, orient))
    found = sorted(name for name, *_ in placements)
    if found != sorted(PARTITIONS):
        sys.exit(f"check_channels.py: {path} places {found}, not {list(PARTITIONS)}")
    return placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    macros = floorplan.read_lef(args.lef)
    placements = read_blocks(args.layout)
    for _, master, *_ in placements:
        if master not in macros:
            sys.exit(f"check_channels.py: no LEF size for {master}")
    gaps = floorplan.partition_gaps(placements, macros)
    if len(gaps) < 6:
        sys.exit(f"check_channels.py: {len(gaps)} channels found, the plan has 6")

    failed = 0
    for first, second, gap in gaps:
        verdict = "PASS" if gap <= floorplan.CHANNEL + 1e-6 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} channel {first} to {second}: {gap:.3f} um (at most {floorplan.CHANNEL} um)")
    print(f"channels: {len(gaps) - failed} of {len(gaps)} within {floorplan.CHANNEL} um")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
