#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into plain wires."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    for port in args.port:
        header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
        ports = [p.strip() for p in header.group(1).split(",")]
        if port not in ports:
            raise SystemExit(f"drop_ports.py: {port} is not a port of the netlist")
        kept = ", ".join(p for p in ports if p != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"drop_ports.py: no single output declaration of {port}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
