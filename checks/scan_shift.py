#!/usr/bin/env python3
"""Trace every scan chain of a routed netlist and shift a pattern through it in simulation."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty  # noqa: E402
import netlist  # noqa: E402

WINDOW = 64


class TraceError(Exception):
    pass


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.connections = {}
        self.chain_cache = {}

    def cell(self, instance):
        return self.cells.get(instance.cell)

    def direction(self, instance, pin):
        cell = self.cell(instance)
        if cell is not None:
            if pin in cell.inputs:
                return "input"
            if pin in cell.outputs:
                return "output"
            return None
        module = self.modules.get(instance.cell)
        if module is not None and pin in module.ports:
            return module.ports[pin][0]
        return None

    def pin_bits(self, instance, pin):
        """(pin bit, net) pairs of one pin of an instance."""
        nets = instance.pins.get(pin, [])
        module = self.modules.get(instance.cell)
        if module is None or module.ports[pin][1] is None:
            return [(pin, net) for net in nets]
        bits = module.port_bits(pin)
        if len(bits) != len(nets):
            raise TraceError(f"{instance.name}.{pin}: {len(nets)} nets for {len(bits)} bits")
        return list(zip(bits, nets))

    def connect(self, module):
        """Loads and drivers of every net of a module."""
        if module.name in self.connections:
            return self.connections[module.name]
        loads = {}
        drivers = {}
        for instance in module.instances:
            for pin in instance.pins:
                direction = self.direction(instance, pin)
                for bit, net in self.pin_bits(instance, pin):
                    if net is None:
                        continue
                    if direction == "input":
                        loads.setdefault(net, []).append((instance, bit))
                    elif direction == "output":
                        drivers.setdefault(net, []).append((instance, bit))
        for name, (direction, _bus) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    drivers.setdefault(bit, []).append((None, bit))
                else:
                    loads.setdefault(bit, []).append((None, bit))
        self.connections[module.name] = (loads, drivers)
        return loads, drivers

    def successors(self, module, net, sense):
        """Scan inputs reached from a net through buffers and inverters."""
        loads, _drivers = self.connect(module)
        found = []
        pending = [(net, sense)]
        seen = set()
        while pending:
            net, sense = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, bit in loads.get(net, []):
                if instance is None:
                    if bit.startswith("scan_out["):
                        found.append(("port", bit, sense))
                    continue
                cell = self.cell(instance)
                if cell is None:
                    if instance.cell in self.modules and bit.startswith("scan_in["):
                        found.append(("partition", (instance, bit), sense))
                    continue
                buffer = liberty.buffer_sense(cell)
                if buffer is not None:
                    output = next(iter(cell.outputs))
                    for next_net in instance.pins.get(output, []):
                        if next_net is not None:
                            pending.append((next_net, sense ^ buffer))
                elif cell.is_scan_flop and bit == "SI":
                    found.append(("flop", instance, sense))
        return found

    def chain(self, module, start_bit):
        """Follow one chain from an input port bit to an output port bit."""
        key = (module.name, start_bit)
        if key in self.chain_cache:
            return self.chain_cache[key]
        flops = []
        segments = []
        seen = set()
        net = start_bit
        sense = 0
        last = start_bit
        while True:
            found = self.successors(module, net, sense)
            if not found:
                result = {"error": f"broken after {len(flops)} flops, at {last}", "flops": flops,
                          "segments": segments, "length": len(flops) + sum(s[3] for s in segments)}
                break
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:3])
                result = {"error": f"forks after {len(flops)} flops, at {last} into {names}", "flops": flops,
                          "segments": segments, "length": len(flops) + sum(s[3] for s in segments)}
                break
            kind, target, sense = found[0]
            if kind == "port":
                result = {"end": target, "flops": flops, "segments": segments, "parity": sense,
                          "length": len(flops) + sum(s[3] for s in segments)}
                break
            if kind == "flop":
                if target.name in seen:
                    raise TraceError(f"{module.name}: chain from {start_bit} loops at {target.name}")
                seen.add(target.name)
                flops.append(target)
                output, inversion = liberty.scan_sense(self.cell(target))
                sense ^= inversion
                nets = [n for n in target.pins.get(output, []) if n is not None]
                if len(nets) != 1:
                    result = {"error": f"flop {target.name} has no output net", "flops": flops,
                              "segments": segments, "length": len(flops) + sum(s[3] for s in segments)}
                    break
                net = nets[0]
                last = target.name
                continue
            instance, bit = target
            inner = self.chain(self.modules[instance.cell], bit)
            if "error" in inner:
                result = {"error": f"{instance.name}: {inner['error']}", "flops": flops,
                          "segments": segments + [(instance.name, bit, None, inner["length"])],
                          "length": len(flops) + sum(s[3] for s in segments) + inner["length"]}
                break
            segments.append((instance.name, bit, inner["end"], inner["length"]))
            sense ^= inner["parity"]
            outputs = dict(self.pin_bits(instance, "scan_out"))
            net = outputs.get(inner["end"])
            last = f"{instance.name}.{inner['end']}"
            if net is None:
                result = {"error": f"{last} is not connected", "flops": flops, "segments": segments,
                          "length": len(flops) + sum(s[3] for s in segments)}
                break
        self.chain_cache[key] = result
        return result

    def clock_root(self, module, instance):
        """The module port that clocks a flop, through buffers and clock gates."""
        _loads, drivers = self.connect(module)
        nets = instance.pins.get("CLK", [])
        net = nets[0] if nets else None
        for _ in range(100):
            if net is None:
                return "unconnected"
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return f"{net} ({len(sources)} drivers)"
            source, bit = sources[0]
            if source is None:
                return bit
            cell = self.cell(source)
            if cell is None:
                return f"{source.name} ({source.cell})"
            if cell.clock_gate:
                net = source.pins.get("CLK", [None])[0]
            elif liberty.buffer_sense(cell) is not None:
                net = source.pins.get(cell.inputs[0], [None])[0]
            else:
                return f"{source.name} ({source.cell})"
        return "too deep"


def describe(item):
    kind, target, _sense = item
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}.{target[1]}"


def used_cells(modules):
    names = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                names.add(instance.cell)
    return names


def parse_owner(text):
    bits, _, owner = text.partition("=")
    high, _, low = bits.partition(":")
    low = low or high
    return range(int(low), int(high) + 1), owner


def testbench(module, clocks, patterns, cycles, period):
    width = len(patterns)
    half = period / 2
    lines = ["`timescale 1ns/1ps",
             "module scan_shift_tb;",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam int CHAINS = {width};"]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += ["  logic [CHAINS-1:0] scan_in = '0;",
              "  wire [CHAINS-1:0] scan_out;",
              "  logic [CYCLES-1:0] pattern [CHAINS];",
              "  logic [CYCLES-1:0] captured [CHAINS];",
              ""]
    lines += [f"  always #{half:g} {clock} = ~{clock};" for clock in clocks]
    lines.append("")
    connections = []
    for name in module.port_order:
        direction, bus = module.ports[name]
        if name in clocks:
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += ["", "  initial begin"]
    for chain, bits in enumerate(patterns):
        value = sum(bit << index for index, bit in enumerate(bits))
        lines.append(f"    pattern[{chain}] = {cycles}'h{value:x};")
    # scan_in changes 1 ns after the falling edge and scan_out is sampled
    # 2 ns later, well before the next rising edge
    lines += ["    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      #1;",
              "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];",
              "      #2;",
              "      for (int chain = 0; chain < CHAINS; chain++) captured[chain][cycle] = scan_out[chain];",
              f"      #{period - 3:g};",
              "    end",
              "    for (int chain = 0; chain < CHAINS; chain++) $display(\"SCAN_OUT %0d %b\", chain, captured[chain]);",
              "    $display(\"SCAN_DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def match_lag(pattern, captured):
    """Every (lag, inversion) at which the captured bits repeat the pattern."""
    cycles = len(pattern)
    pattern_value = sum(bit << index for index, bit in enumerate(pattern))
    captured_value = sum(bit << index for index, bit in enumerate(captured))
    matches = []
    for lag in range(0, cycles - WINDOW + 1):
        overlap = cycles - lag
        mask = (1 << overlap) - 1
        shifted = captured_value >> lag
        expected = pattern_value & mask
        if shifted == expected:
            matches.append((lag, 0))
        elif shifted == expected ^ mask:
            matches.append((lag, 1))
    return matches


def simulate(args, modules, cells, top, patterns, cycles, work):
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    given = {Path(path).stem for path in args.model}
    with open(models, "w") as stream:
        stream.write("// Written by checks/scan_shift.py from the Liberty files\n")
        for name in sorted(used_cells(modules)):
            if name in given:
                continue
            if name not in cells:
                raise TraceError(f"no Liberty cell and no model for {name}")
            stream.write(liberty.verilog_model(cells[name]))
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(top, args.clock, patterns, cycles, args.period))
    sources = [str(bench), str(models)] + [os.path.abspath(p) for p in args.model + args.netlist]
    build = [args.verilator, "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
             "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "--timescale", "1ns/1ps",
             "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT"] + sources
    with open(work / "build.log", "w") as log:
        status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise TraceError(f"simulation build failed (exit {status}), see {work / 'build.log'}")
    run = [str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    with open(work / "run.log", "w") as log:
        status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0:
        raise TraceError(f"simulation ended with exit {status}, see {work / 'run.log'}")
    captured = {}
    done = False
    for line in (work / "run.log").read_text().splitlines():
        words = line.split()
        if words[:1] == ["SCAN_OUT"] and len(words) == 3:
            bits = words[2]
            if len(bits) != cycles or set(bits) - {"0", "1"}:
                raise TraceError(f"unreadable simulation line: {line[:60]}")
            captured[int(words[1])] = [int(bit) for bit in reversed(bits)]
        elif words == ["SCAN_DONE"]:
            done = True
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            raise TraceError(f"unexpected simulation line: {line[:80]}")
    if not done or len(captured) != len(patterns):
        raise TraceError(f"simulation printed {len(captured)} of {len(patterns)} chains")
    return captured


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name used in the report")
    parser.add_argument("--top", required=True, help="module to check")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro or special cell")
    parser.add_argument("--clock", action="append", required=True, help="clock port run at the shift period")
    parser.add_argument("--owner", action="append", default=[],
                        help="HIGH:LOW=INSTANCE or HIGH:LOW=CLOCK: what a range of chains must pass through")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    passed = 0
    failed = 0

    def report(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {args.level} {text}")

    try:
        modules = {}
        for path in args.netlist:
            netlist.read_netlist(path, modules)
        if args.top not in modules:
            raise TraceError(f"module {args.top} is in none of the netlists")
        cells = liberty.read_liberty(args.liberty, used_cells(modules))
        design = Design(modules, cells)
        top = modules[args.top]

        # Trace
        chains = top.port_bits("scan_in")
        chains.reverse()
        owners = {}
        for text in args.owner:
            bits, owner = parse_owner(text)
            for bit in bits:
                owners[bit] = owner
        traces = [design.chain(top, bit) for bit in chains]

        # Shift
        longest = max(trace["length"] for trace in traces)
        cycles = 2 * max(longest, 1) + WINDOW
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
        captured = simulate(args, modules, cells, top, patterns, cycles, Path(args.work))
    except (TraceError, liberty.LibertyError, netlist.NetlistError, OSError,
            subprocess.TimeoutExpired) as error:
        report(False, f"cannot run: {error}")
        print(f"checks: {passed} passed, {failed} failed")
        return 1

    for index, trace in enumerate(traces):
        problems = []
        if "error" in trace:
            problems.append(trace["error"])
            traced = f"traced {trace['length']} flops"
        else:
            if trace["end"] != f"scan_out[{index}]":
                problems.append(f"ends at {trace['end']}")
            traced = f"length {trace['length']}, {'inverting' if trace['parity'] else 'not inverting'}"
        inside = [f"{name} {trace_in}->{trace_out} ({length})" for name, trace_in, trace_out, length in trace["segments"]]
        if index in owners:
            owner = owners[index]
            if owner in top.ports:
                roots = {design.clock_root(top, flop) for flop in trace["flops"]}
                if trace["segments"]:
                    problems.append("passes through a partition")
                if roots - {owner}:
                    problems.append(f"flops clocked from {', '.join(sorted(roots - {owner}))}")
                if not trace["flops"]:
                    problems.append("has no flop")
                inside.append(f"{len(trace['flops'])} flops on {owner}")
            else:
                names = {segment[0] for segment in trace["segments"]}
                if names != {owner} or len(trace["segments"]) != 1:
                    problems.append(f"passes through {', '.join(sorted(names)) or 'no partition'}, not {owner}")
                if trace["flops"]:
                    problems.append(f"{len(trace['flops'])} flops of {args.top} on it")
        matches = match_lag(patterns[index], captured[index])
        if len(matches) == 1:
            lag, inversion = matches[0]
            shifted = f"out after {lag} cycles, {'inverted' if inversion else 'true'}"
            if "error" not in trace and (lag, inversion) != (trace["length"], trace["parity"]):
                problems.append("simulation and trace differ")
        elif not matches:
            shifted = "pattern never seen at scan_out"
            problems.append("no shift")
        else:
            shifted = f"pattern seen at {len(matches)} lags"
            problems.append("ambiguous shift")
        where = f" [{'; '.join(inside)}]" if inside else ""
        status = f": {', '.join(problems)}" if problems else ""
        report(not problems, f"chain {index}: {traced}; {shifted}{where}{status}")

    # Flops left off the chains
    chained = set()
    for trace in traces:
        chained |= {flop.name for flop in trace["flops"]}
    flops = [instance for instance in top.instances
             if design.cell(instance) is not None and design.cell(instance).storage is not None
             and design.cell(instance).storage["kind"] == "ff"]
    missing = [flop.name for flop in flops if flop.name not in chained]
    text = f"flops of {args.top} on a chain: {len(flops) - len(missing)} of {len(flops)}"
    if missing:
        text += f" (off: {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''})"
    report(not missing, text)

    print(f"checks: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
