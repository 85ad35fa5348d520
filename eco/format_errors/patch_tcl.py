#!/usr/bin/env python3
"""Check the functional patch of the format-error ECO and write it as Tcl for the layout script."""

import argparse
import json
import re
import sys
from pathlib import Path

REGISTER_MASTER = re.compile(r"^DFFHQNx[1-3]_ASAP7_75t_[A-Z]+$")
REGISTER_PINS = {"D", "QN"}


class PatchError(Exception):
    pass


def word(text):
    """One Tcl word for a name, with every special character escaped."""
    if not text:
        return "{}"
    return "".join("\\n" if char == "\n" else "\\" + char if char in ' \t;"$[]{}\\' else char for char in text)


def words(items):
    return "[list " + " ".join(items) + "]" if items else "{}"


def pairs(mapping):
    return words(f"{word(key)} {word(value)}" for key, value in mapping.items())


def strings(value, where):
    if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
        raise PatchError(f"{where} must be a list of names")
    return value


def pin_map(value, where):
    if not isinstance(value, dict) or not value:
        raise PatchError(f"{where} must map pins to nets")
    for pin, net in value.items():
        if not isinstance(net, str) or not net:
            raise PatchError(f"{where}: pin {pin} has no net")
    return value


def check(patch):
    for key in ("prefix", "nets", "instances", "registers", "connect", "remove"):
        if key not in patch:
            raise PatchError(f"no '{key}'")
    prefix = patch["prefix"]
    if not isinstance(prefix, str) or not prefix:
        raise PatchError("'prefix' must be a name")

    nets = strings(patch["nets"], "'nets'")
    removed = strings(patch["remove"], "'remove'")
    names = []
    for index, instance in enumerate(patch["instances"]):
        where = f"instance {index}"
        if not isinstance(instance, dict) or not {"name", "master", "pins"} <= set(instance):
            raise PatchError(f"{where} needs a name, a master and pins")
        pin_map(instance["pins"], f"{where} ({instance['name']})")
        names.append(instance["name"])
    for name in nets + names:
        if not name.startswith(prefix):
            raise PatchError(f"new name {name} does not start with {prefix}")

    registers = []
    for index, register in enumerate(patch["registers"]):
        where = f"register {index}"
        if not isinstance(register, dict) or not {"name", "master", "pins", "clock"} <= set(register):
            raise PatchError(f"{where} needs a name, a master, pins and a clock")
        where = f"register {register['name']}"
        if not REGISTER_MASTER.match(register["master"]):
            raise PatchError(f"{where}: {register['master']} is not a plain DFFHQN flop")
        pins = pin_map(register["pins"], where)
        if set(pins) - REGISTER_PINS or "D" not in pins:
            raise PatchError(f"{where}: pins {sorted(pins)}, only D and QN are given by the patch")
        clock = register["clock"]
        if not isinstance(clock, dict) or len(clock) != 1 or not set(clock) <= {"root", "gate"} \
                or not isinstance(next(iter(clock.values())), str):
            raise PatchError(f"{where}: the clock must be {{\"root\": PORT}} or {{\"gate\": INSTANCE}}")
        registers.append(register["name"])

    for index, move in enumerate(patch["connect"]):
        if not isinstance(move, dict) or "net" not in move or not ({"instance", "pin"} <= set(move) or "port" in move):
            raise PatchError(f"connect {index} needs an instance and a pin, or a port, and a net")

    everything = nets + names + registers
    doubled = sorted({name for name in everything if everything.count(name) > 1})
    if doubled:
        raise PatchError(f"names given twice: {', '.join(doubled[:5])}")
    kept = sorted(set(removed) & set(names + registers))
    if kept:
        raise PatchError(f"new cells or registers to remove: {', '.join(kept[:5])}")


def write(patch, source, path):
    lines = [f"# Written by eco/format_errors/patch_tcl.py from {Path(source).name}",
             f"set patch_prefix {word(patch['prefix'])}",
             f"set patch_nets {words(word(net) for net in patch['nets'])}"]
    lines.append("set patch_instances " + words(
        f"[list name {word(item['name'])} master {word(item['master'])} pins {pairs(item['pins'])}]"
        for item in patch["instances"]))
    lines.append("set patch_registers " + words(
        f"[list name {word(item['name'])} master {word(item['master'])} pins {pairs(item['pins'])} "
        f"clock {pairs(item['clock'])}]" for item in patch["registers"]))
    moves = []
    for move in patch["connect"]:
        if "port" in move:
            moves.append(f"[list port {word(move['port'])} net {word(move['net'])}]")
        else:
            moves.append(f"[list instance {word(move['instance'])} pin {word(move['pin'])} net {word(move['net'])}]")
    lines.append(f"set patch_connect {words(moves)}")
    lines.append(f"set patch_remove {words(word(name) for name in patch['remove'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch JSON")
    parser.add_argument("output", help="Tcl file for the layout script")
    args = parser.parse_args()
    try:
        patch = json.loads(Path(args.patch).read_text())
        if not isinstance(patch, dict):
            raise PatchError("not a JSON object")
        check(patch)
        write(patch, args.patch, args.output)
    except (OSError, ValueError, PatchError) as error:
        print(f"patch_tcl.py: {args.patch}: {error}", file=sys.stderr)
        return 1
    print(f"patch_tcl.py: {len(patch['nets'])} nets, {len(patch['instances'])} cells, "
          f"{len(patch['registers'])} registers, {len(patch['connect'])} pins moved, {len(patch['remove'])} cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
