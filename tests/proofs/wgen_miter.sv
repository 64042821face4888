module wgen_miter (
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

  // WINDOW SOURCES
  // The pulse list and the Mode S correlator drive their windows from
  // registers with an asynchronous clear, and never both in one cycle.
  logic pulse_live;
  logic modes_live;

  assign pulse_live = pulse_valid && rst_n;
  assign modes_live = modes_valid && rst_n && !pulse_valid;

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
    .pulse_valid  (pulse_live),
    .pulse_start  (pulse_start),
    .pulse_end    (pulse_end),
    .modes_valid  (modes_live),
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
    .pulse_valid  (pulse_live),
    .pulse_start  (pulse_start),
    .pulse_end    (pulse_end),
    .modes_valid  (modes_live),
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

  // RESET LENGTH
  // A reset holds many rising edges of clk_smp. Only a reset that holds at
  // least one edge after the one at which it fell is considered, and once a
  // shorter one has happened nothing more is compared.
  logic clk_last;
  logic rst_last;
  logic edge_in_reset;
  logic short_reset;
  logic excused;

  initial begin
    clk_last = 1'b0;
    rst_last = 1'b0;
    edge_in_reset = 1'b0;
    excused = 1'b0;
  end

  always @($global_clock) begin
    clk_last <= clk;
    rst_last <= rst_n;
    if (rst_n) begin
      edge_in_reset <= 1'b0;
    end else if (clk && !clk_last && !rst_last) begin
      edge_in_reset <= 1'b1;
    end
    if (short_reset) begin
      excused <= 1'b1;
    end
  end

  assign short_reset = rst_n && !rst_last && !edge_in_reset;

  // COMPARISON
  // The partition's output registers are cleared during a reset and load the
  // list outputs only while rst_n is high.
  assign differ = !excused && !short_reset && rst_n
               && (gold_xw_valid != mutant_xw_valid || gold_xw_start != mutant_xw_start
                   || gold_xw_end != mutant_xw_end || gold_blank != mutant_blank
                   || gold_full != mutant_full || gold_cut != mutant_cut);

endmodule
