#!/usr/bin/env python3
"""Stage folders: a stage writes into a copy, and its files move into place
only once the tools have exited 0, every expected output has been written
and every new file is complete."""

import argparse
import os
import shutil
import sys
from pathlib import Path


def last_line(path):
    with path.open("rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        lines = [line.strip() for line in handle.read().splitlines() if line.strip()]
    return lines[-1].decode(errors="replace") if lines else ""


def gds_complete(path):
    # Every record header is walked to ENDLIB (00 04 04 00), after which only
    # zero padding may follow.
    with path.open("rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if data[offset + 2] == 0x04 and length == 4:
            return not data[offset + 4:].strip(b"\0")
        if length < 4:
            return False
        offset += length
    return False


def liberty_complete(path):
    # braces balance over the whole file and close at its end
    depth = 0
    opened = False
    with open_text(path) as handle:
        for line in handle:
            depth += line.count("{") - line.count("}")
            opened = opened or depth > 0
            if depth < 0:
                return False
    return opened and depth == 0 and last_line(path).endswith("}")


def spef_complete(path):
    # each net's section closes with *END, and the last one ends the file
    nets = ends = 0
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
    return nets > 0 and nets == ends and last_line(path) == "*END"


def open_text(path):
    return path.open("r", errors="replace")


# What a complete file of each kind ends with
ENDINGS = {
    ".def": lambda path: last_line(path) == "END DESIGN",
    ".v": lambda path: last_line(path) == "endmodule",
    ".lef": lambda path: last_line(path) == "END LIBRARY",
    ".lib": liberty_complete,
    ".spef": spef_complete,
    ".gds": gds_complete,
}


# Layout files that are never empty
LAYOUT_FILES = set(ENDINGS) | {".odb", ".sdc", ".guide"}


def incomplete(path):
    if path.suffix in LAYOUT_FILES and path.stat().st_size == 0:
        return "is empty"
    check = ENDINGS.get(path.suffix)
    if check and not check(path):
        return f"does not end as a {path.suffix} file must"
    return None


def changed(source, kept):
    if not kept.is_file():
        return True
    a, b = source.stat(), kept.stat()
    return (a.st_size, a.st_mtime_ns) != (b.st_size, b.st_mtime_ns)


def open_stage(args):
    stage = Path(args.stage)
    shutil.rmtree(stage, ignore_errors=True)
    if args.copy and Path(args.copy).is_dir():
        shutil.copytree(args.copy, stage, symlinks=True)
    else:
        stage.mkdir(parents=True)
    return 0


def publish(args):
    stage, target = Path(args.stage), Path(args.target)
    if not stage.is_dir():
        print(f"stage.py: no stage folder {stage}", file=sys.stderr)
        return 1
    files = sorted(path for path in stage.rglob("*") if path.is_file())
    new = [path for path in files if changed(path, target / path.relative_to(stage))]
    faults = [(path, incomplete(path)) for path in new]
    faults = [(path, fault) for path, fault in faults if fault]

    # Expected outputs
    # A stage folder starts as a copy of results/, so an output that the
    # stage did not write again is still there, unchanged, and counts as
    # missing too.
    for name in args.expect:
        path = stage / name
        if not path.is_file():
            faults.append((path, "is missing"))
        elif path not in new:
            faults.append((path, f"was not written by the stage (the copy from {target} is unchanged)"))

    for path, fault in faults:
        print(f"stage.py: {path} {fault}; {target} is left as it was", file=sys.stderr)
    if faults:
        return 1
    if args.replace:
        # The old folder is moved aside before the stage takes its place, and
        # removed only then, so a failure leaves one of the two whole.
        old = target.with_name(target.name + ".old")
        shutil.rmtree(old, ignore_errors=True)
        if target.exists():
            os.replace(target, old)
        os.replace(stage, target)
        shutil.rmtree(old, ignore_errors=True)
        print(f"stage.py: {len(files)} files in {target}")
        return 0
    for path in new:
        destination = target / path.relative_to(stage)
        destination.parent.mkdir(parents=True, exist_ok=True)
        os.replace(path, destination)
    shutil.rmtree(stage)
    print(f"stage.py: {len(new)} new or changed files moved into {target}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    opening = commands.add_parser("open")
    opening.add_argument("stage")
    opening.add_argument("--copy", help="folder whose files the stage starts from")
    opening.set_defaults(run=open_stage)
    closing = commands.add_parser("publish")
    closing.add_argument("stage")
    closing.add_argument("target")
    closing.add_argument("--replace", action="store_true", help="the stage folder takes the target's place")
    closing.add_argument("--expect", nargs="+", required=True, metavar="NAME",
                         help="files, relative to the stage folder, that the stage must write")
    closing.set_defaults(run=publish)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
