# ==========================================================================
# idle_power.py -- idle against workload standard-cell power
# ==========================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

LIMIT_PCT = 15.0
CORE_PERIOD_NS = 1.25
SCOPE = "power_window/bench/dut"
PARTITION = "rrs_chan"
SRAMS = ["fakeram_256x64", "fakeram_256x128"]
HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log, cwd, env=None):
    with open(log, "w") as handle:
        done = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
    return done.returncode, open(log).read()


def fail(message, code=1):
    print(message)
    sys.stdout.flush()
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--chan-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--chan-spef")
    parser.add_argument("--out")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--power-log", help="judge the figures of an earlier power analysis")
    args = parser.parse_args()

    if args.power_log:
        judge(open(args.power_log).read(), args.limit)

    for path in (args.top_netlist, args.chan_netlist, args.top_spef, args.chan_spef):
        if not path or not os.path.isfile(path):
            fail(f"idle_power_pct missing input {path}", 2)
    if not args.out:
        fail("idle_power_pct names no output folder", 2)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Cell functions, from the typical Liberty
    libraries = [path for path in sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*"))
                 if "250407" not in path]
    code, text = run([sys.executable, f"{HERE}/liberty_models.py", "--liberty", *libraries,
                      "--netlist", args.top_netlist, args.chan_netlist,
                      "--skip", PARTITION, *SRAMS, "--out", f"{args.out}/cells.v"],
                     f"{args.out}/models.log", args.root)
    if code:
        fail(f"idle_power_pct cell models failed, see {args.out}/models.log", 2)

    # Netlists of both levels inside the top's testbench, built again only
    # when a netlist or bench file is newer than the simulator. Loops of more
    # than 16 passes stay loops and the generated functions are split,
    # because the bench's main process, fully unrolled, takes the C++
    # compiler longer than the whole rest of the build. A limit of 4 makes
    # Verilator emit C++ that does not compile.
    # Verilator 5.046 stops with an internal error (V3Localize) when the
    # bench's own code is traced, so tracing stays on for the dut alone.
    # A scope whose instance line is not traced loses its variables, which
    # is why the dut's instance line is found and left on.
    bench_path = os.path.join(args.root, "tb/rrs_top_tb.sv")
    dut_lines = [number for number, line in enumerate(open(bench_path), 1)
                 if re.match(r"\s*rrs_top\s+dut\s*\(", line)]
    if len(dut_lines) != 1:
        fail(f"idle_power_pct finds {len(dut_lines)} dut instances of rrs_top in {bench_path}", 2)
    tracing = f"{args.out}/bench_tracing.vlt"
    config = ("`verilator_config\n"
              f"tracing_off -file \"*rrs_top_tb.sv\" -lines 1-{dut_lines[0] - 1}\n"
              f"tracing_off -file \"*rrs_top_tb.sv\" -lines {dut_lines[0] + 1}-99999\n"
              "tracing_off -file \"*rrs_tb_pkg.sv\"\n")
    if not os.path.isfile(tracing) or open(tracing).read() != config:
        with open(tracing, "w") as handle:
            handle.write(config)

    bench = [f"{args.out}/cells.v", f"{HERE}/fakeram_models.sv", args.chan_netlist, args.top_netlist,
             "tb/rrs_tb_pkg.sv", "tb/rrs_top_tb.sv", f"{HERE}/power_window.sv", tracing]
    simulator = f"{args.out}/obj/sim"
    fresh = os.path.isfile(simulator) and all(
        os.path.getmtime(source) < os.path.getmtime(simulator)
        for source in (os.path.join(args.root, path) for path in bench[1:]))
    code, text = (0, "") if fresh else run(["verilator", "--binary", "--timing", "--trace-vcd", "--timescale", "1ns/1ps",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                      "--top-module", "power_window", "-j", str(args.jobs),
                      "--unroll-count", "16", "--output-split", "20000", "--output-split-cfuncs", "1000",
                      "--Mdir", f"{args.out}/obj", "-o", "sim", *bench],
                     f"{args.out}/build.log", args.root)
    if code:
        fail(f"idle_power_pct netlist simulation does not build, see {args.out}/build.log", 2)

    # Each run once to its verdict and window, then again with the window
    # dumped. The bench is deterministic for a given seed, so both runs
    # take the same path.
    runs = []
    for test in ("idle", "workload"):
        plusargs = [f"+test={test}", f"+period_ns={CORE_PERIOD_NS}"]
        log = f"{args.out}/{test}.log"
        code, text = run([f"{args.out}/obj/sim", *plusargs], log, args.root)
        # Verilator's own report follows the bench's last line
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        if code or not lines or "BENCH PASS" not in lines[-1] or "BENCH FAIL" in text:
            fail(f"idle_power_pct the {test} run fails on the netlists, see {log}", 2)
        start = re.search(r"FIGURE window_start_ns (\S+)", text)
        end = re.search(r"FIGURE window_end_ns (\S+)", text)
        if not start or not end:
            fail(f"idle_power_pct the {test} run gives no window, see {log}", 2)
        vcd = f"{args.out}/{test}.vcd"
        code, text = run([f"{args.out}/obj/sim", *plusargs, f"+power_from_ns={start.group(1)}",
                          f"+power_to_ns={end.group(1)}", f"+power_vcd={vcd}"],
                         f"{args.out}/{test}_dump.log", args.root)
        if code or not os.path.isfile(vcd):
            fail(f"idle_power_pct no VCD of the {test} run, see {args.out}/{test}_dump.log", 2)
        print(f"note: {test} window {start.group(1)} to {end.group(1)} ns")
        runs += [test, vcd]

    # Power of both runs in one timing session
    env = dict(os.environ, ROOT=args.root, TOP_NETLIST=args.top_netlist, CHAN_NETLIST=args.chan_netlist,
               TOP_SPEF=args.top_spef, CHAN_SPEF=args.chan_spef, POWER_OUT=args.out,
               POWER_SCOPE=SCOPE, POWER_RUNS=" ".join(runs))
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit",
                      f"{HERE}/power.tcl"], f"{args.out}/power.log", args.root, env)
    if code:
        fail(f"idle_power_pct power analysis failed, see {args.out}/power.log", 2)
    judge(text, args.limit)


def judge(text, limit):
    power = dict(re.findall(r"standard_cell_power_mw_(\w+) (\S+)", text))
    if set(power) != {"idle", "workload"}:
        fail("idle_power_pct the power analysis gives no figure for both runs", 2)
    idle = float(power["idle"])
    workload = float(power["workload"])
    if workload <= 0.0:
        fail("idle_power_pct workload power is zero", 2)
    print(f"note: standard-cell power idle {idle:.3f} mW, workload {workload:.3f} mW at SS")
    share = 100.0 * idle / workload
    print(f"idle_power_pct {share:.1f} limit {limit:g}")
    sys.stdout.flush()
    sys.exit(0 if share <= limit else 1)


if __name__ == "__main__":
    main()
