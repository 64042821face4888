module mf_gap_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        det_en,
  input  logic [15:0] t_low,
  input  logic [17:0] t_modes,
  input  logic [2:0]  modes_edge,
  input  logic [8:0]  guard
);

  `include "opening_reset.svh"

  `include "mf_pair.svh"

  // COMPARISON AT THE PORTS
  always_comb begin
    ports : assert (gold_cand_valid == mutant_cand_valid && gold_cand_tc == mutant_cand_tc
            && gold_cand_amp == mutant_cand_amp && gold_modes_valid == mutant_modes_valid
            && gold_modes_start == mutant_modes_start && gold_modes_end == mutant_modes_end);
  end

  `include "mf_schedule.svh"

  // GAP LANE
  // The lane sums B[k - 18] in slots 1 to 4 and B[k - 24] in slots 5 to 8.
  // The limit gate opens only in slots 5 and 9, so the mutant loads gap_max
  // at the same edges as the RTL, and both copies hold the same maximum.
  logic [15:0] tap [45];
  logic [17:0] gap_sum;

  for (genvar index = 0; index < 45; index++) begin : gen_tap
    assign tap[index] = u_gold.hist[index];
  end

  always_comb begin
    case (slot)
      4'd2:    gap_sum = 18'(tap[18]);
      4'd3:    gap_sum = 18'(tap[18]) + 18'(tap[19]);
      4'd4:    gap_sum = 18'(tap[18]) + 18'(tap[19]) + 18'(tap[20]);
      4'd5:    gap_sum = 18'(tap[18]) + 18'(tap[19]) + 18'(tap[20]) + 18'(tap[21]);
      4'd6:    gap_sum = 18'(tap[24]);
      4'd7:    gap_sum = 18'(tap[24]) + 18'(tap[25]);
      4'd8:    gap_sum = 18'(tap[24]) + 18'(tap[25]) + 18'(tap[26]);
      4'd9:    gap_sum = 18'(tap[24]) + 18'(tap[25]) + 18'(tap[26]) + 18'(tap[27]);
      default: gap_sum = '0;
    endcase
  end

  logic [17:0] gold_max;
  logic [17:0] mutant_max;

  assign gold_max   = u_gold.gap_max;
  assign mutant_max = u_mutant.gap_max;

  always_comb begin
    assert (u_gold.gap_box == gap_sum);
    if (young) begin
      assert (gold_max == '0 && mutant_max == '0);
    end
    assert (mutant_max == gold_max);
    assert (u_mutant.over_gap == u_gold.over_gap);
  end

  // OTHER STATE
  always_comb begin
    assert (u_mutant.slot == u_gold.slot && u_mutant.dec_count == u_gold.dec_count);
    assert (u_mutant.hist == u_gold.hist);
    assert (u_mutant.u_cg_hist.u_cell.enable == u_gold.u_cg_hist.u_cell.enable);
    assert (u_mutant.diff0 == u_gold.diff0 && u_mutant.diff1 == u_gold.diff1);
    assert (u_mutant.code0 == u_gold.code0 && u_mutant.code1 == u_gold.code1);
    assert (u_mutant.acc == u_gold.acc);
    assert (u_mutant.m_last == u_gold.m_last && u_mutant.m_prev == u_gold.m_prev);
    assert (u_mutant.peak == u_gold.peak && u_mutant.d_neg == u_gold.d_neg);
    assert (u_mutant.abs_d == u_gold.abs_d && u_mutant.den == u_gold.den);
    assert (u_mutant.rem == u_gold.rem && u_mutant.quot == u_gold.quot && u_mutant.dq == u_gold.dq);
    assert (u_mutant.cand_valid == u_gold.cand_valid && u_mutant.cand_tc == u_gold.cand_tc
            && u_mutant.cand_amp == u_gold.cand_amp);
    assert (u_mutant.pulse_box == u_gold.pulse_box && u_mutant.pulse_min == u_gold.pulse_min);
    assert (u_mutant.gap_box == u_gold.gap_box && u_mutant.over_level == u_gold.over_level);
    assert (u_mutant.edge_box == u_gold.edge_box && u_mutant.edge_lead == u_gold.edge_lead
            && u_mutant.over_edge == u_gold.over_edge);
    assert (u_mutant.holdoff == u_gold.holdoff && u_mutant.modes_valid == u_gold.modes_valid);
    assert (u_mutant.modes_start == u_gold.modes_start && u_mutant.modes_end == u_gold.modes_end);
  end

endmodule
