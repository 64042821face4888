// Detector and blanker partition for one sample stream.
module pbl_stream #(
  parameter int PPL_DEPTH = 8
) (
  input  logic        clk_smp,
  input  logic        clk_ring,
  input  logic        rst_smp_n,
  input  logic        rst_ring_n,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic        out_blank,
  output logic        out_valid,
  output logic        xw_out_valid,
  output logic [15:0] xw_out_start,
  output logic [15:0] xw_out_end,
  input  logic        xw_in_valid,
  input  logic [15:0] xw_in_start,
  input  logic [15:0] xw_in_end,
  output logic        rec_valid,
  output logic [6:0]  rec_channel,
  output logic [11:0] rec_amp,
  output logic [2:0]  rec_mode,
  input  logic        amap_valid,
  input  logic [6:0]  amap_index,
  input  logic        amap_active,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic [2:0]  cfg_node_id,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched after the first global placement.
  assign scan_out = '0;

  // INPUT REGISTER

  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [15:0] sample_count;     // 0 for the first sample after reset

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      sample_count <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_i     <= in_i;
      sample_q     <= in_q;
      sample_count <= sample_count + 16'(sample_valid);
    end
  end

  // PARTNER WINDOW AND MAP PIN REGISTERS

  logic        partner_valid;
  logic [15:0] partner_start;
  logic [15:0] partner_end;
  logic        map_valid;
  logic [6:0]  map_index;
  logic        map_active;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      partner_valid <= 1'b0;
      partner_start <= '0;
      partner_end   <= '0;
      map_valid     <= 1'b0;
      map_index     <= '0;
      map_active    <= 1'b0;
    end else begin
      partner_valid <= xw_in_valid;
      partner_start <= xw_in_start;
      partner_end   <= xw_in_end;
      map_valid     <= amap_valid;
      map_index     <= amap_index;
      map_active    <= amap_active;
    end
  end

  // REGISTERS AND RING NODE

  logic            reg_req;
  logic [7:0]      reg_addr;
  logic            reg_write;
  logic [31:0]     reg_wdata;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic            det_en;
  logic [15:0]     t_low;
  logic [15:0]     t_high;
  logic [17:0]     t_modes;
  logic [2:0]      modes_edge;
  logic [6:0]      tol;
  logic [8:0]      guard;
  logic [7:0][9:0] ext;
  logic            ppl_ovf;
  logic [1:0]      win_full_inc;
  logic [1:0]      win_cut_inc;
  logic            cand_valid;
  logic            modes_valid;

  pbl_rnode u_rnode (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .rst_smp_n     (rst_smp_n),
    .scan_en       (scan_en),
    .node_id       (cfg_node_id),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  pbl_regs u_regs (
    .clk         (clk_smp),
    .rst_n       (rst_smp_n),
    .scan_en     (scan_en),
    .node_id     (cfg_node_id),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .det_en      (det_en),
    .t_low       (t_low),
    .t_high      (t_high),
    .t_modes     (t_modes),
    .modes_edge  (modes_edge),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .ppl_ovf_inc (ppl_ovf),
    .win_full_inc(win_full_inc),
    .win_cut_inc (win_cut_inc),
    .pulse_inc   (cand_valid),
    .modes_inc   (modes_valid)
  );

  // DETECTION

  logic               dec_valid;
  logic               dec_dump;
  logic [15:0]        dec_pw;
  logic signed [11:0] dec_lr;
  logic signed [11:0] dec_li;

  pbl_fe u_fe (
    .clk      (clk_smp),
    .rst_n    (rst_smp_n),
    .scan_en  (scan_en),
    .in_valid (sample_valid),
    .in_phase (sample_count[3:0]),
    .in_i     (sample_i),
    .in_q     (sample_q),
    .dec_valid(dec_valid),
    .dec_dump (dec_dump),
    .dec_pw   (dec_pw),
    .dec_lr   (dec_lr),
    .dec_li   (dec_li)
  );

  logic [15:0] cand_tc;
  logic [15:0] cand_amp;
  logic [15:0] modes_start;
  logic [15:0] modes_end;

  pbl_mf u_mf (
    .clk        (clk_smp),
    .rst_n      (rst_smp_n),
    .scan_en    (scan_en),
    .dec_valid  (dec_valid),
    .dec_pw     (dec_pw),
    .det_en     (det_en),
    .t_low      (t_low),
    .t_modes    (t_modes),
    .modes_edge (modes_edge),
    .guard      (guard),
    .cand_valid (cand_valid),
    .cand_tc    (cand_tc),
    .cand_amp   (cand_amp),
    .modes_valid(modes_valid),
    .modes_start(modes_start),
    .modes_end  (modes_end)
  );

  logic [6:0] cand_channel;

  pbl_cfe u_cfe (
    .clk       (clk_smp),
    .rst_n     (rst_smp_n),
    .scan_en   (scan_en),
    .lag_shift (dec_dump),
    .dec_lr    (dec_lr),
    .dec_li    (dec_li),
    .cand_valid(cand_valid),
    .channel   (cand_channel)
  );

  logic [114:0] channel_active;

  pbl_amap u_amap (
    .clk          (clk_smp),
    .rst_n        (rst_smp_n),
    .scan_en      (scan_en),
    .update_valid (map_valid),
    .update_index (map_index),
    .update_active(map_active),
    .active       (channel_active)
  );

  logic        win_valid;
  logic [15:0] win_start;
  logic [15:0] win_end;
  logic        pulse_rec_valid;
  logic [6:0]  pulse_rec_channel;
  logic [11:0] pulse_rec_amp;
  logic [2:0]  pulse_rec_mode;

  pbl_ppl #(
    .PPL_DEPTH(PPL_DEPTH)
  ) u_ppl (
    .clk         (clk_smp),
    .rst_n       (rst_smp_n),
    .scan_en     (scan_en),
    .in_count    (sample_count),
    .cand_valid  (cand_valid),
    .cand_tc     (cand_tc),
    .cand_amp    (cand_amp),
    .cand_channel(cand_channel),
    .map_active  ({13'd0, channel_active}),
    .t_high      (t_high),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .win_valid   (win_valid),
    .win_start   (win_start),
    .win_end     (win_end),
    .rec_valid   (pulse_rec_valid),
    .rec_channel (pulse_rec_channel),
    .rec_amp     (pulse_rec_amp),
    .rec_mode    (pulse_rec_mode),
    .ovf         (ppl_ovf)
  );

  // WINDOWS

  logic        local_valid;
  logic [15:0] local_start;
  logic [15:0] local_end;
  logic        judged_blank;

  pbl_wgen u_wgen (
    .clk          (clk_smp),
    .rst_n        (rst_smp_n),
    .test_en      (scan_en),
    .pulse_valid  (win_valid),
    .pulse_start  (win_start),
    .pulse_end    (win_end),
    .modes_valid  (modes_valid),
    .modes_start  (modes_start),
    .modes_end    (modes_end),
    .partner_valid(partner_valid),
    .partner_start(partner_start),
    .partner_end  (partner_end),
    .xw_valid     (local_valid),
    .xw_start     (local_start),
    .xw_end       (local_end),
    .blank        (judged_blank),
    .win_full_inc (win_full_inc),
    .win_cut_inc  (win_cut_inc)
  );

  // DELAY LINE

  logic       delayed_valid;
  logic [7:0] delayed_i;
  logic [7:0] delayed_q;

  pbl_dly u_dly (
    .clk      (clk_smp),
    .rst_n    (rst_smp_n),
    .scan_en  (scan_en),
    .in_valid (sample_valid),
    .in_i     (sample_i),
    .in_q     (sample_q),
    .out_valid(delayed_valid),
    .out_i    (delayed_i),
    .out_q    (delayed_q)
  );

  // BLANK REGISTER

  logic       blank_valid;
  logic       blank_flag;
  logic [7:0] blank_i;
  logic [7:0] blank_q;
  logic       blanked;

  // The delay line outputs zero while not valid, so only the flag needs the valid.
  assign blanked = delayed_valid && judged_blank;

  logic [7:0] blank_i_next;
  logic [7:0] blank_q_next;
  logic       blank_clk;

  assign blank_i_next = blanked ? 8'd0 : delayed_i;
  assign blank_q_next = blanked ? 8'd0 : delayed_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      blank_valid <= 1'b0;
      blank_flag  <= 1'b0;
    end else begin
      blank_valid <= delayed_valid;
      blank_flag  <= blanked;
    end
  end

  // The sample, window and record registers below follow their sources at
  // every edge, and each gate opens only when the value changes. Blanked
  // samples, idle exchanges and idle records leave them unchanged.
  pbl_cg u_cg_blank (
    .clk    (clk_smp),
    .rst_n  (rst_smp_n),
    .en     (blank_i_next != blank_i || blank_q_next != blank_q),
    .test_en(scan_en),
    .gclk   (blank_clk)
  );

  always_ff @(posedge blank_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      blank_i <= '0;
      blank_q <= '0;
    end else begin
      blank_i <= blank_i_next;
      blank_q <= blank_q_next;
    end
  end

  // OUTPUT PIN REGISTERS

  logic out_clk;
  logic xw_out_clk;
  logic rec_clk;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      out_valid    <= 1'b0;
      out_blank    <= 1'b0;
      xw_out_valid <= 1'b0;
      rec_valid    <= 1'b0;
    end else begin
      out_valid    <= blank_valid;
      out_blank    <= blank_flag;
      xw_out_valid <= local_valid;
      rec_valid    <= pulse_rec_valid;
    end
  end

  pbl_cg u_cg_out (
    .clk    (clk_smp),
    .rst_n  (rst_smp_n),
    .en     (blank_i != out_i || blank_q != out_q),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  pbl_cg u_cg_xw_out (
    .clk    (clk_smp),
    .rst_n  (rst_smp_n),
    .en     (local_start != xw_out_start || local_end != xw_out_end),
    .test_en(scan_en),
    .gclk   (xw_out_clk)
  );

  pbl_cg u_cg_rec (
    .clk    (clk_smp),
    .rst_n  (rst_smp_n),
    .en     (pulse_rec_channel != rec_channel || pulse_rec_amp != rec_amp || pulse_rec_mode != rec_mode),
    .test_en(scan_en),
    .gclk   (rec_clk)
  );

  always_ff @(posedge out_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= blank_i;
      out_q <= blank_q;
    end
  end

  always_ff @(posedge xw_out_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      xw_out_start <= '0;
      xw_out_end   <= '0;
    end else begin
      xw_out_start <= local_start;
      xw_out_end   <= local_end;
    end
  end

  always_ff @(posedge rec_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      rec_channel <= '0;
      rec_amp     <= '0;
      rec_mode    <= '0;
    end else begin
      rec_channel <= pulse_rec_channel;
      rec_amp     <= pulse_rec_amp;
      rec_mode    <= pulse_rec_mode;
    end
  end

endmodule
