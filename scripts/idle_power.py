#!/usr/bin/env python3
# =============================================================================
# idle_power.py : activity windows and the idle-to-load power ratio
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
WINDOW_FIGURES = ("verify_start_ns", "verify_end_ns", "idle_start_ns", "idle_end_ns")

FLOP_MODULES = """
// Flops with non-blocking updates, in place of the kit's flop primitives
module ihp_dff_r_nba (q, v, clk, d, r, xcr);
    output reg q;
    input      v, clk, d, r, xcr;

    always @(posedge clk or posedge r)
        if (r === 1'b1) q <= 1'b0;
        else if (r === 1'b0) q <= d;
        else q <= 1'bx;
endmodule

module ihp_dff_sr_1_nba (q, v, clk, d, s, r, xcr);
    output reg q;
    input      v, clk, d, s, r, xcr;

    always @(posedge clk or posedge s or posedge r)
        if (s === 1'b1) q <= 1'b1;
        else if (r === 1'b1) q <= 1'b0;
        else if (s === 1'b0 && r === 1'b0) q <= d;
        else q <= 1'bx;
endmodule
"""


# -----------------------------------------------------------------------------
# Simulation models
# -----------------------------------------------------------------------------
def write_models(kit, out_dir):
    """Write the kit's cell and pad models in a form Verilator runs."""
    os.makedirs(out_dir, exist_ok=True)

    # Verilator drives the delayed copies of $setuphold but not those of
    # $recrem, so every flop with a reset would sit in reset. Without the
    # timing checks the delayed names are plain aliases of the pins.
    with open(os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")) as source:
        cells = source.read()
    cells = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "", cells, flags=re.S)
    cells = cells.replace("delayed_", "")

    # A flop primitive updates at once, so in a zero-delay run a flop could
    # take the value that its driver has just clocked in. The flops update
    # non-blocking instead.
    cells, flops = re.subn(r"\b(ihp_dff_r|ihp_dff_sr_1) \(", r"\1_nba state (", cells)
    if flops == 0:
        sys.exit("no flop primitive found in the kit's cell models")
    with open(os.path.join(out_dir, "cells.v"), "w") as target:
        target.write(cells + FLOP_MODULES)

    # The pad pin is inout in the kit, which Verilator rejects on an input port
    def pad_direction(match):
        body = match.group(0)
        if match.group(1) == "sg13g2_IOPadIn":
            return body.replace("inout pad;", "input pad;")
        if re.match(r"sg13g2_IOPad(Tri)?Out", match.group(1)):
            return body.replace("inout pad;", "output pad;")
        return body

    with open(os.path.join(kit, "sg13g2_io/verilog/sg13g2_io.v")) as source:
        pads = source.read()
    pads = re.sub(r"module\s+(\w+).*?endmodule", pad_direction, pads, flags=re.S)
    with open(os.path.join(out_dir, "pads.v"), "w") as target:
        target.write(pads)


# -----------------------------------------------------------------------------
# Bench logs
# -----------------------------------------------------------------------------
def read_figures(log_file):
    figures = {}
    passed = False
    with open(log_file, errors="replace") as log:
        for line in log:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            if line.startswith("BENCH PASS"):
                passed = True
            if line.startswith("BENCH FAIL"):
                passed = False
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if not passed:
        sys.exit(f"{log_file}: the workload run did not pass")
    if missing:
        sys.exit(f"{log_file}: no FIGURE line for {', '.join(missing)}")
    return figures


def windows_from(figures):
    idle_length = figures["idle_end_ns"] - figures["idle_start_ns"]
    return {
        "load": (figures["verify_start_ns"], figures["verify_end_ns"]),
        "idle": (figures["idle_start_ns"], figures["idle_end_ns"]),
        # Same length as the idle window, ending where it starts, so it holds
        # the tail of the one-channel stream: the bad input of the fault target
        "traffic": (figures["idle_start_ns"] - idle_length, figures["idle_start_ns"]),
    }


# -----------------------------------------------------------------------------
# Gate-level run
# -----------------------------------------------------------------------------
def run_gates(simulator, out_dir, windows, period_ns, seed):
    log_file = os.path.join(out_dir, "gates.log")
    # Registers start at zero. Random starts would also drive the scan pins
    # that a netlist before stitching leaves open.
    command = [simulator, "+test=workload", f"+verilator+seed+{seed}"]
    for name, (start, end) in windows.items():
        command.append(f"+dump={os.path.join(out_dir, name)}.vcd,{start},{end}")
    command.append(f"+period_ns={period_ns}")

    print("gate-level run:", " ".join(command), flush=True)
    began = time.time()
    with open(log_file, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"gate-level run took {time.time() - began:.0f} s, log {log_file}", flush=True)
    if status != 0:
        sys.exit(f"gate-level run ended with status {status}, see {log_file}")
    return read_figures(log_file)


def activity(args):
    os.makedirs(args.out, exist_ok=True)
    rtl_windows = windows_from(read_figures(args.rtl_log))
    gate_windows = windows_from(run_gates(args.simulator, args.out, rtl_windows, args.period_ns, args.seed))

    # A netlist from older RTL can move the windows. The run is repeated once
    # on its own figures, which a second run of the same netlist reproduces.
    if gate_windows != rtl_windows:
        print(f"windows differ from the RTL run: {rtl_windows} against {gate_windows}, running again")
        rerun_windows = windows_from(run_gates(args.simulator, args.out, gate_windows, args.period_ns, args.seed))
        if rerun_windows != gate_windows:
            sys.exit(f"gate-level windows moved between two runs: {gate_windows} against {rerun_windows}")
        gate_windows = rerun_windows

    with open(os.path.join(args.out, "windows.txt"), "w") as record:
        for name, (start, end) in gate_windows.items():
            line = f"{name:8s} {start:>10d} {end:>10d} ns  ({end - start} ns)"
            record.write(line + "\n")
            print(line)


# -----------------------------------------------------------------------------
# Power ratio
# -----------------------------------------------------------------------------
def read_power(report_file):
    values = {}
    with open(report_file, errors="replace") as report:
        for line in report:
            match = re.match(r"^IDLE_POWER (\w+)\s+(.*)$", line.rstrip())
            if match:
                values[match.group(1)] = match.group(2)
    if "cells_mw" not in values:
        sys.exit(f"{report_file}: no power figure")
    return values


def ratio(args):
    load = read_power(args.load)
    idle = read_power(args.idle)
    load_mw = float(load["cells_mw"])
    idle_mw = float(idle["cells_mw"])
    percent = 100.0 * idle_mw / load_mw

    print(f"parasitics          {load['parasitics']}")
    print(f"activity, load      {load['annotated']}")
    print(f"activity, idle      {idle['annotated']}")
    print(f"standard cells      {load_mw:8.3f} mW at full load")
    print(f"standard cells      {idle_mw:8.3f} mW idle")
    print(f"idle over load      {percent:8.2f} %  (limit {args.limit_pct} %)")
    if percent > args.limit_pct:
        sys.exit(f"MISS idle power is {percent:.2f}% of full load, over {args.limit_pct}%")
    print("idle power within the limit")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--kit", required=True)
    models.add_argument("--out", required=True)

    dumps = commands.add_parser("activity")
    dumps.add_argument("--rtl-log", required=True)
    dumps.add_argument("--simulator", required=True)
    dumps.add_argument("--out", required=True)
    dumps.add_argument("--period-ns", default="8.51")
    dumps.add_argument("--seed", default="1")

    limit = commands.add_parser("ratio")
    limit.add_argument("--load", required=True)
    limit.add_argument("--idle", required=True)
    limit.add_argument("--limit-pct", type=float, default=15.0)

    args = parser.parse_args()
    if args.command == "models":
        write_models(args.kit, args.out)
    elif args.command == "activity":
        activity(args)
    else:
        ratio(args)


if __name__ == "__main__":
    main()
