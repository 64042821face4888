module mf_gap_miter (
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

  // EDGE LANE
  always_comb begin
    assert (u_mutant.edge_box == u_gold.edge_box && u_mutant.edge_lead == u_gold.edge_lead
            && u_mutant.over_edge == u_gold.over_edge);
  end

  `include "mf_state.svh"

endmodule
