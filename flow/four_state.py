#!/usr/bin/env python3
"""Writes the four-state reset testbench of pbl_top, its stimulus and its file list."""

import argparse
import sys
from pathlib import Path

# PULSE PAIR
# Stream 0 of the X-pair case holds a pair above T_HIGH on channel 57 in these
# lines. A later copy of its first pulse at half amplitude lies between the
# thresholds, so whether it is blanked depends on the tracker's map bit.
PAIR_LINES = (7100, 9500)
SINGLE_LINES = (7100, 8100)
SINGLE_AT = 4200
LEAD_IN = 200
X_SPACING = 1380
TOLERANCE = 57
PULSE_POWER = 4000
QUIET_POWER = 200

# TIMING
# Inputs change 2 ns after an edge, outputs are judged at the falling edge. Both
# domains are cleared asynchronously through their synchronizers, so outputs are
# judged from the second edge of their clock in reset on, through the fill that
# ends at edge R + 5647 and 300 edges of delayed samples after the last pulse.
SMP_HALF_NS = (4.347, 4.348)
RING_HALF_NS = 20
RESET_AT_NS = 1
RING_RELEASE_NS = 201
SMP_RELEASE_NS = 223
LATENCY = 5647
TAIL = 300


class InputError(Exception):
    pass


def signed(byte):
    return byte - 256 if byte > 127 else byte


def read_stream0(path, first, last):
    try:
        lines = Path(path).read_text().split()
    except OSError as error:
        raise InputError(str(error))
    if len(lines) < last:
        raise InputError(f"{path} has {len(lines)} lines, fewer than {last}")
    try:
        return [int(line, 16) & 0xFFFF for line in lines[first:last]]
    except ValueError as error:
        raise InputError(f"{path}: {error}")


def power(word):
    return signed(word & 0xFF) ** 2 + signed(word >> 8) ** 2


def pulse_centres(words):
    """Power-weighted centres of the runs above PULSE_POWER / 4."""
    centres = []
    run = []
    for index, word in enumerate(words + [0]):
        level = power(word)
        if level > PULSE_POWER // 4:
            run.append((index, level))
        elif run:
            peak = max(level for _, level in run)
            if peak > PULSE_POWER:
                centres.append(sum(i * p for i, p in run) / sum(p for _, p in run))
            run = []
    return centres


def check_segment(words):
    edges = power(words[0]), power(words[-1])
    if max(edges) > QUIET_POWER:
        raise InputError(f"the stimulus is cut inside a pulse (power {edges[0]} and {edges[1]} at its ends)")
    return pulse_centres(words)


def stimulus(source):
    pair = read_stream0(source, *PAIR_LINES)
    centres = check_segment(pair)
    if len(centres) != 2 or abs(centres[1] - centres[0] - X_SPACING) > TOLERANCE:
        raise InputError(f"lines {PAIR_LINES[0]} to {PAIR_LINES[1]} of {source} hold no X pair "
                         f"above power {PULSE_POWER} on stream 0 (centres {centres})")
    single = read_stream0(source, *SINGLE_LINES)
    if len(check_segment(single)) != 1:
        raise InputError(f"lines {SINGLE_LINES[0]} to {SINGLE_LINES[1]} of {source} hold no single pulse")
    halved = [((signed(word >> 8) >> 1) & 0xFF) << 8 | ((signed(word & 0xFF) >> 1) & 0xFF) for word in single]

    words = [0] * LEAD_IN + pair
    if len(words) > SINGLE_AT:
        raise InputError("the pair overlaps the single pulse")
    words += [0] * (SINGLE_AT - len(words)) + halved
    return words, [LEAD_IN + centre for centre in centres] + [SINGLE_AT + centre for centre in check_segment(single)]


def bench(level, samples):
    edges = samples + LATENCY + TAIL
    return f"""`timescale 1ns/1ps
// Four-state run of {level} from an unknown start, with every output judged from reset on.
module four_state_tb;

  localparam int SAMPLES = {samples};
  localparam int EDGES = {edges};       // clk_smp edges after R
  localparam int LATENCY = {LATENCY};

  logic       clk_smp = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_smp_n;                // unknown until asserted
  logic       rst_ring_n;
  logic [7:0] ddc_i = '0;
  logic [7:0] ddc_q = '0;
  logic [15:0] stimulus [SAMPLES];

  wire        chn_valid;
  wire [3:0]  chn_blank;
  wire [7:0]  chn_i [4];
  wire [7:0]  chn_q [4];
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [3:0]  scan_out;

  {level} u_dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ddc_s0_i      (ddc_i),
    .ddc_s0_q      (ddc_q),
    .ddc_s1_i      (8'd0),
    .ddc_s1_q      (8'd0),
    .ddc_s2_i      (8'd0),
    .ddc_s2_q      (8'd0),
    .ddc_s3_i      (8'd0),
    .ddc_s3_q      (8'd0),
    .chn_s0_i      (chn_i[0]),
    .chn_s0_q      (chn_q[0]),
    .chn_s1_i      (chn_i[1]),
    .chn_s1_q      (chn_q[1]),
    .chn_s2_i      (chn_i[2]),
    .chn_s2_q      (chn_q[2]),
    .chn_s3_i      (chn_i[3]),
    .chn_s3_q      (chn_q[3]),
    .chn_s0_blank  (chn_blank[0]),
    .chn_s1_blank  (chn_blank[1]),
    .chn_s2_blank  (chn_blank[2]),
    .chn_s3_blank  (chn_blank[3]),
    .chn_valid     (chn_valid),
    .ring_in_data  (8'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_ts_reset (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always begin
    #{SMP_HALF_NS[0]} clk_smp = 1'b1;
    #{SMP_HALF_NS[1]} clk_smp = 1'b0;
  end

  always #{RING_HALF_NS} clk_ring = ~clk_ring;

  // RESETS AND SAMPLES
  // Both resets go from unknown to asserted, so the asynchronous clears see an
  // edge. They are held for five ring periods, above the 120 ns minimum.
  int  edge_after_r = -1;
  int  smp_edges_in_reset = 0;
  int  ring_edges_in_reset = 0;
  bit  done = 1'b0;

  initial begin : drive
    $readmemh("stimulus.hex", stimulus);
    for (int n = 0; n < SAMPLES; n++) begin
      if ($isunknown(stimulus[n])) $fatal(1, "stimulus.hex is short or unreadable at line %0d", n);
    end
    #{RESET_AT_NS};
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    #{RING_RELEASE_NS - RESET_AT_NS};
    rst_ring_n = 1'b1;
    #{SMP_RELEASE_NS - RING_RELEASE_NS};
    rst_smp_n = 1'b1;

    // The first edge with rst_smp_n high loads the synchronizer's first stage,
    // the next one is edge R, for which sample 0 is driven.
    @(posedge clk_smp);
    for (int n = 0; n < EDGES; n++) begin
      #2;
      {{ddc_q, ddc_i}} = n < SAMPLES ? stimulus[n] : 16'd0;
      @(posedge clk_smp);
      edge_after_r = n;
    end
    @(negedge clk_smp);
    done = 1'b1;
  end

  always @(posedge clk_smp) if (rst_smp_n === 1'b0) smp_edges_in_reset++;
  always @(posedge clk_ring) if (rst_ring_n === 1'b0) ring_edges_in_reset++;

  // JUDGEMENT
  // Every output is judged at each falling edge of its clock, from the second
  // rising edge in reset to the end of the run.
  typedef struct {{
    string name;
    bit    control;
    int    unknown;
    string first;
  }} port_t;

  port_t ports [15];
  int    blanked [4] = '{{default: 0}};
  int    valid_from = -1;
  int    valid_drops = 0;

  function automatic void judge(int index, logic [7:0] value, string at);
    if ($isunknown(value)) begin
      if (ports[index].unknown == 0) ports[index].first = at;
      ports[index].unknown++;
    end
  endfunction

  initial begin
    ports[0] = '{{"chn_valid", 1'b1, 0, ""}};
    for (int k = 0; k < 4; k++) begin
      ports[1 + k] = '{{$sformatf("chn_s%0d_blank", k), 1'b1, 0, ""}};
      ports[5 + k] = '{{$sformatf("chn_s%0d_i", k), 1'b0, 0, ""}};
      ports[9 + k] = '{{$sformatf("chn_s%0d_q", k), 1'b0, 0, ""}};
    end
    ports[13] = '{{"ring_out_valid", 1'b1, 0, ""}};
    ports[14] = '{{"ring_out_data", 1'b0, 0, ""}};
  end

  always @(negedge clk_smp) begin
    string at;
    if (smp_edges_in_reset >= 2 && !done) begin
      at = edge_after_r < 0 ? $sformatf("%0d ns, in reset or before R", $time)
                            : $sformatf("edge R + %0d", edge_after_r);
      judge(0, chn_valid, at);
      for (int k = 0; k < 4; k++) begin
        judge(1 + k, chn_blank[k], at);
        judge(5 + k, chn_i[k], at);
        judge(9 + k, chn_q[k], at);
        if (chn_blank[k] === 1'b1) blanked[k]++;
      end
      if (chn_valid === 1'b1 && valid_from < 0) valid_from = edge_after_r;
      if (chn_valid !== 1'b1 && valid_from >= 0) valid_drops++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges_in_reset >= 2 && !done) begin
      judge(13, ring_out_valid, $sformatf("%0d ns", $time));
      judge(14, ring_out_data, $sformatf("%0d ns", $time));
    end
  end

  initial begin : report
    int failures;
    wait (done);
    failures = 0;
    for (int index = 0; index < 15; index++) begin
      $display("port %s, %s: %0d unknown samples%s", ports[index].name,
               ports[index].control ? "control" : "data", ports[index].unknown,
               ports[index].unknown ? {{", first at ", ports[index].first}} : "");
      if (ports[index].unknown) failures++;
    end
    $display("chn_valid high from edge R + %0d, low again in %0d samples", valid_from, valid_drops);
    $display("blanked samples on streams 0 to 3: %0d %0d %0d %0d", blanked[0], blanked[1], blanked[2], blanked[3]);
    if (valid_from != LATENCY || valid_drops) begin
      $error("chn_valid must rise at edge R + %0d and stay high", LATENCY);
      failures++;
    end
    if (blanked[0] == 0) begin
      $error("the pulse pair on stream 0 blanked nothing");
      failures++;
    end
    if (failures) $error("FOUR-STATE FAIL %0d findings", failures);
    else $display("FOUR-STATE PASS %0d clk_smp edges after R", EDGES);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="pbl_top", choices=("pbl_top",))
    parser.add_argument("--source", action="append", required=True, help="RTL file or netlist")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro model, read as a library")
    parser.add_argument("--vectors", required=True, help="ddc.hex of the X-pair case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in args.source + args.cells:
            if not Path(path).is_file():
                raise InputError(f"{path} is missing")
        words, centres = stimulus(args.vectors)
    except (InputError, ValueError) as error:
        sys.exit(f"four_state: cannot write the testbench: {error}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "four_state_tb.sv").write_text(bench(args.level, len(words)))
    (out / "stimulus.hex").write_text("".join(f"{word:04x}\n" for word in words))
    files = [str(Path(path).resolve()) for path in args.source]
    files += [f"-v {Path(path).resolve()}" for path in args.cells]
    files.append(str((out / "four_state_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"four_state: {args.level}, {len(words)} samples on stream 0, pulse centres at samples "
          + ", ".join(f"{centre:.0f}" for centre in centres))


if __name__ == "__main__":
    main()
