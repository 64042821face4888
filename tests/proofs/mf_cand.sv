module mf_cand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [15:0] dec_pw,
  input  logic        det_en,
  input  logic [15:0] t_low,
  input  logic [17:0] t_modes,
  input  logic [2:0]  modes_edge,
  input  logic [8:0]  guard,
  output logic        cand_valid,
  output logic [15:0] cand_tc,
  output logic [15:0] cand_amp
);

  // FILTER
  // The Mode S outputs stay open. modes_edge is an input on both sides, so the
  // candidates must not depend on it, and a filter without that port leaves it
  // unread.
  logic        modes_valid;
  logic [15:0] modes_start;
  logic [15:0] modes_end;

  pbl_mf u_mf (.*);

endmodule
