  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        det_en,
  input  logic [15:0] t_low,
  input  logic [17:0] t_modes,
  input  logic [2:0]  modes_edge,
  input  logic [8:0]  guard
