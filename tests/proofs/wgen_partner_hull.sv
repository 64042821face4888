module wgen_partner_hull (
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
  input  logic [15:0] partner_end
);

  logic modes_alone;

  assign modes_alone = modes_valid && !pulse_valid;

  pbl_wgen u_wgen (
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
    .xw_valid     (),
    .xw_start     (),
    .xw_end       (),
    .blank        (),
    .win_full_inc (),
    .win_cut_inc  ()
  );

`include "opening_reset.svh"

`include "partner_bounds.svh"

  // HULL START OF THE PARTNER LIST
  // Wherever the list merges, the start difference lies outside 0x8000 to
  // 0x87FF, where a compare against 0x8800 would pick the other start.
  logic [15:0] start_step;

  assign start_step = u_wgen.gen_list[1].cut_start - u_wgen.gen_list[1].base_start;

  always_comb begin
    if (rst_n && u_wgen.gen_list[1].merge) begin
      assert (start_step < 16'h8000 || start_step >= 16'h8800);
    end
  end

  // INDUCTION HELPERS
  // The last entry's copies agree with the entry itself, and while it is
  // live it ends at most 19,636 samples after the judged sample (the longest
  // lead of a start plus the longest window) and is shorter than half the
  // counter range.
  localparam logic [15:0] EndLeadMax = LeadMax + LengthMax;

  logic [15:0] last;
  logic [15:0] last_start;
  logic [15:0] last_end;
  logic        last_valid;

  assign last       = u_wgen.gen_list[1].last;
  assign last_start = u_wgen.gen_list[1].last_start;
  assign last_end   = u_wgen.gen_list[1].last_end;
  assign last_valid = u_wgen.gen_list[1].last_valid;

  always_comb begin
    assert (u_wgen.judged_next == judged_next && u_wgen.judged == judged_next - 16'd1);
    assert (last != '0 && (last & (last - 16'd1)) == '0);
    assert (last_valid == ((u_wgen.gen_list[1].valid & last) != '0));
    if (last_valid) begin
      assert (16'(last_end - u_wgen.judged) <= EndLeadMax);
      assert (16'(last_end - last_start) < 16'h8000);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
    always_comb begin
      if (u_wgen.gen_list[1].valid[entry] && last[entry]) begin
        assert (u_wgen.gen_list[1].start[entry] == last_start && u_wgen.gen_list[1].stop[entry] == last_end);
      end
    end
  end

endmodule
