# ==========================================================================
# check_floorplan.py -- placed partition against floorplan and scan targets
# ==========================================================================

import argparse
import os
import re
import sys

import odb

# ==========================================================================
# Targets
# ==========================================================================

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03
ASPECT_RANGE = (1.8, 2.2)
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

SOUTH_PINS = ["core_clk", "core_rst_n", "part_id*", "dsc_*", "xreq_*", "xrsp_*",
              "scan_*", "test_mode"]
NORTH_PINS = ["cmd_*", "cpl_*", "chan_clk", "chan_rst_n"]
CENTRED_PINS = {"core_clk": "south", "chan_clk": "north"}

# Orientation of each column as drawn for the north row: the SRAM pins face
# the centre, so the west column is mirrored
COLUMN_ORIENT = {"west": "MY", "east": "R0"}

SCAN_CHAINS = 4
NON_SCAN_FLOPS = ["DFFASRHQN*"]


def matches(name, patterns):
    return any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


# ==========================================================================
# Checks
# ==========================================================================

def check_settings(settings, failures):
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    if float(settings.get("PARTITION_UTILIZATION", "0")) != UTILIZATION:
        failures.append(f"PARTITION_UTILIZATION is {settings.get('PARTITION_UTILIZATION')}, not {UTILIZATION}")


def check_outline(block, failures, notes):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += master.getWidth() * master.getHeight() / dbu**2
    utilization = used / core_area
    aspect = core.dy() / core.dx()
    notes.append(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, aspect {aspect:.2f}")
    notes.append(f"utilization {100 * utilization:.1f}% (cells, taps and SRAMs over the core)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}% is outside "
                        f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"aspect {aspect:.2f} is outside {ASPECT_RANGE}")


def check_macros(block, settings, failures, notes):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    site = 0.054 * dbu
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 4:
        failures.append(f"{len(macros)} SRAMs placed, 4 expected")
        return

    # Columns and stacking
    middle = (core.xMin() + core.xMax()) / 2
    for inst in sorted(macros, key=lambda i: i.getName()):
        box = inst.getBBox()
        column = "west" if box.xMin() < middle else "east"
        orient = inst.getOrient()
        name = inst.getName()
        notes.append(f"{name}: {inst.getMaster().getName()} {column} {orient} "
                     f"at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")
        if orient != COLUMN_ORIENT[column]:
            failures.append(f"{name} is {orient}, the {column} column wants {COLUMN_ORIENT[column]}")
        gap = box.xMin() - core.xMin() if column == "west" else core.xMax() - box.xMax()
        if gap < 0 or gap >= site:
            failures.append(f"{name} is {gap / dbu:.3f} um from the {column} core edge")
        bank = 0 if "[0]" in name else 1 if "[1]" in name else None
        if bank is not None and column != ("west" if bank == 0 else "east"):
            failures.append(f"{name} of bank {bank} stands in the {column} column")
        if box.yMax() > core.yMin() + core.dy() * 0.72:
            failures.append(f"{name} reaches above the southern two thirds")
    for column in ("west", "east"):
        stack = sorted((m for m in macros
                        if (m.getBBox().xMin() < middle) == (column == "west")),
                       key=lambda m: m.getBBox().yMin())
        if [m.getMaster().getName() for m in stack] != ["fakeram_256x64", "fakeram_256x128"]:
            failures.append(f"{column} column is not a 256x64 below a 256x128")
        elif stack[0].getBBox().yMin() != core.yMin():
            failures.append(f"{column} column does not start at the south core edge")

    # Keep-out around each SRAM
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().isFiller():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if (box.xMin() < keep.xMax() + halo_x and box.xMax() > keep.xMin() - halo_x and
                    box.yMin() < keep.yMax() + halo_y and box.yMax() > keep.yMin() - halo_y):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{inst.getName()} lies in the keep-out of {macro.getName()}")
    if intruders > 5:
        failures.append(f"{intruders} cells in SRAM keep-outs in all")


def check_pins(block, failures, notes):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    sides = {"south": 0, "north": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            failures.append(f"pin {name} is not placed")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            failures.append(f"pin {name} is on {layer}, above {TOP_LAYER}")
        if box.yMin() == die.yMin():
            side = "south"
        elif box.yMax() == die.yMax():
            side = "north"
        else:
            side = "west or east"
        want = "south" if matches(name, SOUTH_PINS) else "north" if matches(name, NORTH_PINS) else None
        if want is None:
            failures.append(f"pin {name} belongs to no interface side")
        elif side != want:
            failures.append(f"pin {name} is on the {side} edge, not the {want}")
        else:
            sides[side] += 1
        if name in CENTRED_PINS:
            offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / die.dx()
            notes.append(f"{name} on the {side} edge, {100 * offset:.0f}% of the width from the middle")
            if offset > 0.15:
                failures.append(f"{name} is {100 * offset:.0f}% of the width from the middle of its edge")
    notes.append(f"pins: {sides['south']} south, {sides['north']} north")


def check_layers(block, failures):
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and LAYER_ORDER.index(layer.getName()) > LAYER_ORDER.index(TOP_LAYER):
                    failures.append(f"supply {net.getName()} has a shape on {layer.getName()}")
                    return


def check_scan(block, failures, notes):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
    plain = [f for f in flops
             if not f.getMaster().getName().startswith("SDFH")
             and not matches(f.getMaster().getName(), NON_SCAN_FLOPS)
             and not f.getMaster().getName().startswith(("ICG", "fakeram"))]
    scan = [f for f in flops if f.getMaster().getName().startswith("SDFH")]
    notes.append(f"{len(scan)} scan flops, {len(plain)} other flops")
    if plain:
        failures.append(f"{len(plain)} flops without scan, {plain[0].getName()} first")

    # Scan enable reaches every scan flop through buffers only
    enable = block.findNet("scan_en")
    reached = set()
    frontier = [enable] if enable else []
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                out = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
                if out is not None:
                    frontier.append(out)
            elif iterm.getMTerm().getName() == "SE":
                reached.add(inst.getName())
    missing = [f for f in scan if f.getName() not in reached]
    if missing:
        failures.append(f"{len(missing)} scan flops not on scan_en, {missing[0].getName()} first")

    # Chains from scan_in to scan_out, through SI and QN
    si_of = {}
    for flop in scan:
        si_net = flop.findITerm("SI").getNet()
        qn_net = flop.findITerm("QN").getNet()
        if si_net is not None and si_net == qn_net:
            si_of[flop.getName()] = "self"
    looped = len(si_of)
    if looped == len(scan):
        failures.append(f"scan chains are not stitched ({looped} flops hold SI on their own QN)")
        return
    stitched = 0
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_out[{chain}]")
        net = port.getNet() if port else None
        length = 0
        seen = set()
        while net is not None:
            driver = [t for t in net.getITerms() if t.isOutputSignal()]
            if not driver:
                break
            inst = driver[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            if inst.getMaster().getName().startswith("SDFH"):
                length += 1
                net = inst.findITerm("SI").getNet()
            elif inst.getMaster().getName().startswith(("BUF", "INV")):
                net = [t for t in inst.getITerms() if t.isInputSignal()][0].getNet()
            else:
                break
        bterm_in = block.findBTerm(f"scan_in[{chain}]")
        reaches_input = net is not None and bterm_in is not None and net == bterm_in.getNet()
        notes.append(f"chain {chain}: {length} flops, {'from scan_in' if reaches_input else 'broken'}")
        if not reaches_input or length == 0:
            failures.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        stitched += length
    if stitched != len(scan):
        failures.append(f"chains hold {stitched} of {len(scan)} scan flops")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    settings = read_settings(args.config)

    failures = []
    notes = []
    check_settings(settings, failures)
    check_outline(block, failures, notes)
    check_macros(block, settings, failures, notes)
    check_pins(block, failures, notes)
    check_layers(block, failures)
    check_scan(block, failures, notes)

    lines = [f"note: {n}" for n in notes] + [f"FAIL: {f}" for f in failures]
    lines.append(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
