#!/usr/bin/env python3
"""Writes the scan shift testbench of a placed, stitched netlist and its file list."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 4
PATTERN_BITS = 256
HALF_PERIOD_NS = 20
HELD_HIGH = {"rst_smp_n", "rst_ring_n", "scan_en", "scan_mode"}
CLOCKS = {"clk_smp", "clk_ring"}


class InputError(Exception):
    pass


def read_ports(netlist, module):
    """Ports of one module of a netlist as (name, direction, width)."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise InputError(str(error))
    body = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, flags=re.MULTILINE | re.DOTALL)
    if not body:
        raise InputError(f"{netlist} has no module {module}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), flags=re.MULTILINE):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((name.strip(), direction, width))
    if not ports:
        raise InputError(f"module {module} of {netlist} has no ports")
    return ports


def chain_lengths(path):
    """Flops of each chain, and how many of them are spare flops."""
    lengths = [0] * CHAINS
    spares = 0
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#"):
            lengths[int(words[0])] += 1
            spares += re.match(r"spare_g\d{3}_", words[-1]) is not None
    if not all(lengths):
        raise InputError(f"{path} lists chains of {lengths} flops")
    return lengths, spares


def count_instances(netlist, module):
    return len(re.findall(rf"^\s*{module}\s+\S+\s*\(", Path(netlist).read_text(), flags=re.MULTILINE))


def bench(level, ports, lengths):
    names = {name for name, _, _ in ports}
    missing = (CLOCKS | HELD_HIGH | {"scan_in", "scan_out"}) - names
    if missing:
        raise InputError(f"{level} has no port {', '.join(sorted(missing))}")
    connections = []
    for name, direction, width in ports:
        if name in CLOCKS:
            value = "clk"
        elif name in HELD_HIGH:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    cycles = max(lengths) + PATTERN_BITS
    length_list = ", ".join(str(length) for length in lengths)
    return f"""`timescale 1ns/1ps
// Scan shift of {level} through every chain, both clocks at 25 MHz.
module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam int PATTERN = {PATTERN_BITS};
  localparam int CYCLES = {cycles};

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  {level} u_dut (
{(","+chr(10)).join(connections)}
  );

  always #{HALF_PERIOD_NS} clk = ~clk;

  // PATTERN
  // One 16-bit LFSR a chain, each from its own seed.
  initial begin : shift
    logic [15:0] lfsr [CHAINS];
    int          failures;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {{1'b0, lfsr[chain][15:1]}} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
      end
    end

    // SHIFT
    // A bit driven before edge t leaves the last flop of a chain of L after
    // edge t + L - 1, and is sampled at the falling edge that follows.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
      seen[cycle] = scan_out;
    end

    // JUDGEMENT
    // The flops start unknown, so scan_out must stay unknown for L - 1 samples
    // and then repeat the pattern exactly.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int matched;
      first_known = -1;
      matched = 0;
      for (int cycle = 0; cycle < CYCLES && first_known < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) first_known = cycle;
      end
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (seen[bit_index + LENGTH[chain] - 1][chain] === pattern[bit_index][chain]) matched++;
      end
      $display("chain %0d: %0d flops expected, first known bit after %0d shifts, %0d of %0d pattern bits out in order",
               chain, LENGTH[chain], first_known + 1, matched, PATTERN);
      if (first_known + 1 != LENGTH[chain] || matched != PATTERN) begin
        $error("chain %0d does not shift through %0d flops", chain, LENGTH[chain]);
        failures++;
      end
    end
    if (failures) $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    else $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("pbl_stream", "pbl_top"))
    parser.add_argument("--netlist", required=True, help="placed, stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chain list of the level's stitching")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hardened block: its module, its netlist and its chain list")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro model, read as a library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lengths, spares = chain_lengths(args.chains)
        sources = [args.netlist]
        for module, netlist, chains in args.block:
            copies = count_instances(args.netlist, module)
            if not copies:
                raise InputError(f"{args.netlist} has no instance of {module}")
            inner, inner_spares = chain_lengths(chains)
            lengths = [own + copies * count for own, count in zip(lengths, inner)]
            spares += copies * inner_spares
            sources.append(netlist)
        for path in sources + args.cells:
            if not Path(path).is_file():
                raise InputError(f"{path} is missing")
        ports = read_ports(args.netlist, args.level)
        text = bench(args.level, ports, lengths)
    except (InputError, ValueError) as error:
        sys.exit(f"scan_sim: cannot write the testbench: {error}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(text)
    files = [str(Path(path).resolve()) for path in sources]
    files += [f"-v {Path(path).resolve()}" for path in args.cells]
    files.append(str((out / "scan_shift_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_sim: {args.level} chains of {', '.join(map(str, lengths))} flops, {spares} of them spare flops, "
          f"{max(lengths) + PATTERN_BITS} shifts")


if __name__ == "__main__":
    main()
