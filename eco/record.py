#!/usr/bin/env python3
"""Run record of one ECO round on one level, written from the round's own files."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = {"bank": "bpe_bank", "packer": "bpe_packer", "top": "bpe_top"}
SLACK = re.compile(r"^(setup|hold) (slow|fast) (\S+) ps$")
TNS = re.compile(r"^tns (\S+) ps$")
SIGNOFF_FIGURES = ("period_ns", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
                   "port_skew_ns", "cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
LISTED = 40


class RecordError(Exception):
    pass


def read_slack(path):
    """Slack figures of the base and of the round, from the round's slack report."""
    sections = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("== "):
            sections.append({"title": line[3:]})
            continue
        if not sections:
            raise RecordError(f"{path}: figure before any section: {line}")
        slack = SLACK.match(line)
        tns = TNS.match(line)
        if slack:
            sections[-1][f"{slack.group(1)} {slack.group(2)}"] = slack.group(3)
        elif tns:
            sections[-1]["tns"] = tns.group(1)
        elif line.strip():
            raise RecordError(f"{path}: cannot read '{line}'")
    if len(sections) != 2:
        raise RecordError(f"{path}: {len(sections)} sections, a finished round has 2")
    return sections


def worst_path(path):
    """Start, end and slack of the first path of a timing report."""
    text = Path(path).read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        raise RecordError(f"{path}: no complete path")
    return start.group(1), end.group(1), slack.group(1)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--round", required=True, help="name of the round, such as 1")
    parser.add_argument("--eco", required=True, help="the round's folder, build/LEVEL/eco")
    parser.add_argument("--commit", required=True, help="commit of the project that ran the round")
    parser.add_argument("--signoff", help="report.json of the ECO's sign-off run, if one was made")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    eco = Path(args.eco)
    module = LEVELS[args.level]
    try:
        summary = json.loads((eco / "changes.json").read_text())
        before, after = read_slack(eco / "slack.rpt")
        base_start, base_end, base_slack = worst_path(eco / "base_setup.rpt")
        start, end, slack = worst_path(eco / "setup.rpt")
        signoff = json.loads(Path(args.signoff).read_text()) if args.signoff else None
    except (OSError, ValueError, KeyError, RecordError) as error:
        sys.exit(f"record.py: {error}")

    period = before["title"].split(" at ")[-1]
    title = f"ECO round {args.round}: {module} at {period}"
    lines = [f".. Written by eco/record.py from {eco} at commit {args.commit}.", "", "=" * len(title), title,
             "=" * len(title), ""]

    lines += [
        f"The round started from ``{summary['base']}`` and its database, and wrote ``{eco}/6_final`` "
        "(``.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``). Slack is the flow's own, on parasitics "
        "extracted before and after the round, with the macros' typical-only views, so every figure "
        "is an estimate.",
        "",
        f"Before the round the worst setup path ran from ``{base_start}`` to ``{base_end}`` "
        f"at {base_slack} ps of slack. After it the worst ran from ``{start}`` to ``{end}`` at {slack} ps.",
        "",
        "Edits",
        "=====",
        "",
    ]

    kinds = summary["changes"]
    lines.append(table(["kind", "instances"], [[kind, len(names)] for kind, names in kinds.items()]))
    lines += [
        "",
        f"{summary['touched']} of {summary['base_instances']} base instances were touched "
        f"({summary['touched_pct']:.2f}%, at most {summary['limit_pct']:g}%), fill and decap left out. "
        f"The level had {summary['registers_before']} registers before and {summary['registers_after']} after.",
        "",
    ]
    cells = summary["cells"]
    if cells:
        rows = []
        for name, cell in list(cells.items())[:LISTED]:
            kind = ", ".join(kind for kind, names in kinds.items() if name in names)
            rows.append([f"``{name}``", kind, cell["before"] or "", cell["after"] or ""])
        lines.append(table(["instance", "change", "before", "after"], rows))
        if len(cells) > LISTED:
            lines += ["", f"{len(cells) - LISTED} more are listed in ``{eco}/changes.json``."]
        lines.append("")

    lines += ["Figures", "=======", ""]
    rows = [[item, before.get(item, "not read"), after.get(item, "not read")]
            for item in ("setup slow", "hold slow", "setup fast", "hold fast", "tns")]
    lines.append(table(["slack (ps)", "base", "after the round"], rows))
    lines.append("")

    if signoff:
        figures = signoff.get("figures", {})
        rows = [[name, round(figures[name], 4) if isinstance(figures[name], float) else figures[name]]
                for name in SIGNOFF_FIGURES if name in figures]
        lines += [f"Sign-off (``{args.signoff}``) ended {signoff.get('verdict', 'with no verdict')}.", ""]
        if rows:
            lines += [table(["figure", "value"], rows), ""]
        failed = [name for name, check in signoff.get("checks", {}).items() if check.get("status") not in ("pass",)]
        if failed:
            lines += [f"Checks not passed or not run: {', '.join(sorted(failed))}.", ""]
    else:
        lines += ["No sign-off run was given for this round.", ""]

    Path(args.output).write_text("\n".join(lines))
    print(f"record.py: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
