"""Cell functions read from Liberty, and simulation models written from them."""

import gzip
import re


class LibertyError(Exception):
    pass


# Boolean expressions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_expression(text):
    """Parse a Liberty function into a tree of ('var', name), ('const', v),
    ('not', x), ('and', a, b), ('or', a, b) and ('xor', a, b)."""
    tokens = []
    for name, const, symbol in TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif const:
            tokens.append(("const", int(const)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                left = ("and", left, parse_unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                # juxtaposition is an AND
                left = ("and", left, parse_unary())
            else:
                return left

    def parse_unary():
        kind, value = take() if position < len(tokens) else (None, None)
        if (kind, value) == ("op", "!"):
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise LibertyError(f"cannot parse '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError(f"cannot parse '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for branch in tree[1:]:
        found |= variables(branch)
    return found


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


# Reading

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.internal = []
        self.storage = None
        self.clock_gate = None

    @property
    def is_flop(self):
        return self.storage is not None and self.storage["kind"] == "ff"

    @property
    def is_scan_flop(self):
        return self.is_flop and "SI" in self.inputs and "SE" in self.inputs


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, or only those named in wanted."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                change = line.count("{") - line.count("}")
                group = GROUP.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    change -= 1
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(argument) if wanted is None or argument in wanted else None
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        pin = argument
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        names = [name.strip() for name in argument.split(",")]
                        cell.storage = {"kind": kind, "state": names[0], "inverse": names[1]}
                    elif cell is not None and kind == "statetable" and len(stack) == 3:
                        cell.storage = {"kind": "statetable"}
                elif cell is not None and stack:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        where = stack[-1]
                        if where == "cell" and key == "clock_gating_integrated_cell":
                            cell.clock_gate = value
                        elif where == "pin" and len(stack) == 3 and key == "direction":
                            if value == "input":
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.setdefault(pin, None)
                            elif value == "internal":
                                cell.internal.append(pin)
                        elif where == "pin" and len(stack) == 3 and key in ("function", "state_function"):
                            cell.outputs[pin] = value
                        elif where in ("ff", "latch") and len(stack) == 3:
                            cell.storage[key] = value
                if change > 0:
                    raise LibertyError(f"{path}: two groups open on one line: {line.strip()}")
                for _ in range(-change):
                    if not stack:
                        raise LibertyError(f"{path}: unbalanced braces")
                    finished = stack.pop()
                    if finished == "cell" and len(stack) == 1:
                        if cell is not None:
                            cells[cell.name] = cell
                        cell = None
                    elif finished == "pin" and len(stack) == 2:
                        pin = None
        if stack:
            raise LibertyError(f"{path}: unbalanced braces")
    return cells


# Behaviour needed by the scan trace

def buffer_sense(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if cell.storage is not None or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = next(iter(cell.outputs.values()))
    if function is None:
        return None
    tree = parse_expression(function)
    source = cell.inputs[0]
    if variables(tree) != {source}:
        return None
    return 1 - evaluate(tree, {source: 1})


def scan_sense(cell):
    """Output pin and inversion from SI to it with SE high, for a scan flop."""
    storage = cell.storage
    next_state = parse_expression(storage["next_state"])
    captured = {}
    for scan_value in (0, 1):
        results = set()
        for data_value in (0, 1):
            values = {name: 0 for name in variables(next_state)}
            values.update({"SE": 1, "SI": scan_value, "D": data_value})
            results.add(evaluate(next_state, values))
        if len(results) != 1:
            raise LibertyError(f"{cell.name}: SE does not select SI")
        captured[scan_value] = results.pop()
    for output, function in cell.outputs.items():
        if function is None:
            continue
        tree = parse_expression(function)
        state = {storage["state"]: captured[1], storage["inverse"]: 1 - captured[1]}
        if variables(tree) <= set(state):
            return output, 1 - evaluate(tree, state)
    raise LibertyError(f"{cell.name}: no output follows the state")


# Simulation models

def verilog_model(cell):
    pins = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]
    storage = cell.storage
    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol":
            raise LibertyError(f"{cell.name}: clock gate {cell.clock_gate} has no model")
        enables = [name for name in cell.inputs if name != "CLK"]
        lines += ["  reg enable_latched;",
                  "  always_latch begin",
                  f"    if (!CLK) enable_latched = {' | '.join(enables)};",
                  "  end",
                  f"  assign {next(iter(cell.outputs))} = CLK & enable_latched;"]
    elif storage is None:
        pass
    elif storage["kind"] == "ff":
        if "clear" in storage or "preset" in storage:
            raise LibertyError(f"{cell.name}: flops with clear or preset have no model")
        clock = parse_expression(storage["clocked_on"])
        if clock[0] == "var":
            edge = f"posedge {clock[1]}"
        elif clock[0] == "not" and clock[1][0] == "var":
            edge = f"negedge {clock[1][1]}"
        else:
            raise LibertyError(f"{cell.name}: clock '{storage['clocked_on']}' has no model")
        lines += [f"  reg {storage['state']};",
                  f"  wire {storage['inverse']} = ~{storage['state']};",
                  f"  always @({edge}) {storage['state']} <= "
                  f"{to_verilog(parse_expression(storage['next_state']))};"]
    elif storage["kind"] == "latch":
        if "clear" in storage or "preset" in storage:
            raise LibertyError(f"{cell.name}: latches with clear or preset have no model")
        lines += [f"  reg {storage['state']};",
                  f"  wire {storage['inverse']} = ~{storage['state']};",
                  "  always_latch begin",
                  f"    if ({to_verilog(parse_expression(storage['enable']))}) "
                  f"{storage['state']} = {to_verilog(parse_expression(storage['data_in']))};",
                  "  end"]
    else:
        raise LibertyError(f"{cell.name}: state table has no model")
    for output, function in cell.outputs.items():
        if cell.clock_gate:
            break
        if function is None:
            raise LibertyError(f"{cell.name}: output {output} has no function")
        lines.append(f"  assign {output} = {to_verilog(parse_expression(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
