# ==========================================================================
# liberty_models.py -- zero-delay Verilog cell models from Liberty
# ==========================================================================

import argparse
import gzip
import re
import sys

# Taps and fill have no Liberty view and no signal pins
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_groups(text):
    """Cells of a Liberty file as {name: group}, where a group is
    {"attrs": {}, "groups": [(kind, argument, group)]}."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*)[ \t]*;?|(\w+)\s*\(([^)]*)\)\s*;|(\}))', text)
    root = {"attrs": {}, "groups": []}
    stack = [root]
    for token in tokens:
        kind, argument, key, value, _, _, close = token.groups()
        if kind:
            group = {"attrs": {}, "groups": []}
            stack[-1]["groups"].append((kind, argument.strip().strip('"'), group))
            stack.append(group)
        elif key:
            stack[-1]["attrs"][key] = value.strip().strip('"')
        elif close and len(stack) > 1:
            stack.pop()
    cells = {}
    for kind, argument, library in root["groups"]:
        for inner_kind, name, group in library["groups"]:
            if inner_kind == "cell":
                cells[name] = group
    return cells


def expression(text):
    """A Liberty Boolean function as a Verilog expression."""
    text = text.strip()
    text = re.sub(r"(\w+|\))\s*'", r"!\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return text if text else "1'b0"


def edge(condition):
    """posedge or negedge of the pin that an asynchronous condition names."""
    condition = condition.strip()
    found = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", condition)
    if not found:
        raise ValueError(f"asynchronous condition {condition} is not a single pin")
    return ("negedge " if found.group(1) else "posedge ") + found.group(2)


def model(name, cell):
    pins = [(pin, group) for kind, pin, group in cell["groups"] if kind == "pin"]
    inputs = [pin for pin, group in pins if group["attrs"].get("direction") == "input"]
    outputs = [(pin, group) for pin, group in pins if group["attrs"].get("direction") == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin, _ in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    if "clock_gating_integrated_cell" in cell["attrs"]:
        kind = cell["attrs"]["clock_gating_integrated_cell"]
        if kind != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {kind}")
        lines += ["  reg enabled;",
                  "  always_latch if (!CLK) enabled = ENA | SE;",
                  "  assign GCLK = CLK & enabled;"]
        return lines + ["endmodule"]

    for kind, argument, group in cell["groups"]:
        if kind == "ff":
            state, inverse = [part.strip() for part in argument.split(",")]
            attrs = group["attrs"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            events = [f"posedge {attrs['clocked_on']}"] if re.fullmatch(r"\w+", attrs["clocked_on"]) \
                else [f"posedge ({expression(attrs['clocked_on'])})"]
            body = []
            clear = attrs.get("clear")
            preset = attrs.get("preset")
            if clear and preset:
                both = attrs.get("clear_preset_var1", "L")
                value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'b0")
                body.append(f"if (({expression(clear)}) && ({expression(preset)})) {state} <= {value};")
            if clear:
                events.append(edge(clear))
                body.append(f"{'else ' if body else ''}if ({expression(clear)}) {state} <= 1'b0;")
            if preset:
                events.append(edge(preset))
                body.append(f"{'else ' if body else ''}if ({expression(preset)}) {state} <= 1'b1;")
            body.append(f"{'else ' if body else ''}{state} <= {expression(attrs['next_state'])};")
            lines.append(f"  always @({' or '.join(events)})")
            lines += [f"    {line}" for line in body]
        elif kind == "latch":
            state, inverse = [part.strip() for part in argument.split(",")]
            attrs = group["attrs"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always_latch if ({expression(attrs['enable'])}) {state} = {expression(attrs['data_in'])};")
        elif kind == "statetable":
            raise ValueError(f"{name}: state table without a clock-gate kind")

    for pin, group in outputs:
        function = group["attrs"].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return lines + ["endmodule"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    defined = set()
    for path in args.netlist:
        text = read_text(path)
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        used |= set(re.findall(r"^\s*(\w+)\s+\\?[\w$\[\]./]+\s*\(", text, flags=re.M))
    used -= defined | set(args.skip) | {"module", "input", "output", "wire", "assign"}

    cells = {}
    for path in args.liberty:
        for name, cell in parse_groups(read_text(path)).items():
            if name in used:
                cells[name] = cell

    with open(args.out, "w") as out:
        for name in sorted(used):
            if name in cells:
                out.write("\n".join(model(name, cells[name])) + "\n\n")
            elif name.startswith(PHYSICAL):
                out.write(f"module {name} ();\nendmodule\n\n")
            else:
                print(f"Error: {name} has no Liberty cell", file=sys.stderr)
                sys.exit(1)
    print(f"{len(cells)} cells modelled from Liberty, {len(used) - len(cells)} empty")


if __name__ == "__main__":
    main()
