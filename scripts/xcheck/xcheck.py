#!/usr/bin/env python3
# ==========================================================================
# xcheck.py -- four-state simulation of rrs_top from its RTL
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "../.."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts/scan"))

import liberty_cells

BENCH = os.path.join(HERE, "rrs_top_xcheck.sv")
SRAM_MODELS = [os.path.join(HERE, f"fakeram_{size}.v") for size in ("256x64", "256x128")]
KIT_CELLS = {"ICGx1_ASAP7_75t_L"}


def fail_to_run(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def drop_reset(source, register, work):
    """Copy of one RTL file in which the first reset value of a register is removed."""
    text = open(source).read()
    pattern = re.compile(rf"^[ \t]*{re.escape(register)}\s*<=\s*(?:'0|\d+'[bdh][0-9a-fA-F_]+)\s*;[ \t]*\n", re.M)
    match = pattern.search(text)
    if not match:
        fail_to_run(f"no reset value of {register} in {source}")
    copy = os.path.join(work, os.path.basename(source))
    with open(copy, "w") as stream:
        stream.write(text[:match.start()] + text[match.end():])
    line = text[:match.start()].count("\n") + 1
    print(f"Removed from a copy of {os.path.relpath(source, ROOT)}, line {line}: {match.group(0).strip()}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of rrs_top: no control output unknown after reset")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--drop-reset", metavar="MODULE:REGISTER",
                        help="check a copy of rtl/MODULE.sv without the reset value of REGISTER")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail_to_run(f"{tool} is not installed")

    files = [os.path.join(ROOT, path) for path in json.load(open(os.path.join(ROOT, "design.json")))["files"]]
    for path in files + SRAM_MODELS + [BENCH]:
        if not os.path.exists(path):
            fail_to_run(f"{path} is missing")

    if arguments.drop_reset:
        module, _, register = arguments.drop_reset.partition(":")
        source = os.path.join(ROOT, "rtl", f"{module}.sv")
        if source not in files or not register:
            fail_to_run(f"--drop-reset takes MODULE:REGISTER of a design file, not {arguments.drop_reset}")
        files[files.index(source)] = drop_reset(source, register, work)

    # The coarse clock gates instantiate the kit cell, modelled from its Liberty
    cells = liberty_cells.read_platform_cells(KIT_CELLS)
    if set(cells) != KIT_CELLS:
        fail_to_run(f"no Liberty for {', '.join(sorted(KIT_CELLS - set(cells)))}")
    models = os.path.join(work, "cell_models.v")
    liberty_cells.write_models(cells, models)

    # Compile and run
    binary = os.path.join(work, "xcheck.vvp")
    compile_log = os.path.join(work, "iverilog.log")
    with open(compile_log, "w") as stream:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "rrs_top_xcheck",
                                 models] + SRAM_MODELS + files + [BENCH],
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail_to_run(f"iverilog could not compile the RTL (see {compile_log})")
    run_log = os.path.join(work, "vvp.log")
    with open(run_log, "w") as stream:
        result = subprocess.run(["vvp", "-n", binary], stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        fail_to_run(f"vvp failed (see {run_log})")

    # Verdict
    lines = open(run_log).read().splitlines()
    for line in lines:
        if line.startswith("XCHECK unknown ") and " at " in line:
            print(line[len("XCHECK "):])
    traffic = [line for line in lines if line.startswith("XCHECK cycles")]
    summary = [line for line in lines if re.match(r"XCHECK unknown \d+ of \d+", line)]
    if not traffic or not summary:
        fail_to_run(f"the simulation did not finish (see {run_log})")
    counts = dict(zip(*[iter(traffic[0].split()[1:])] * 2))
    counts = {key: int(value) for key, value in counts.items()}
    unknown, signals = re.findall(r"\d+", summary[0])
    print(f"Traffic: {counts['descriptors']} descriptors, {counts['commands']} commands, "
          f"{counts['completions']} completions, in core cycles {counts['ready']} to {counts['cycles']} "
          f"after the core reset")

    failed = int(unknown) > 0
    if not (counts["descriptors"] == counts["commands"] == counts["completions"] > 0):
        print("Traffic did not complete, so the outputs were not seen through a full exchange")
        failed = True
    print(f"xcheck_outputs_unknown {unknown} of {signals}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
