#!/usr/bin/env python3
"""Bump model of the top for sign-off's static drop: feed points on the M9 straps.

Each rail has one bump every 50 um in x and y, a 16 um square pad on the M9
straps. VDD and VSS bumps alternate along each row, 25 um apart, and the
array is centred on the die. A pad feeds every strap of its rail that lies
wholly under it, at three points along the strap.
"""

import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
PAD = 16.0
POINTS = (-6.0, 0.0, 6.0)
RAILS = ("VDD", "VSS")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        sys.exit(f"bumps.py: {path} lacks units, die area or special nets")
    scale = int(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    straps = {rail: [] for rail in RAILS}
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", special.group(1), re.M | re.S):
        if net.group(1) not in straps:
            continue
        for shape in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net.group(2)):
            strap_width, x1, y1, x2, y2 = (int(value) / scale for value in shape.groups())
            if x1 == x2:
                straps[net.group(1)].append((x1, strap_width, min(y1, y2), max(y1, y2)))
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"bumps.py: no M9 straps of {rail} in {path}")
    return width, height, straps


def bump_sites(width, height):
    """Bump centres of each rail, alternating along rows."""
    columns = int((width - PAD) // (PITCH / 2)) + 1
    rows = int((height - PAD) // PITCH) + 1
    x0 = (width - (columns - 1) * PITCH / 2) / 2
    y0 = (height - (rows - 1) * PITCH) / 2
    sites = {rail: [] for rail in RAILS}
    for row in range(rows):
        for column in range(columns):
            rail = RAILS[column % 2]
            sites[rail].append((x0 + column * PITCH / 2, y0 + row * PITCH))
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    width, height, straps = read_def(args.def_file)
    sites = bump_sites(width, height)
    lines = [
        "# Bumps of the top, written by flow/top/bumps.py from the routed DEF",
        f"# one bump a rail every {PITCH:g} um, {PAD:g} um pads on the M9 straps, "
        f"die {width:.3f} x {height:.3f} um",
        "",
        "[power]",
    ]
    for rail in RAILS:
        points = []
        for bx, by in sites[rail]:
            under = [s for s in straps[rail] if abs(s[0] - bx) + s[1] / 2 <= PAD / 2]
            if not under:
                sys.exit(f"bumps.py: the {rail} pad at ({bx:.1f}, {by:.1f}) covers no strap")
            for x, _, y1, y2 in under:
                for offset in POINTS:
                    if not y1 <= by + offset <= y2:
                        sys.exit(f"bumps.py: the {rail} pad at ({bx:.1f}, {by:.1f}) lies off its strap")
                    points.append(f'["M9", {x:.3f}, {by + offset:.3f}]')
        lines.append(f"# {len(sites[rail])} bumps")
        lines.append(f"sources.{rail} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"bumps.py: {len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS bumps")


if __name__ == "__main__":
    main()
