#!/usr/bin/env python3
"""Stage stamps: the hash of the content of a stage's input files.

Exit status of 'fresh': 0 when the stamp matches, 1 when the stage must run
(no stamp, a missing input or changed content), 2 when the stamp is there but
cannot be read. make stops on 2 instead of building again.
"""

import hashlib
import os
import re
import sys
from pathlib import Path

UNREADABLE = 2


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


def read_stamp(stamp):
    try:
        text = stamp.read_text()
    except (OSError, UnicodeDecodeError) as error:
        print(f"stamp.py: {stamp} cannot be read ({error}); remove it to build the stage again", file=sys.stderr)
        return None
    if not re.fullmatch(r"[0-9a-f]{64}\n?", text):
        print(f"stamp.py: {stamp} holds no stage hash; remove it to build the stage again", file=sys.stderr)
        return None
    return text.strip()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("fresh", "save"):
        print("usage: stamp.py fresh|save STAMP FILE...", file=sys.stderr)
        return UNREADABLE
    command, stamp, files = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    if command == "save":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        part = stamp.with_name(stamp.name + ".part")
        part.write_text(digest(files) + "\n")
        os.replace(part, stamp)
        return 0
    if not stamp.exists():
        return 1
    saved = read_stamp(stamp)
    if saved is None:
        return UNREADABLE
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        return 1
    # Stamps saved before the names were keyed from the checkout still count
    if saved not in (digest(files), digest(files, relative=False)):
        return 1
    print(f"{stamp.stem}: inputs unchanged, {stamp.parent} is kept")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        # an input that cannot be read decides nothing, so the build stops
        print(f"stamp.py: {error}", file=sys.stderr)
        sys.exit(UNREADABLE)
