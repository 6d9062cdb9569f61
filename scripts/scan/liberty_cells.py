# ==========================================================================
# liberty_cells.py -- cell functions from Liberty, Verilog cell models
# ==========================================================================

import glob
import gzip
import os
import re

PLATFORM_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.gating = None


# --------------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------------

GROUP_RE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE_RE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, wanted=None):
    """Pins, functions and state of every wanted cell in one Liberty file."""
    cells = {}
    stack = []
    cell = None
    pin = None
    state = None

    def close_group():
        nonlocal cell, pin, state
        kind = stack.pop()
        depth = len(stack) + 1
        if cell is None:
            return
        if depth == 3 and kind == "pin" and pin is not None:
            direction = pin.get("direction")
            if direction == "input":
                cell.inputs.append(pin["name"])
            elif direction == "output":
                cell.outputs.append(pin["name"])
                if "function" in pin:
                    cell.functions[pin["name"]] = pin["function"]
            pin = None
        elif depth == 3 and kind in ("ff", "latch"):
            state = None
        elif depth == 2 and kind == "cell":
            cell = None

    with open_liberty(path) as stream:
        for line in stream:
            group = GROUP_RE.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    if wanted is None or argument in wanted:
                        cell = Cell(argument)
                        cells[argument] = cell
                elif cell is not None and depth == 3 and kind == "pin":
                    pin = {"name": argument}
                elif cell is not None and depth == 3 and kind in ("ff", "latch"):
                    state = {"kind": kind, "variables": [name.strip() for name in argument.split(",")]}
                    cell.state = state
            elif cell is not None:
                attribute = ATTRIBUTE_RE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    depth = len(stack)
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.gating = value
                    elif depth == 3 and pin is not None:
                        if key == "direction":
                            pin["direction"] = value
                        elif key in ("function", "state_function"):
                            pin["function"] = value
                    elif depth == 3 and state is not None:
                        state[key] = value
            for _ in range(line.count("}")):
                close_group()
    return cells


def read_platform_cells(wanted, corner="SS"):
    """Every wanted standard cell from the platform's Liberty files of one corner."""
    cells = {}
    paths = sorted(glob.glob(os.path.join(PLATFORM_LIB_DIR, f"asap7sc7p5t_*_{corner}_*.lib*")))
    for path in paths:
        if "FAKE" in path:
            continue
        missing = set(wanted) - set(cells)
        if not missing:
            break
        cells.update(read_liberty(path, missing))
    return cells


# --------------------------------------------------------------------------
# Boolean functions
# --------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Parser:
    """Liberty function to a tree. Precedence from high to low: ! ', ^, * & and juxtaposition, + |."""

    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing '{self.peek()}' in function")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.parse_unary())
        elif token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis in function")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is None:
            raise ValueError("function ends early")
        else:
            tree = ("var", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def parse_function(text):
    return Parser(text).parse()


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
    return set().union(*(variables(child) for child in tree[1:]))


# --------------------------------------------------------------------------
# Roles in a scan chain
# --------------------------------------------------------------------------

def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if not hasattr(cell, "polarity"):
        cell.polarity = find_polarity(cell)
    return cell.polarity


def scan_flop(cell):
    """(scan input, output pin, inversion) of a mux-scan flip-flop, or None."""
    if not hasattr(cell, "scan_role"):
        cell.scan_role = find_scan_role(cell)
    return cell.scan_role


def find_polarity(cell):
    if cell.state or cell.gating or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = cell.functions.get(cell.outputs[0])
    if function is None:
        return None
    tree = parse_function(function)
    if variables(tree) != {cell.inputs[0]}:
        return None
    low = evaluate(tree, {cell.inputs[0]: 0})
    high = evaluate(tree, {cell.inputs[0]: 1})
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


def find_scan_role(cell):
    state = cell.state
    if not state or state["kind"] != "ff" or "SI" not in cell.inputs or "SE" not in cell.inputs:
        return None
    next_state = parse_function(state["next_state"])
    for output in cell.outputs:
        function = parse_function(cell.functions[output])
        seen = []
        for scan_value in (0, 1):
            values = {name: 0 for name in cell.inputs}
            values.update({"SE": 1, "SI": scan_value})
            stored = evaluate(next_state, values)
            values[state["variables"][0]] = stored
            if len(state["variables"]) > 1:
                values[state["variables"][1]] = 1 - stored
            seen.append(evaluate(function, values))
        if seen == [0, 1]:
            return ("SI", output, 0)
        if seen == [1, 0]:
            return ("SI", output, 1)
    return None


# --------------------------------------------------------------------------
# Verilog models
# --------------------------------------------------------------------------

def write_model(cell):
    """One behavioural module. Flip-flops update with nonblocking
    assignments, so a clock that passes through buffers and gates cannot
    race the data in a zero-delay simulation."""
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]

    state = cell.state
    if cell.gating:
        if cell.gating != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate type {cell.gating} is not modelled")
        enables = [name for name in cell.inputs if name != "CLK"]
        lines += ["  reg IQ;",
                  "  always @(CLK or " + " or ".join(enables) + ")",
                  f"    if (!CLK) IQ <= {' | '.join(enables)};"]
    elif state and state["kind"] == "ff":
        first = state["variables"][0]
        second = state["variables"][1] if len(state["variables"]) > 1 else None
        clock = to_verilog(parse_function(state["clocked_on"]))
        next_state = to_verilog(parse_function(state["next_state"]))
        lines += [f"  reg {first};", f"  wire clocked = {clock};"]
        events = ["posedge clocked"]
        branches = []
        if "clear" in state:
            lines.append(f"  wire clear = {to_verilog(parse_function(state['clear']))};")
            events.append("posedge clear")
            branches.append(f"if (clear) {first} <= 1'b0;")
        if "preset" in state:
            lines.append(f"  wire preset = {to_verilog(parse_function(state['preset']))};")
            events.append("posedge preset")
            branches.append(f"if (preset) {first} <= 1'b1;")
        lines.append(f"  always @({' or '.join(events)})")
        body = " else ".join(branches + [f"{first} <= {next_state};"])
        lines.append(f"    {body}")
        if second:
            lines.append(f"  wire {second} = ~{first};")
    elif state and state["kind"] == "latch":
        first = state["variables"][0]
        second = state["variables"][1] if len(state["variables"]) > 1 else None
        enable = to_verilog(parse_function(state["enable"]))
        data = to_verilog(parse_function(state["data_in"]))
        lines += [f"  reg {first};",
                  f"  always @*",
                  f"    if ({enable}) {first} <= {data};"]
        if second:
            lines.append(f"  wire {second} = ~{first};")

    for output in cell.outputs:
        function = cell.functions.get(output)
        if function is None:
            raise ValueError(f"{cell.name}: output {output} has no function")
        lines.append(f"  assign {output} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, path):
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            stream.write(write_model(cells[name]))
