#!/usr/bin/env python3
"""Static drop of a 1 GHz level with the memories' power scaled with the clock.

Sign-off takes each memory's power from the locked limits, which give it at
870 MHz. A static drop is linear in the currents and no current is negative,
so scaling the memories' currents by 1000/870 raises no node's drop by more
than that factor: the run's figure times the factor bounds the drop.
"""

import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "REPORT", "LIMITS"), required=True,
                        help="a sign-off run's name, its report.json and its level's limits file")
    parser.add_argument("--scale", type=float, required=True, help="memory power at the new clock over the given")
    args = parser.parse_args()
    faults = 0
    for name, report, limits in args.level:
        try:
            run = json.loads(Path(report).read_text())
            figure = float(run["figures"]["ir_drop_pct"])
            status = run["checks"]["ir"]["status"]
            limit = float(tomllib.loads(Path(limits).read_text())["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"FAIL {name}: cannot read the drop or its limit ({type(error).__name__}: {error})")
            faults += 1
            continue
        if run.get("name") != name:
            print(f"FAIL {name}: {report} is the report of {run.get('name')!r}")
            faults += 1
            continue
        if status != "pass":
            print(f"FAIL {name}: the run's ir check is {status!r}, so its drop is not a sign-off figure")
            faults += 1
            continue
        bound = figure * args.scale
        verdict = "PASS" if bound <= limit else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict} {name}: sign-off drop {figure:.3f}%, with the memories at x{args.scale:.4f} "
              f"at most {bound:.3f}%, limit {limit}%")
    print(f"scaled drop: {len(args.level) - faults} passed, {faults} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
