#!/usr/bin/env python3
"""Stage stamps: the hash of the content of a stage's input files."""

import hashlib
import os
import sys
from pathlib import Path


def digest(files, relative=True):
    total = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        # Absolute names are keyed from the checkout, so a build folder
        # shared between clones at other paths stays valid
        key = os.path.relpath(name) if relative and os.path.isabs(name) else name
        total.update(key.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("fresh", "save"):
        sys.exit("usage: stamp.py fresh|save STAMP FILE...")
    command, stamp, files = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    if command == "save":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(digest(files) + "\n")
        return 0
    if not stamp.is_file():
        return 1
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        return 1
    # Stamps saved before the names were keyed from the checkout still count
    if stamp.read_text().strip() not in (digest(files), digest(files, relative=False)):
        return 1
    print(f"{stamp.stem}: inputs unchanged, {stamp.parent} is kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
