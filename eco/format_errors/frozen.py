#!/usr/bin/env python3
"""Writes the sign-off [frozen] table of a FORMAT_ERRORS top from the ECO's own change list."""

import argparse
import json
import sys
from pathlib import Path

# The patch's registers join the clock tree as new sinks
REGISTERS = [
    "u_register_file.format_errors*",
    "u_batch_control.control_format_error*",
    "u_batch_control.batch_format_error*",
    "u_host_parser.format_error*",
]
# and the clock buffers of the branches that the ECO adds for them
CLOCK_BUFFERS = ["fe_clkbuf_*"]
KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
REASON = ("the functional ECO joins the FORMAT_ERRORS registers to the clock tree as sinks, most of them on a "
          "branch of clock buffers of its own, and removes the cells "
          "that it leaves without loads; the repair round may move a resized cell to a legal site")


def pattern(name):
    """A DEF name as an exception; bracketed indices become single-character wildcards."""
    plain = name.replace("\\", "")
    return plain.replace("[", "?").replace("]", "?")


def quoted(items):
    return "[\n" + "".join(f'  "{item}",\n' for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="changes.json of the ECO's repair round")
    parser.add_argument("--start", required=True, help="the start DEF, as the sign-off configuration names it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        changes = json.loads(Path(args.changes).read_text())["changes"]
        removed = [pattern(name) for name in changes["removed"]]
        moved = [pattern(name) for name in changes["moved"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"frozen.py: cannot read {args.changes}: {error!r}")

    text = "\n".join([
        f"# Written by eco/format_errors/frozen.py from {args.changes}",
        "[frozen]",
        f'start = "{args.start}"',
        "keep = " + json.dumps(KEEP),
        "except = " + quoted(REGISTERS + CLOCK_BUFFERS + removed + moved),
        f'reason = "{REASON}"',
        "",
    ])
    Path(args.output).write_text(text)
    print(f"frozen.py: {len(removed)} removed and {len(moved)} moved cells excepted beside the patch's registers")


if __name__ == "__main__":
    main()
