#!/usr/bin/env python3
"""Routing demand in the channel and the corridor, from the global route guides."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Horizontal layers and their track pitch in um. M2 is left to the cells.
PITCH = {"M4": 0.048, "M6": 0.064}
REDUCTION = 0.25


def read_regions(outline):
    text = Path(outline).read_text()
    block = re.search(r"set routing_regions \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"channel_usage.py: no routing_regions in {outline}")
    regions = {}
    for name, *box in re.findall(r"\{(\w+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", block.group(1)):
        regions[name] = tuple(float(value) for value in box)
    if not regions:
        sys.exit(f"channel_usage.py: routing_regions in {outline} is empty")
    return regions


def read_guides(path, units):
    guides = defaultdict(list)
    net = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and net is not None:
            x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
            guides[fields[4]].append((net, x1, y1, x2, y2))
        elif fields[0] not in "()":
            sys.exit(f"channel_usage.py: {path}:{number}: cannot read '{line}'")
    if not guides:
        sys.exit(f"channel_usage.py: no guides in {path}")
    return guides


def demand(guides, box, step=1.0):
    """Most and mean nets that cross a north-south cut of the region, by layer."""
    x1, y1, x2, y2 = box
    cuts = [x1 + step / 2 + step * index for index in range(int((x2 - x1) / step))]
    result = {}
    for layer in PITCH:
        counts = []
        shapes = [g for g in guides.get(layer, []) if g[2] < y2 and g[4] > y1]
        for cut in cuts:
            counts.append(len({g[0] for g in shapes if g[1] < cut < g[3]}))
        result[layer] = (max(counts), sum(counts) / len(counts), cuts[counts.index(max(counts))])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.def_file).read_text(errors="replace")[:20000])
    if not units:
        sys.exit(f"channel_usage.py: no units in {args.def_file}")
    guides = read_guides(args.guide, int(units.group(1)))
    lines = ["region    height_um  layer  tracks  usable  most_nets  at_x_um  mean_nets  use_pct"]
    for name, box in read_regions(args.outline).items():
        height = box[3] - box[1]
        total_usable = 0.0
        total_most = 0
        for layer, (most, mean, where) in demand(guides, box).items():
            tracks = int(height / PITCH[layer])
            usable = tracks * (1 - REDUCTION)
            total_usable += usable
            total_most += most
            lines.append(f"{name:9} {height:9.2f}  {layer:5}  {tracks:6d}  {usable:6.0f}  {most:9d}  "
                         f"{where:7.1f}  {mean:9.1f}  {100 * most / usable:7.1f}")
        lines.append(f"{name:9} {height:9.2f}  both   {'':6}  {total_usable:6.0f}  {total_most:9d}  "
                     f"{'':7}  {'':9}  {100 * total_most / total_usable:7.1f}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
