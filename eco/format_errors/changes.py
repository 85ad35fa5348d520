#!/usr/bin/env python3
"""Instances that the format-error ECO touched, and registers beyond its patch, from the start and final DEF."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))

import eco_changes  # noqa: E402
import liberty  # noqa: E402


def def_name(name):
    """A patch's plain instance name as a DEF component writes it."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the routed database that the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--patch", required=True, help="patch JSON, whose registers may be added")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells and partitions, for the registers")
    parser.add_argument("--limit", type=float, required=True, help="most instances touched, in percent of the start")
    parser.add_argument("--summary", help="JSON file of the count")
    args = parser.parse_args()

    try:
        patch = json.loads(Path(args.patch).read_text())
        allowed = {def_name(register["name"]) for register in patch["registers"]}
        base = eco_changes.read_components(args.base)
        eco = eco_changes.read_components(args.eco)
        cells = liberty.read_liberty(args.liberty)
        kept, new, changes = eco_changes.classify(base, eco)
        base_registers = set(eco_changes.registers(kept, cells, args.base))
        eco_registers = set(eco_changes.registers(new, cells, args.eco))
    except (OSError, ValueError, KeyError, TypeError, eco_changes.DefError, liberty.LibertyError) as error:
        print(f"FAIL {args.level}: cannot read: {error!r}")
        print("checks: 0 passed, 1 failed")
        return 1

    passed = failed = 0

    def report(ok, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {args.level}: {text}")

    touched = set().union(*changes.values())
    share = 100.0 * len(touched) / len(kept) if kept else 100.0
    kinds = ", ".join(f"{len(names)} {kind}" for kind, names in changes.items())
    report(bool(kept) and share <= args.limit,
           f"{len(touched)} of {len(kept)} start instances touched ({share:.2f}%; {kinds}); at most {args.limit:g}%")

    added = sorted(eco_registers - base_registers)
    extra = [name for name in added if name not in allowed]
    lost = sorted(base_registers - eco_registers)
    missing = sorted(allowed - eco_registers)
    text = (f"{len(eco_registers)} registers after, {len(base_registers)} before, {len(added)} added "
            f"of {len(allowed)} in the patch")
    if extra:
        text += f", {len(extra)} not in the patch such as {extra[0]}"
    if missing:
        text += f", {len(missing)} of the patch missing such as {missing[0]}"
    if lost:
        text += f", {len(lost)} removed such as {lost[0]}"
    report(not extra and not missing and not lost, text)

    if args.summary:
        summary = {
            "level": args.level,
            "base": args.base,
            "eco": args.eco,
            "patch": args.patch,
            "base_instances": len(kept),
            "eco_instances": len(new),
            "touched": len(touched),
            "touched_pct": round(share, 3),
            "limit_pct": args.limit,
            "registers_before": len(base_registers),
            "registers_after": len(eco_registers),
            "registers_added": added,
            "changes": changes,
            "cells": {name: {"before": kept.get(name, (None, None))[0], "after": new.get(name, (None, None))[0],
                             "place_before": kept.get(name, (None, None))[1],
                             "place_after": new.get(name, (None, None))[1]}
                      for name in sorted(touched)},
        }
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")

    print(f"checks: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
