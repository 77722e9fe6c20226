#!/usr/bin/env python3
# =============================================================================
# bist_cycles.py : core cycles of memory BIST from start to done
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

# The controller alone on a fault-free memory model, so the count is that of
# a good part.
TESTBENCH = """\
`timescale 1ns/1ps

module bist_cycles_tb;

    reg         clk   = 1'b0;
    reg         rst_n = 1'b0;
    reg         start = 1'b0;
    wire        running;
    wire        done;
    wire        pass;
    wire        fail;
    wire        bist_en;
    wire        sram_clk_en;
    wire        req_lo;
    wire        req_all;
    wire        we;
    wire [8:0]  addr;
    wire        wbit;
    wire        rd_lo;
    wire        rd_all;
    wire [8:0]  rd_addr;
    reg         memory [0:511];
    reg  [2:0]  read_q = 3'b000;
    wire        data   = read_q[2];

    aytos_mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .running     (running),
        .done        (done),
        .pass        (pass),
        .fail        (fail),
        .bist_en     (bist_en),
        .sram_clk_en (sram_clk_en),
        .req_lo      (req_lo),
        .req_all     (req_all),
        .we          (we),
        .addr        (addr),
        .wbit        (wbit),
        .rd_lo       (rd_lo),
        .rd_all      (rd_all),
        .rd_addr     (rd_addr),
        .key0_rdata  ({64{data}}),
        .key1_rdata  ({64{data}}),
        .hkey0_rdata ({64{data}}),
        .hkey1_rdata ({64{data}}),
        .setup_rdata ({16{data}}),
        .fresh_rdata ({32{data}}),
        .fbuf0_rdata ({32{data}}),
        .fbuf1_rdata ({32{data}})
    );

    always #4.255 clk = ~clk;

    // One bit a word stands for every macro; read data reaches the compare
    // three cycles after the request, as through the wrappers
    always @(posedge clk) begin
        if (we) memory[addr] <= wbit & (addr != `STUCK_ADDRESS);
        read_q <= {read_q[1:0], rd_all ? memory[rd_addr] : 1'bx};
    end

    integer cycles = 0;
    integer started = 0;

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #1 start = 1'b1;
        @(posedge clk);
        #1 start = 1'b0;
        started = 1;
        while (!done && cycles < 20000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("RESULT cycles %0d done %0d pass %0d fail %0d", cycles, done, pass, fail);
        $finish;
    end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Memory BIST length in core cycles")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    testbench = os.path.join(arguments.work, "bist_cycles_tb.v")
    with open(testbench, "w") as tb_file:
        tb_file.write(TESTBENCH)
    # A good memory, then one with word 300 stuck at 0, which must fail
    results = {}
    for name, stuck in (("good", 512), ("stuck", 300)):
        image = os.path.join(arguments.work, f"bist_cycles_{name}.vvp")
        compile_command = ["iverilog", "-g2012", f"-DSTUCK_ADDRESS={stuck}", "-o", image, "-s", "bist_cycles_tb",
                           testbench, "rtl/aytos_mbist.sv", "rtl/aytos_mbist_compare.sv"]
        result = subprocess.run(compile_command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("BIST CYCLES FAIL: no image")
            return 1
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
        match = re.search(r"RESULT cycles (\d+) done (\d) pass (\d) fail (\d)", result.stdout)
        if not match:
            print(result.stdout + result.stderr)
            print("BIST CYCLES FAIL: no result")
            return 1
        results[name] = [int(value) for value in match.groups()]
        cycles, done, passed, failed = results[name]
        print(f"{name} memory: done {cycles} core cycles after the edge that takes the start pulse "
              f"({cycles * 8.51 / 1000:.1f} us at 8.51 ns), pass {passed} fail {failed}")

    if results["good"][1:] != [1, 1, 0]:
        print("BIST CYCLES FAIL: BIST did not pass on a good memory")
        return 1
    if results["stuck"][1:] != [1, 0, 1]:
        print("BIST CYCLES FAIL: BIST passed a stuck word")
        return 1
    print("BIST CYCLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
