module regs_saturation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  input  logic        ppl_ovf_inc,
  input  logic [1:0]  win_full_inc,
  input  logic [1:0]  win_cut_inc,
  input  logic        pulse_inc,
  input  logic        modes_inc
);

  pbl_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .node_id     (3'd0),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (),
    .reg_rdata   (),
    .det_en      (),
    .t_low       (),
    .t_high      (),
    .t_modes     (),
    .tol         (),
    .guard       (),
    .ext         (),
    .ppl_ovf_inc (ppl_ovf_inc),
    .win_full_inc(win_full_inc),
    .win_cut_inc (win_cut_inc),
    .pulse_inc   (pulse_inc),
    .modes_inc   (modes_inc)
  );

  // A counter at its maximum stays there until a ring write clears it.
  logic [4:0][15:0] count_before;
  logic [4:0]       clear_before;
  logic             running = 1'b0;

  always_ff @(posedge clk) begin
    count_before <= u_regs.count;
    clear_before <= u_regs.count_clear;
  end

  // A reset between two edges clears the counters, so it also stops the
  // check until the next edge has sampled them again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_comb begin
    if (running && rst_n) begin
      for (int index = 0; index < 5; index++) begin
        if (count_before[index] == 16'hFFFF && !clear_before[index]) begin
          assert (u_regs.count[index] == 16'hFFFF);
        end
      end
    end
  end

endmodule
