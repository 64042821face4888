module regs_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,
  input  logic        reg_req,
  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  input  logic        ppl_ovf_inc,
  input  logic [1:0]  win_full_inc,
  input  logic [1:0]  win_cut_inc,
  input  logic        pulse_inc,
  input  logic        modes_inc,
  output logic        differ
);

  // REGISTER FILES AS WRITTEN AND MUTATED
  logic            gold_ack;
  logic [31:0]     gold_rdata;
  logic            gold_det_en;
  logic [15:0]     gold_t_low;
  logic [15:0]     gold_t_high;
  logic [17:0]     gold_t_modes;
  logic [2:0]      gold_modes_edge;
  logic [6:0]      gold_tol;
  logic [8:0]      gold_guard;
  logic [7:0][9:0] gold_ext;
  logic            mutant_ack;
  logic [31:0]     mutant_rdata;
  logic            mutant_det_en;
  logic [15:0]     mutant_t_low;
  logic [15:0]     mutant_t_high;
  logic [17:0]     mutant_t_modes;
  logic [2:0]      mutant_modes_edge;
  logic [6:0]      mutant_tol;
  logic [8:0]      mutant_guard;
  logic [7:0][9:0] mutant_ext;

  pbl_regs u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .node_id     (node_id),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (gold_ack),
    .reg_rdata   (gold_rdata),
    .det_en      (gold_det_en),
    .t_low       (gold_t_low),
    .t_high      (gold_t_high),
    .t_modes     (gold_t_modes),
    .modes_edge  (gold_modes_edge),
    .tol         (gold_tol),
    .guard       (gold_guard),
    .ext         (gold_ext),
    .ppl_ovf_inc (ppl_ovf_inc),
    .win_full_inc(win_full_inc),
    .win_cut_inc (win_cut_inc),
    .pulse_inc   (pulse_inc),
    .modes_inc   (modes_inc)
  );

  pbl_regs_mut u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .node_id     (node_id),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (mutant_ack),
    .reg_rdata   (mutant_rdata),
    .det_en      (mutant_det_en),
    .t_low       (mutant_t_low),
    .t_high      (mutant_t_high),
    .t_modes     (mutant_t_modes),
    .modes_edge  (mutant_modes_edge),
    .tol         (mutant_tol),
    .guard       (mutant_guard),
    .ext         (mutant_ext),
    .ppl_ovf_inc (ppl_ovf_inc),
    .win_full_inc(win_full_inc),
    .win_cut_inc (win_cut_inc),
    .pulse_inc   (pulse_inc),
    .modes_inc   (modes_inc)
  );

`include "reset_length.svh"

  // COMPARISON
  assign differ = !excused && !short_reset && rst_n
               && (gold_ack != mutant_ack || gold_rdata != mutant_rdata || gold_det_en != mutant_det_en
                   || gold_t_low != mutant_t_low || gold_t_high != mutant_t_high
                   || gold_t_modes != mutant_t_modes || gold_modes_edge != mutant_modes_edge
                   || gold_tol != mutant_tol
                   || gold_guard != mutant_guard || gold_ext != mutant_ext);

endmodule
