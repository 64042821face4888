module wgen_partner_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pulse_valid,
  input  logic [15:0] pulse_start,
  input  logic [15:0] pulse_end,
  input  logic        modes_valid,
  input  logic [15:0] modes_start,
  input  logic [15:0] modes_end,
  input  logic        partner_valid,
  input  logic [15:0] partner_start,
  input  logic [15:0] partner_end,
  output logic        differ
);

  // The Mode S and pair windows never come in one cycle.
  logic modes_alone;

  assign modes_alone = modes_valid && !pulse_valid;

  // LISTS AS WRITTEN AND MUTATED
  logic        gold_xw_valid;
  logic [15:0] gold_xw_start;
  logic [15:0] gold_xw_end;
  logic        gold_blank;
  logic [1:0]  gold_full;
  logic [1:0]  gold_cut;
  logic        mutant_xw_valid;
  logic [15:0] mutant_xw_start;
  logic [15:0] mutant_xw_end;
  logic        mutant_blank;
  logic [1:0]  mutant_full;
  logic [1:0]  mutant_cut;

  pbl_wgen u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .pulse_valid  (pulse_valid),
    .pulse_start  (pulse_start),
    .pulse_end    (pulse_end),
    .modes_valid  (modes_alone),
    .modes_start  (modes_start),
    .modes_end    (modes_end),
    .partner_valid(partner_valid),
    .partner_start(partner_start),
    .partner_end  (partner_end),
    .xw_valid     (gold_xw_valid),
    .xw_start     (gold_xw_start),
    .xw_end       (gold_xw_end),
    .blank        (gold_blank),
    .win_full_inc (gold_full),
    .win_cut_inc  (gold_cut)
  );

  pbl_wgen_mut u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .pulse_valid  (pulse_valid),
    .pulse_start  (pulse_start),
    .pulse_end    (pulse_end),
    .modes_valid  (modes_alone),
    .modes_start  (modes_start),
    .modes_end    (modes_end),
    .partner_valid(partner_valid),
    .partner_start(partner_start),
    .partner_end  (partner_end),
    .xw_valid     (mutant_xw_valid),
    .xw_start     (mutant_xw_start),
    .xw_end       (mutant_xw_end),
    .blank        (mutant_blank),
    .win_full_inc (mutant_full),
    .win_cut_inc  (mutant_cut)
  );

`include "opening_reset.svh"

`include "partner_bounds.svh"

  // HULL START OF THE PARTNER LIST
  // Under those bounds wgen_partner_hull proves that the copy as written
  // never merges with a start difference of 0x8000 to 0x87FF, the only
  // values at which the two compares pick different starts.
  logic [15:0] start_step;

  assign start_step = u_gold.gen_list[1].cut_start - u_gold.gen_list[1].base_start;

  always_comb begin
    if (rst_n && u_gold.gen_list[1].merge) begin
      assume (start_step < 16'h8000 || start_step >= 16'h8800);
    end
  end

  // COMPARISON
  assign differ = gold_xw_valid != mutant_xw_valid || gold_xw_start != mutant_xw_start
               || gold_xw_end != mutant_xw_end || gold_blank != mutant_blank
               || gold_full != mutant_full || gold_cut != mutant_cut;

endmodule
