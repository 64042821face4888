module mf_edge_miter (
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

  // EDGE LANE
  // With its gate open the mutant clears the box at slot 5 and adds zero up
  // to slot 12, where the RTL holds it. Slot 13 starts a new box in both, so
  // the copies differ only in slots 6 to 13 and the test after them in slots
  // 7 to 14. Neither is read there: the leading box is taken in slot 5 and
  // the decision in slot 2.
  logic held;
  logic tested;

  assign held   = !young && slot >= 4'd6 && slot <= 4'd13;
  assign tested = !young && slot >= 4'd7 && slot <= 4'd14;

  always_comb begin
    if (young) begin
      assert (u_gold.edge_box == '0 && u_mutant.edge_box == '0 && u_gold.edge_lead == '0);
    end
    if (held) begin
      assert (u_mutant.edge_box == '0);
    end else begin
      assert (u_mutant.edge_box == u_gold.edge_box);
    end
    if (!tested) begin
      assert (u_mutant.over_edge == u_gold.over_edge);
    end
    assert (u_mutant.edge_lead == u_gold.edge_lead);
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
    assert (u_mutant.gap_max == u_gold.gap_max && u_mutant.over_gap == u_gold.over_gap);
    assert (u_mutant.holdoff == u_gold.holdoff && u_mutant.modes_valid == u_gold.modes_valid);
    assert (u_mutant.modes_start == u_gold.modes_start && u_mutant.modes_end == u_gold.modes_end);
  end

endmodule
