  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic [7:0]   reg_addr,
  input  logic         reg_write,
  input  logic [31:0]  reg_wdata,
  input  logic         cand_valid,
  input  logic [15:0]  cand_tc,
  input  logic [15:0]  cand_amp,
  input  logic [6:0]   cand_channel,
  input  logic [127:0] map_active,
  input  logic         modes_valid,
  input  logic [15:0]  modes_start,
  input  logic [15:0]  modes_end
);

  // INPUT REGISTER OF THE PARTITION
  // Only its valid flag and sample counter matter here.
  logic        sample_valid;
  logic [15:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_count <= sample_count + 16'(sample_valid);
    end
  end

  // REGISTERS
  // Ring accesses are free, so every register may change at any edge within
  // its own limits.
  logic [15:0]     t_high;
  logic [6:0]      tol;
  logic [8:0]      guard;
  logic [7:0][9:0] ext;

  pbl_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_id     (3'd0),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (),
    .reg_rdata   (),
    .det_en      (),
    .t_low       (),
    .t_high      (t_high),
    .t_modes     (),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .ppl_ovf_inc (1'b0),
    .win_full_inc(2'b00),
    .win_cut_inc (2'b00),
    .pulse_inc   (1'b0),
    .modes_inc   (1'b0)
  );

  // CANDIDATES AND MODE S WINDOWS
  // As mf_windows proves of the matched filter: a candidate comes at least 32
  // edges after the one before, and its time is 356 to 386 samples old. A
  // Mode S window starts 662 to 949 samples back and is at most 14,373
  // samples long. Amplitude, channel and map are free.
  function automatic logic [15:0] age_of(input logic [15:0] count);
    return sample_count - count;
  endfunction

  logic [5:0] since;     // edges since the last candidate, held at 63

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 6'd63;
    end else begin
      since <= cand_valid ? 6'd1 : since == 6'd63 ? since : since + 6'd1;
    end
  end

  always_comb begin
    if (rst_n && cand_valid) begin
      assume (sample_valid && since >= 6'd32 && age_of(cand_tc) >= 16'd356 && age_of(cand_tc) <= 16'd386);
    end
    if (rst_n && modes_valid) begin
      assume (sample_valid && age_of(modes_start) >= 16'd662 && age_of(modes_start) <= 16'd949);
      assume (16'(modes_end - modes_start) <= 16'd14373);
    end
  end

  // PULSE LIST AND WINDOWS
  logic        win_valid;
  logic [15:0] win_start;
  logic [15:0] win_end;

  pbl_ppl #(
    .PPL_DEPTH(8)
  ) u_ppl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_count    (sample_count),
    .cand_valid  (cand_valid),
    .cand_tc     (cand_tc),
    .cand_amp    (cand_amp),
    .cand_channel(cand_channel),
    .map_active  (map_active),
    .t_high      (t_high),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .win_valid   (win_valid),
    .win_start   (win_start),
    .win_end     (win_end),
    .rec_valid   (),
    .rec_channel (),
    .rec_amp     (),
    .rec_mode    (),
    .ovf         ()
  );

  logic        xw_valid;
  logic [15:0] xw_start;
  logic [15:0] xw_end;

  pbl_wgen u_wgen (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .pulse_valid  (win_valid),
    .pulse_start  (win_start),
    .pulse_end    (win_end),
    .modes_valid  (modes_valid),
    .modes_start  (modes_start),
    .modes_end    (modes_end),
    .partner_valid(1'b0),
    .partner_start(16'd0),
    .partner_end  (16'd0),
    .xw_valid     (xw_valid),
    .xw_start     (xw_start),
    .xw_end       (xw_end),
    .blank        (),
    .win_full_inc (),
    .win_cut_inc  ()
  );
