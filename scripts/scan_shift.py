#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan shift simulation of the chip netlist
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CLOCK_INDEX = {"core_clk": 0, "rx_clk": 1, "ring_clk": 2}

# Random bits compared after the first bit has crossed the whole chain
PATTERN_TAIL = 256


# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------
def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            line = line.strip()
            if not line:
                continue
            if line.startswith("chain "):
                _, number, domain, length = line.split()
                chains.append({"chain": int(number), "domain": domain,
                               "length": int(length), "flops": []})
            elif chains:
                chains[-1]["flops"].append(line)
            else:
                raise ValueError(f"{path}: flop name before the first chain line")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} "
                             f"flops against a length of {chain['length']}")
        if chain["domain"] not in CLOCK_INDEX:
            raise ValueError(f"{path}: chain {chain['chain']} on unknown clock {chain['domain']}")
    if sorted(chain["chain"] for chain in chains) != [0, 1, 2, 3]:
        raise ValueError(f"{path}: chains 0 to 3 expected")
    return chains


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int     PATTERN_TAIL = @PATTERN_TAIL@;
    localparam longint SEED         = @SEED@;

    reg         core_clk   = 1'b0;
    reg         rx_clk     = 1'b0;
    reg         ring_clk   = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         port_rst_n = 1'b1;
    reg         ring_rst_n = 1'b1;
    reg         test_mode  = 1'b1;
    reg         scan_en    = 1'b1;
    reg  [3:0]  scan_in    = 4'b0000;
    reg  [15:0] rx_data    = 16'h0000;
    reg         rx_valid   = 1'b0;
    reg         rx_last    = 1'b0;
    reg         tx_ready   = 1'b0;
    reg         ring_sdi   = 1'b0;
    reg         ring_upd   = 1'b0;
    wire [3:0]  scan_out;
    wire [15:0] tx_data;
    wire        tx_clk;
    wire        tx_valid;
    wire        tx_last;
    wire        rx_ready;
    wire        ring_sdo;

    aytos u_chip (
        .core_clk   (core_clk),
        .rx_clk     (rx_clk),
        .ring_clk   (ring_clk),
        .core_rst_n (core_rst_n),
        .port_rst_n (port_rst_n),
        .ring_rst_n (ring_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .rx_data    (rx_data),
        .rx_valid   (rx_valid),
        .rx_last    (rx_last),
        .rx_ready   (rx_ready),
        .tx_clk     (tx_clk),
        .tx_data    (tx_data),
        .tx_valid   (tx_valid),
        .tx_last    (tx_last),
        .tx_ready   (tx_ready),
        .ring_sdi   (ring_sdi),
        .ring_upd   (ring_upd),
        .ring_sdo   (ring_sdo)
    );

    // -------------------------------------------------------------------------
    // Shift clock
    // -------------------------------------------------------------------------
    task automatic pulse(input int clock_index);
        #10;
        case (clock_index)
            0: core_clk = 1'b1;
            1: rx_clk   = 1'b1;
            2: ring_clk = 1'b1;
        endcase
        #10;
        case (clock_index)
            0: core_clk = 1'b0;
            1: rx_clk   = 1'b0;
            2: ring_clk = 1'b0;
        endcase
    endtask

    // -------------------------------------------------------------------------
    // One chain
    // -------------------------------------------------------------------------
    task automatic run_chain(input int chain, input int clock_index, input int expected);
        int     limit;
        int     length;
        int     compared;
        int     errors;
        int     cycle;
        bit     flushed;
        bit     bits[$];
        longint state;

        limit    = 2 * expected + 64;
        length   = 0;
        compared = 0;
        errors   = 0;
        state    = 64'h9E37_79B9_7F4A_7C15 ^ SEED ^ longint'(chain);

        // flush
        scan_in[chain] = 1'b0;
        repeat (expected + 64) pulse(clock_index);
        flushed = scan_out[chain] === 1'b0;

        // A one leads the random pattern: the cycle it reaches scan_out gives
        // the length, and every later bit must follow one length behind.
        bits.push_back(1'b1);
        for (cycle = 1; compared <= PATTERN_TAIL; cycle++) begin
            scan_in[chain] = bits[cycle - 1];
            pulse(clock_index);
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            bits.push_back(state[0]);
            if (length == 0 && scan_out[chain] === 1'b1) begin
                length = cycle;
            end
            if (length > 0) begin
                compared++;
                if (scan_out[chain] !== bits[cycle - length]) begin
                    errors++;
                end
            end else if (cycle >= limit) begin
                break;
            end
        end

        $display("RESULT chain %0d flushed %0d length %0d compared %0d errors %0d",
                 chain, flushed, length, compared, errors);
    endtask

    initial begin
        #100;
@RUNS@
        $display("RESULT done");
        $finish;
    end

endmodule
"""


def write_testbench(path, chains, seed):
    runs = "\n".join(f"        run_chain({chain['chain']}, {CLOCK_INDEX[chain['domain']]}, {chain['length']});"
                     for chain in chains)
    text = TESTBENCH.replace("@RUNS@", runs)
    text = text.replace("@PATTERN_TAIL@", str(PATTERN_TAIL)).replace("@SEED@", str(seed))
    with open(path, "w") as tb_file:
        tb_file.write(text)


# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


# The flops of the kit's cell models never capture under the simulator,
# which mishandles the delayed pins of their timing checks. The copy drops
# the specify blocks and wires the cells to their pins directly.
def cell_models(path):
    with open(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")) as kit_file:
        text = kit_file.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    with open(path, "w") as model_file:
        model_file.write(text)


# The kit declares every pad terminal inout, which the simulator refuses on
# the bits of an input bus. The copy gives input pads an input and output
# pads an output terminal.
def pad_models(path):
    with open(os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")) as kit_file:
        text = kit_file.read()
    modules = []
    for module in re.findall(r"^module .*?^endmodule", text, re.M | re.S):
        ports = re.match(r"module \w+\s*\(([^)]*)\)", module).group(1).replace(" ", "").split(",")
        if "p2c" in ports and "c2p" not in ports:
            module = module.replace("inout pad;", "input pad;")
        elif "c2p" in ports and "p2c" not in ports and "c2p_en" not in ports:
            module = module.replace("inout pad;", "output pad;")
        modules.append(module)
    with open(path, "w") as model_file:
        model_file.write("\n\n".join(modules) + "\n")


def model_files(work, netlist):
    cells = os.path.join(work, "sg13g2_stdcell_sim.v")
    pads = os.path.join(work, "sg13g2_io_sim.v")
    cell_models(cells)
    pad_models(pads)
    files = [cells, pads, os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")]

    with open(netlist) as netlist_file:
        macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_file.read(), re.M)))
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    for macro in macros:
        files.append(os.path.join(sram, macro + ".v"))
    if any("_1P_" in macro for macro in macros):
        files.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in macro for macro in macros):
        files.append(os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    for path in files:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no model {path}")
    return files


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def check(arguments):
    chains = read_chains(arguments.chains)
    if not os.path.isfile(arguments.netlist):
        raise FileNotFoundError(f"no netlist {arguments.netlist}")

    work = arguments.work
    os.makedirs(work, exist_ok=True)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, chains, arguments.seed)

    # The SRAM models compile only with FUNCTIONAL defined. The C++ is built
    # without optimization: at -Os the compiler took six minutes on two
    # threads for 30,000 cells and saved about half a minute of simulation.
    build = ["verilator", "--binary", "--timing", "-DFUNCTIONAL",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-o", "scan_shift_tb", "--Mdir", os.path.join(work, "obj"),
             "-j", str(arguments.threads),
             "-MAKEFLAGS", f"OPT_FAST={arguments.optimize} OPT_SLOW=-O0 OPT_GLOBAL={arguments.optimize}",
             testbench, arguments.netlist] + model_files(work, arguments.netlist)
    start = time.monotonic()
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    build_time = time.monotonic() - start
    if result.returncode != 0:
        raise RuntimeError(f"verilator failed, see {os.path.join(work, 'build.log')}")

    # Flops start from random values
    start = time.monotonic()
    run = [os.path.join(work, "obj", "scan_shift_tb"), "+verilator+rand+reset+2",
           f"+verilator+seed+{arguments.seed}"]
    with open(os.path.join(work, "sim.log"), "w") as log:
        result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    run_time = time.monotonic() - start
    if result.returncode != 0 or "RESULT done" not in result.stdout:
        raise RuntimeError(f"simulation did not finish, see {os.path.join(work, 'sim.log')}")

    measured = {}
    for match in re.finditer(r"^RESULT chain (\d+) flushed (\d) length (\d+) compared (\d+) errors (\d+)",
                             result.stdout, re.M):
        measured[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    failed = 0
    for chain in chains:
        number = chain["chain"]
        if number not in measured:
            print(f"chain {number} {chain['domain']:8s} no result FAIL")
            failed += 1
            continue
        flushed, length, compared, errors = measured[number]
        good = flushed and length == chain["length"] and compared == PATTERN_TAIL + 1 and errors == 0
        failed += not good
        print(f"chain {number} {chain['domain']:8s} length {length:5d} (list {chain['length']:5d}) "
              f"flushed {'yes' if flushed else 'no '} compared {compared:4d} errors {errors:4d} "
              f"{'PASS' if good else 'FAIL'}")

    print(f"build {build_time:.0f} s, simulation {run_time:.0f} s")
    print("SCAN SHIFT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# -----------------------------------------------------------------------------
# Cut chain
# -----------------------------------------------------------------------------
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def cut(arguments):
    chains = {chain["chain"]: chain for chain in read_chains(arguments.chains)}
    flops = chains[arguments.chain]["flops"]
    flop = flops[len(flops) // 2]

    with open(arguments.netlist) as netlist_file:
        netlist = netlist_file.read()
    instance = re.compile(r"(\n\s*sg13g2_\w+\s+" + re.escape(verilog_name(flop)) + r"\s*\()(.*?)(\);)", re.S)
    match = instance.search(netlist)
    if not match:
        raise RuntimeError(f"flop {flop} not found in {arguments.netlist}")
    pins, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", match.group(2))
    if count != 1:
        raise RuntimeError(f"flop {flop} has no SCD connection")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out_file:
        out_file.write(netlist[:match.start(2)] + pins + netlist[match.end(2):])
    print(f"chain {arguments.chain} cut at flop {len(flops) // 2} of {len(flops)} ({flop}), SCD tied low")
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the chip netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check", help="shift a pattern through every chain")
    check_parser.add_argument("--netlist", default="build/aytos/route/aytos.v")
    check_parser.add_argument("--chains", default="build/aytos/place/scan_chains.txt")
    check_parser.add_argument("--work", default="build/aytos/scan_shift")
    check_parser.add_argument("--seed", type=int, default=1)
    check_parser.add_argument("--optimize", default="-O0")
    check_parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))

    cut_parser = commands.add_parser("cut", help="copy the netlist with one chain cut")
    cut_parser.add_argument("--netlist", default="build/aytos/route/aytos.v")
    cut_parser.add_argument("--chains", default="build/aytos/place/scan_chains.txt")
    cut_parser.add_argument("--chain", type=int, default=1)
    cut_parser.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else cut(arguments)
    except (OSError, ValueError, RuntimeError, KeyError) as problem:
        print(f"scan shift: {problem}")
        print("SCAN SHIFT FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
