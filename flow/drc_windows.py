#!/usr/bin/env python3
"""How many different DRC windows a set of sampled sign-off runs checked.

Sign-off's DRC on ASAP7 checks a random draw of a die's 10 um windows and
leaves one GDS file for each window it checked. The command does not say
which windows they were, so a window is known here by what it holds: its
layers with their shape counts and extents. Two runs that drew the same
window left the same contents.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    return tuple(sorted((str(layout.get_info(layer)), top.shapes(layer).size(), str(top.bbox_per_layer(layer)))
                        for layer in layout.layer_indexes()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, required=True, help="the die's window count, as sign-off states it")
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    args = parser.parse_args()

    seen = set()
    for run in args.runs:
        files = sorted(Path(run, "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows.py: no window files in {run}/drc")
        windows = {signature(path) for path in files}
        seen |= windows
        print(f"{run}: {len(windows)} windows")
    print(f"{len(seen)} of {args.windows} windows checked ({100.0 * len(seen) / args.windows:.1f}%)")


if __name__ == "__main__":
    main()
