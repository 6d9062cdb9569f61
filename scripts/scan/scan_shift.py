#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py -- scan shift simulation through every chain
# ==========================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty_cells
import netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))
SRAM_MODELS = [os.path.join(ROOT, "scripts/xcheck", f"fakeram_{size}.v") for size in ("256x64", "256x128")]
PATTERN = "00110101"
RANDOM_BITS = 24


class Broken(Exception):
    def __init__(self, message, stages):
        super().__init__(message)
        self.stages = stages


def fail_to_run(message):
    print(f"ERROR: {message}")
    sys.exit(2)


# --------------------------------------------------------------------------
# Netlist from a database
# --------------------------------------------------------------------------

def netlist_from_db(odb, path, log):
    command = (f"read_db {{{odb}}}\n"
               f"write_verilog -remove_cells {{FILLER* TAPCELL* DECAP*}} {{{path}}}\n")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit"], input=command, text=True,
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(path):
        fail_to_run(f"openroad could not write a netlist from {odb} (see {log})")


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

class Design:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.sinks = {}

        # Other output ports are functional loads of a stage
        self.scan_outputs = set()
        if module.directions.get("scan_out") == "output":
            self.scan_outputs = set(module.port_bits("scan_out"))

        for index, instance in enumerate(module.instances):
            for pin, bits in instance.pins.items():
                for pin_bit, net in self.pin_bits(instance, pin, bits):
                    self.sinks.setdefault(net, []).append((index, pin_bit))
        for left, right in module.assigns:
            self.sinks.setdefault(right, []).append((-1, left))

    def pin_bits(self, instance, pin, bits):
        """(pin bit name, net) pairs of one connection."""
        child = self.modules.get(instance.master)
        if child is None or len(bits) == 1 and child.ranges.get(pin) is None:
            return [(pin, bit) for bit in bits]
        names = child.port_bits(pin)
        if len(names) != len(bits):
            raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits for a port of {len(names)}")
        return list(zip(names, bits))

    def net_of(self, instance, pin_bit):
        for pin, bits in instance.pins.items():
            for name, net in self.pin_bits(instance, pin, bits):
                if name == pin_bit:
                    return net
        return None

    def reach(self, start):
        """Chain targets reached from a net through buffers and inverters."""
        targets = []
        frontier = [(start, 0, 0)]
        seen = {start}
        while frontier:
            net, parity, buffers = frontier.pop()
            if net in self.scan_outputs:
                targets.append(("port", net, parity, buffers))
            for index, pin in self.sinks.get(net, []):
                if index < 0:
                    if pin not in seen:
                        seen.add(pin)
                        frontier.append((pin, parity, buffers))
                    continue
                instance = self.module.instances[index]
                if instance.master in self.modules:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        targets.append(("part", (index, int(match.group(1))), parity, buffers))
                    continue
                cell = self.cells.get(instance.master)
                if cell is None:
                    continue
                polarity = liberty_cells.buffer_polarity(cell)
                if polarity is not None and pin == cell.inputs[0]:
                    output = instance.pins.get(cell.outputs[0])
                    if output and output[0] not in seen:
                        seen.add(output[0])
                        frontier.append((output[0], parity ^ polarity, buffers + 1))
                    continue
                role = liberty_cells.scan_flop(cell)
                if role and pin == role[0]:
                    targets.append(("flop", index, parity, buffers))
        return targets

    def scan_flops(self):
        return [index for index, instance in enumerate(self.module.instances)
                if instance.master in self.cells and liberty_cells.scan_flop(self.cells[instance.master])]

    def trace(self, chain, inner=None):
        """Length, inversions and stages of one chain from scan_in to scan_out."""
        start = f"scan_in[{chain}]"
        net = start
        length = 0
        inversions = 0
        stages = []
        visited = set()
        while True:
            targets = self.reach(net)
            if not targets:
                raise Broken(f"chain {chain} stops after stage {length} on net {net}, which reaches no scan input", stages)
            if len(targets) > 1:
                names = ", ".join(str(target[1]) for target in targets[:4])
                raise Broken(f"chain {chain} forks after stage {length} on net {net} ({names})", stages)
            kind, target, parity, buffers = targets[0]
            inversions += parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise Broken(f"chain {chain} ends at {target}", stages)
                return length, inversions, stages
            if kind == "flop":
                if target in visited:
                    raise Broken(f"chain {chain} loops back to {self.module.instances[target].name}", stages)
                visited.add(target)
                instance = self.module.instances[target]
                _, output, flop_inversion = liberty_cells.scan_flop(self.cells[instance.master])
                length += 1
                inversions += flop_inversion
                stages.append(instance.name)
                net = instance.pins[output][0]
            else:
                index, inner_chain = target
                instance = self.module.instances[index]
                expected = chain_partition(self.module.name, chain)
                if expected and expected != (instance.name, inner_chain):
                    raise Broken(f"chain {chain} enters {instance.name}.scan_in[{inner_chain}], "
                                 f"not {expected[0]}.scan_in[{expected[1]}]", stages)
                result = inner.get((instance.master, inner_chain)) if inner else None
                if result is None or isinstance(result, str):
                    raise Broken(f"chain {chain} enters {instance.name}.scan_in[{inner_chain}], "
                                 f"whose own chain {inner_chain} is broken", stages)
                inner_length, inner_inversions, _ = result
                length += inner_length
                inversions += inner_inversions
                stages.append(f"{instance.name}/chain{inner_chain}")
                net = self.net_of(instance, f"scan_out[{inner_chain}]")
                if net is None:
                    raise Broken(f"{instance.name}.scan_out[{inner_chain}] is not connected", stages)


# --------------------------------------------------------------------------
# Negative inputs
# --------------------------------------------------------------------------

def inject(text, design, stages, kind):
    """A copy of the netlist with a chain cut, two stages swapped, or one
    scan enable tied low. Only the simulation sees the last one."""
    middle = len(stages) // 2
    first = design.module.instances[[instance.name for instance in design.module.instances].index(stages[middle])]
    if kind in ("cut", "enable"):
        pin = "SI" if kind == "cut" else "SE"
        start, end = first.span
        statement = text[start:end]
        patched = re.sub(rf"\.{pin}\((.*?)\)(?=[,\s)])", lambda match: f".{pin}(1'b0)", statement, count=1,
                         flags=re.S)
        if patched == statement:
            fail_to_run(f"{first.name} has no {pin} connection to change")
        return text[:start] + patched + text[end:], f"{pin} of {first.name} tied low"
    second = design.module.instances[[instance.name for instance in design.module.instances].index(stages[middle + 1])]
    nets = []
    for instance in (first, second):
        start, end = instance.span
        nets.append(re.search(r"\.SI\((.*?)\)(?=[,\s)])", text[start:end], re.S).group(1))
    edits = sorted([(first, nets[1]), (second, nets[0])], key=lambda item: -item[0].span[0])
    for instance, net in edits:
        start, end = instance.span
        statement = re.sub(r"\.SI\((.*?)\)(?=[,\s)])", lambda match: f".SI({net})", text[start:end], count=1,
                           flags=re.S)
        text = text[:start] + statement + text[end:]
    return text, f"SI of {first.name} and {second.name} swapped"


# --------------------------------------------------------------------------
# Chain numbering
# --------------------------------------------------------------------------

def chain_clock(top, chain):
    """Clock port of a chain, by the chain numbering of the interface."""
    if top == "rrs_top":
        if chain < 32 and chain % 4 == 3:
            return f"ch{chain // 4}_clk"
        return "core_clk"
    return "chan_clk" if chain == 3 else "core_clk"


def chain_partition(top, chain):
    """Partition instance and its chain that a top chain must pass."""
    if top == "rrs_top" and chain < 32:
        return (f"u_chan{chain // 4}", chain % 4)
    return None


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def chain_input(chain):
    generator = random.Random(1000 + chain)
    return PATTERN + "".join(generator.choice("01") for _ in range(RANDOM_BITS))


def write_bench(module, width, passes, work):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in inputs:
        bounds = module.ranges.get(port)
        declared = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  reg {declared}{port};")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    depth = max(cycles for _, cycles in passes)
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{depth - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer record;")
    connections = [f".{port}({port})" for port in inputs] + [".scan_out(scan_out)"]
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    lines.append("    #1;")
    for port in inputs:
        held_high = port.endswith("rst_n") or port in ("scan_en", "test_mode")
        lines.append(f"    {port} = {1 if held_high else 0};")
    lines.append("    #10;")
    for number, (clock_ports, cycles) in enumerate(passes):
        lines.append(f"    $readmemb(\"{work}/pass{number}.stimulus\", stimulus, 0, {cycles - 1});")
        lines.append(f"    record = $fopen(\"{work}/pass{number}.response\");")
        lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
        lines.append("      scan_in = stimulus[cycle];")
        lines.append("      #4;")
        lines.append("      $fdisplay(record, \"%b\", scan_out);")
        lines.append("      " + " ".join(f"{port} = 1;" for port in clock_ports))
        lines.append("      #5;")
        lines.append("      " + " ".join(f"{port} = 0;" for port in clock_ports))
        lines.append("      #1;")
        lines.append("    end")
        lines.append("    $fclose(record);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def simulate(netlists, models, bench, work):
    binary = os.path.join(work, "scan_shift.vvp")
    sources = [models] + SRAM_MODELS + netlists + [bench]
    compile_log = os.path.join(work, "iverilog.log")
    with open(compile_log, "w") as stream:
        result = subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb"] + sources,
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail_to_run(f"iverilog failed (see {compile_log})")
    run_log = os.path.join(work, "vvp.log")
    with open(run_log, "w") as stream:
        result = subprocess.run(["vvp", "-n", binary], stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        fail_to_run(f"vvp failed (see {run_log})")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a flow netlist")
    parser.add_argument("--top", required=True, help="module under test (rrs_chan or rrs_top)")
    parser.add_argument("--odb", help="database of the level, written out as a netlist")
    parser.add_argument("--netlist", help="netlist of the level, instead of --odb")
    parser.add_argument("--part-odb", help="database of the partition, for the top")
    parser.add_argument("--part-netlist", help="netlist of the partition, for the top")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--inject", help="cut:CHAIN, swap:CHAIN or enable:CHAIN, checked on a copy of the netlist")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail_to_run(f"{tool} is not installed")
    for model in SRAM_MODELS:
        if not os.path.exists(model):
            fail_to_run(f"SRAM model {model} is missing")

    # Netlists
    sources = []
    for label, odb, path in (("level", arguments.odb, arguments.netlist),
                             ("partition", arguments.part_odb, arguments.part_netlist)):
        if odb:
            if not os.path.exists(odb):
                fail_to_run(f"database {odb} does not exist")
            path = os.path.join(work, f"{label}.v")
            netlist_from_db(odb, path, os.path.join(work, f"{label}_write.log"))
        if path and not os.path.exists(path):
            fail_to_run(f"netlist {path} does not exist")
        if path:
            sources.append(path)
    if not sources:
        fail_to_run("give --odb or --netlist")

    modules = {}
    texts = {}
    for path in sources:
        found, text = netlist.read_netlist(path)
        modules.update(found)
        texts[path] = text
    if arguments.top not in modules:
        fail_to_run(f"module {arguments.top} is not in the netlists")
    children = [name for name in modules if name != arguments.top]
    masters = {instance.master for module in modules.values() for instance in module.instances}
    masters -= set(modules)
    cells = liberty_cells.read_platform_cells({name for name in masters if "_ASAP7_" in name})
    unknown = sorted(name for name in masters if name not in cells and not name.startswith("fakeram_"))
    if unknown:
        fail_to_run(f"no netlist or Liberty function for {', '.join(unknown[:5])} "
                    f"(the top needs --part-odb or --part-netlist)")

    # Negative input
    if arguments.inject:
        kind, _, chain_text = arguments.inject.partition(":")
        if kind not in ("cut", "swap", "enable") or not chain_text.isdigit():
            fail_to_run("--inject takes cut:CHAIN, swap:CHAIN or enable:CHAIN")
        level_path = sources[0]
        design = Design(modules[arguments.top], modules, cells)
        inner = trace_children(modules, children, cells)
        try:
            _, _, stages = design.trace(int(chain_text), inner)
        except Broken as error:
            fail_to_run(f"the chain to be changed is already broken: {error}")
        patched, description = inject(texts[level_path], design, stages, kind)
        level_path = os.path.join(work, "injected.v")
        with open(level_path, "w") as stream:
            stream.write(patched)
        print(f"Injected into a copy of the netlist: {description}")
        sources[0] = level_path
        found, _ = netlist.read_netlist(level_path)
        modules.update(found)

    # Chains from the netlist
    design = Design(modules[arguments.top], modules, cells)
    inner = trace_children(modules, children, cells)
    width = len(modules[arguments.top].port_bits("scan_in"))
    results = {}
    chained = set()
    for chain in range(width):
        try:
            results[chain] = design.trace(chain, inner)
            chained.update(results[chain][2])
        except Broken as error:
            results[chain] = str(error)
            chained.update(error.stages)
    all_flops = {design.module.instances[index].name for index in design.scan_flops()}
    unchained = sorted(all_flops - chained)
    for child in children:
        for (master, chain), result in inner.items():
            if master == child and isinstance(result, str):
                print(f"{child} chain {chain}: {result}")
        unchained_inner = inner.get((child, "unchained"), [])
        if unchained_inner:
            print(f"{child}: {len(unchained_inner)} scan flops on no chain, e.g. {unchained_inner[0]}")

    # One pass a clock, with every other clock held low, so that a stage on
    # another clock stops its chain
    groups = {}
    for chain in range(width):
        clock = chain_clock(arguments.top, chain)
        groups.setdefault(clock, {"clocks": {clock}, "chains": []})
        groups[clock]["chains"].append(chain)

    passes = []
    plan = []
    for number, group in enumerate(sorted(groups)):
        chains = groups[group]["chains"]
        lengths = [results[chain][0] for chain in chains if not isinstance(results[chain], str)]
        cycles = max(lengths + [0]) + len(chain_input(0))
        cycles = max(cycles, 64)
        stimulus = []
        for cycle in range(cycles):
            vector = ["0"] * width
            for chain in chains:
                sequence = chain_input(chain)
                if cycle < len(sequence):
                    vector[width - 1 - chain] = sequence[cycle]
            stimulus.append("".join(vector))
        with open(os.path.join(work, f"pass{number}.stimulus"), "w") as stream:
            stream.write("\n".join(stimulus) + "\n")
        passes.append((sorted(groups[group]["clocks"]), cycles))
        plan.append((number, chains, cycles))

    models = os.path.join(work, "cell_models.v")
    liberty_cells.write_models(cells, models)
    bench = write_bench(modules[arguments.top], width, passes, work)
    simulate(sources, models, bench, work)

    # Far ends against the shifted pattern
    failing = 0
    rows = {}
    for number, chains, cycles in plan:
        with open(os.path.join(work, f"pass{number}.response")) as stream:
            responses = [line.strip() for line in stream]
        if len(responses) != cycles:
            fail_to_run(f"pass {number} recorded {len(responses)} of {cycles} cycles")
        for chain in chains:
            clock = chain_clock(arguments.top, chain)
            result = results[chain]
            sequence = chain_input(chain)
            if isinstance(result, str):
                failing += 1
                column = "".join(response[width - 1 - chain] for response in responses)
                seen = [column.find(sequence), column.find(invert(sequence))]
                seen = [offset for offset in seen if offset >= 0]
                far_end = f"pattern seen after {min(seen)} cycles" if seen else "pattern never seen"
                rows[chain] = f"{chain:>5}  {clock:<9}  {'-':>6}  {'-':>10}  FAIL  {result}; at the far end {far_end}"
                continue
            length, inversions, _ = result
            expected = "".join(str(int(bit) ^ (inversions & 1)) for bit in sequence)
            seen = "".join(responses[length + offset][width - 1 - chain] for offset in range(len(sequence)))
            verdict = "PASS" if seen == expected else "FAIL"
            detail = "" if verdict == "PASS" else f"  expected {expected}, seen {seen}"
            if verdict == "FAIL":
                failing += 1
            rows[chain] = f"{chain:>5}  {clock:<9}  {length:>6}  {inversions:>10}  {verdict}{detail}"
    print(f"{'chain':>5}  {'clock':<9}  {'length':>6}  {'inversions':>10}  result")
    for chain in sorted(rows):
        print(rows[chain])

    extra = len(unchained) + sum(len(inner.get((child, "unchained"), [])) for child in children)
    if unchained:
        print(f"{arguments.top}: {len(unchained)} scan flops on no chain, e.g. {unchained[0]}")
    print(f"scan_chains_failing {failing} of {width}")
    if extra:
        print(f"scan_flops_unchained {extra}")
    sys.exit(1 if failing or extra else 0)


def invert(bits):
    return "".join("1" if bit == "0" else "0" if bit == "1" else bit for bit in bits)


def trace_children(modules, children, cells):
    """Chains of every lower-level module, keyed by (module, chain)."""
    inner = {}
    for child in children:
        module = modules[child]
        if "scan_in" not in module.ranges:
            continue
        design = Design(module, modules, cells)
        chained = set()
        for chain in range(len(module.port_bits("scan_in"))):
            try:
                result = design.trace(chain)
                inner[(child, chain)] = result
                chained.update(result[2])
            except Broken as error:
                inner[(child, chain)] = str(error)
                chained.update(error.stages)
        all_flops = {module.instances[index].name for index in design.scan_flops()}
        inner[(child, "unchained")] = sorted(all_flops - chained)
    return inner


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail_to_run(f"{type(error).__name__}: {error}")
