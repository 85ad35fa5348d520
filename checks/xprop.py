#!/usr/bin/env python3
"""Run the four-state power-up simulation and report its items."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulation command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    counts = {"PASS": 0, "FAIL": 0, "SKIP": 0}

    def item(status, text):
        counts[status] += 1
        print(f"{status} {text}")

    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        lines = open(args.log).read().splitlines()
    except (OSError, subprocess.TimeoutExpired) as error:
        item("FAIL", f"simulation did not run: {error}")
        lines = []
        status = None

    done = None
    for line in lines:
        words = line.split(maxsplit=2)
        if not words or words[0] != "XPROP":
            continue
        if len(words) == 3 and words[1] in counts:
            item(words[1], words[2])
        elif len(words) == 3 and words[1] == "INFO":
            print(f"INFO {words[2]}")
        elif len(words) == 3 and words[1] == "DONE":
            done = words[2]
        else:
            item("FAIL", f"unreadable line: {line}")

    if status is not None:
        if done is None:
            item("FAIL", f"simulation ended without its summary (exit {status}), see {args.log}")
        elif status != 0 and counts["FAIL"] == 0:
            item("FAIL", f"simulation exit {status} with no failed item, see {args.log}")
        elif status == 0 and counts["FAIL"] > 0:
            item("FAIL", f"simulation exit 0 despite failed items, see {args.log}")

    print(f"checks: {counts['PASS']} passed, {counts['FAIL']} failed, {counts['SKIP']} skipped")
    return 0 if counts["FAIL"] == 0 and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
