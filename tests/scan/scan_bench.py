#!/usr/bin/env python3
"""Writes the scan shift testbench of one level from its traced chains."""
import argparse
import json
import pathlib

CLOCKS = ("clk", "reg_clk")
HIGH = ("scan_en", "test_mode", "rst_n", "reg_rst_n")
# Bits shifted in beyond the longest chain, so that every chain also unloads a known pattern
EXTRA_CYCLES = 64


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chains traced from the stitched netlist")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    design = json.loads(pathlib.Path(arguments.chains).read_text())
    chains = sorted(design["chains"].items(), key=lambda item: int(item[0]))
    longest = max(content["length"] for _, content in chains)
    width = design["width"]

    lines = [
        "// Scan shift of " + design["top"] + ", generated from the chains of its stitched netlist",
        "`timescale 1ns/1ps",
        "",
        "module qm_scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {longest + EXTRA_CYCLES};",
        f"  localparam int FLOPS = {sum(content['length'] for _, content in chains)};",
        "",
        "  // Length of each chain, and whether scan_out is inverted from scan_in",
        "  int chain_length [CHAINS] = '{" + ", ".join(str(content["length"]) for _, content in chains) + "};",
        "  bit chain_invert [CHAINS] = '{" + ", ".join(str(content["parity"]) for _, content in chains) + "};",
        "",
        "  // Shift clock, 100 MHz",
        "  logic clk = 1'b0;",
        "  always #5 clk = ~clk;",
        "",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
    ]

    connections = []
    for name, (direction, msb, lsb) in design["ports"].items():
        if name in CLOCKS:
            connections.append(f".{name}(clk)")
        elif name in HIGH:
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {design['top']} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += [
        "  );",
        "",
        "  // Pattern, a different random stream per chain",
        "  bit stream [CHAINS][CYCLES];",
        "  int errors = 0;",
        "  int seed = 1;",
        "",
        "  function automatic void fail(string message);",
        "    errors++;",
        "    if (errors <= 20) begin",
        "      $error(\"%s\", message);",
        "    end",
        "  endfunction",
        "",
        "  // Flops start unknown, so scan_out stays unknown for exactly the chain's length",
        "  function automatic void check_out(int chain, int cycle, logic value);",
        "    logic expected;",
        "    expected = cycle < chain_length[chain] ? 1'bx : stream[chain][cycle - chain_length[chain]] ^ chain_invert[chain];",
        "    if (value !== expected) begin",
        "      fail($sformatf(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, value, expected));",
        "    end",
        "  endfunction",
        "",
        "  // Position counts from scan_in, and invert gives the inversions up to the flop's output",
        "  function automatic void check_flop(int chain, int position, bit invert, logic value);",
        "    logic expected;",
        "    expected = stream[chain][CYCLES - 1 - position] ^ invert;",
        "    if (value !== expected) begin",
        "      fail($sformatf(\"chain %0d flop %0d holds %b, expected %b\", chain, position, value, expected));",
        "    end",
        "  endfunction",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"seed=%d\", seed));",
        "    void'($urandom(seed));",
        "    foreach (stream[chain, cycle]) begin",
        "      stream[chain][cycle] = 1'($urandom);",
        "    end",
        "    scan_in = 'x;",
        "",
        "    // Shift, checking every scan_out before the next bit goes in",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        check_out(chain, cycle, scan_out[chain]);",
        "        scan_in[chain] = stream[chain][cycle];",
        "      end",
        "    end",
        "    @(negedge clk);",
        "",
        "    // Contents of every flop, in chain order",
    ]
    for chain, content in chains:
        for position, (path, invert) in enumerate(content["flops"]):
            reference = ".".join(["dut"] + [escaped(part) for part in path])
            lines.append(f"    check_flop({chain}, {position}, {invert}, {reference}.QN);")
    lines += [
        "",
        "    $display(\"scan shift %s: %0d chains, %0d flops, %0d cycles, %0d errors\",",
        f"             \"{design['top']}\", CHAINS, FLOPS, CYCLES, errors);",
        "    if (errors != 0) begin",
        "      $fatal(1, \"scan shift: FAIL\");",
        "    end",
        "    $display(\"scan shift: PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(arguments.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
