module mf_edge_miter (
`include "mf_inputs.svh"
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

  // GAP LANE
  always_comb begin
    assert (u_mutant.gap_max == u_gold.gap_max && u_mutant.over_gap == u_gold.over_gap);
  end

  `include "mf_state.svh"

endmodule
