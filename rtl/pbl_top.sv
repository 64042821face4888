// Lurgan-PBL top: four stream partitions, channel tracker, exchange, time stamp and ring node.
module pbl_top (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic       clk_ring,
  input  logic       rst_ring_n,

  input  logic [7:0] ddc_s0_i,
  input  logic [7:0] ddc_s0_q,
  input  logic [7:0] ddc_s1_i,
  input  logic [7:0] ddc_s1_q,
  input  logic [7:0] ddc_s2_i,
  input  logic [7:0] ddc_s2_q,
  input  logic [7:0] ddc_s3_i,
  input  logic [7:0] ddc_s3_q,

  output logic [7:0] chn_s0_i,
  output logic [7:0] chn_s0_q,
  output logic       chn_s0_blank,
  output logic [7:0] chn_s1_i,
  output logic [7:0] chn_s1_q,
  output logic       chn_s1_blank,
  output logic [7:0] chn_s2_i,
  output logic [7:0] chn_s2_q,
  output logic       chn_s2_blank,
  output logic [7:0] chn_s3_i,
  output logic [7:0] chn_s3_q,
  output logic       chn_s3_blank,
  output logic       chn_valid,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic       ring_ts_reset,

  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // RESET SYNCHRONIZERS

  logic smp_rst_n;
  logic ring_rst_n;

  pbl_rst_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_n     (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_sync_n(smp_rst_n)
  );

  pbl_rst_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_rst_n)
  );

  // INPUT PORT REGISTERS

  logic [3:0][7:0] in_i;
  logic [3:0][7:0] in_q;

  always_ff @(posedge clk_smp) begin
    in_i <= {ddc_s3_i, ddc_s2_i, ddc_s1_i, ddc_s0_i};
    in_q <= {ddc_s3_q, ddc_s2_q, ddc_s1_q, ddc_s0_q};
  end

  // STREAM PARTITIONS

  logic [3:0][7:0]  out_i;
  logic [3:0][7:0]  out_q;
  logic [3:0]       out_blank;
  logic [3:0]       out_valid;
  logic [3:0]       xw_out_valid;
  logic [3:0][15:0] xw_out_start;
  logic [3:0][15:0] xw_out_end;
  logic [3:0]       xw_in_valid;
  logic [3:0][15:0] xw_in_start;
  logic [3:0][15:0] xw_in_end;
  logic [3:0]       rec_valid;
  logic [3:0][6:0]  rec_channel;
  logic [3:0][11:0] rec_amp;
  logic [3:0][2:0]  rec_mode;
  logic [1:0]       amap_valid;
  logic [1:0][6:0]  amap_index;
  logic [1:0]       amap_active;
  logic [4:0][7:0]  ring_data;      // into stream k, then into the top node
  logic [4:0]       ring_valid;
  logic [4:0][3:0]  chain;          // scan into stream k, then to scan_out

  assign ring_data[0]  = ring_in_data;
  assign ring_valid[0] = ring_in_valid;
  assign chain[0]      = scan_in;

  pbl_stream u_stream0 (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp_n     (smp_rst_n),
    .rst_ring_n    (ring_rst_n),
    .in_i          (in_i[0]),
    .in_q          (in_q[0]),
    .out_i         (out_i[0]),
    .out_q         (out_q[0]),
    .out_blank     (out_blank[0]),
    .out_valid     (out_valid[0]),
    .xw_out_valid  (xw_out_valid[0]),
    .xw_out_start  (xw_out_start[0]),
    .xw_out_end    (xw_out_end[0]),
    .xw_in_valid   (xw_in_valid[0]),
    .xw_in_start   (xw_in_start[0]),
    .xw_in_end     (xw_in_end[0]),
    .rec_valid     (rec_valid[0]),
    .rec_channel   (rec_channel[0]),
    .rec_amp       (rec_amp[0]),
    .rec_mode      (rec_mode[0]),
    .amap_valid    (amap_valid[0]),
    .amap_index    (amap_index[0]),
    .amap_active   (amap_active[0]),
    .ring_in_data  (ring_data[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .cfg_node_id   (3'd0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[0]),
    .scan_out      (chain[1])
  );

  pbl_stream u_stream1 (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp_n     (smp_rst_n),
    .rst_ring_n    (ring_rst_n),
    .in_i          (in_i[1]),
    .in_q          (in_q[1]),
    .out_i         (out_i[1]),
    .out_q         (out_q[1]),
    .out_blank     (out_blank[1]),
    .out_valid     (out_valid[1]),
    .xw_out_valid  (xw_out_valid[1]),
    .xw_out_start  (xw_out_start[1]),
    .xw_out_end    (xw_out_end[1]),
    .xw_in_valid   (xw_in_valid[1]),
    .xw_in_start   (xw_in_start[1]),
    .xw_in_end     (xw_in_end[1]),
    .rec_valid     (rec_valid[1]),
    .rec_channel   (rec_channel[1]),
    .rec_amp       (rec_amp[1]),
    .rec_mode      (rec_mode[1]),
    .amap_valid    (amap_valid[0]),
    .amap_index    (amap_index[0]),
    .amap_active   (amap_active[0]),
    .ring_in_data  (ring_data[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .cfg_node_id   (3'd1),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[1]),
    .scan_out      (chain[2])
  );

  pbl_stream u_stream2 (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp_n     (smp_rst_n),
    .rst_ring_n    (ring_rst_n),
    .in_i          (in_i[2]),
    .in_q          (in_q[2]),
    .out_i         (out_i[2]),
    .out_q         (out_q[2]),
    .out_blank     (out_blank[2]),
    .out_valid     (out_valid[2]),
    .xw_out_valid  (xw_out_valid[2]),
    .xw_out_start  (xw_out_start[2]),
    .xw_out_end    (xw_out_end[2]),
    .xw_in_valid   (xw_in_valid[2]),
    .xw_in_start   (xw_in_start[2]),
    .xw_in_end     (xw_in_end[2]),
    .rec_valid     (rec_valid[2]),
    .rec_channel   (rec_channel[2]),
    .rec_amp       (rec_amp[2]),
    .rec_mode      (rec_mode[2]),
    .amap_valid    (amap_valid[1]),
    .amap_index    (amap_index[1]),
    .amap_active   (amap_active[1]),
    .ring_in_data  (ring_data[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .cfg_node_id   (3'd2),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[2]),
    .scan_out      (chain[3])
  );

  pbl_stream u_stream3 (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp_n     (smp_rst_n),
    .rst_ring_n    (ring_rst_n),
    .in_i          (in_i[3]),
    .in_q          (in_q[3]),
    .out_i         (out_i[3]),
    .out_q         (out_q[3]),
    .out_blank     (out_blank[3]),
    .out_valid     (out_valid[3]),
    .xw_out_valid  (xw_out_valid[3]),
    .xw_out_start  (xw_out_start[3]),
    .xw_out_end    (xw_out_end[3]),
    .xw_in_valid   (xw_in_valid[3]),
    .xw_in_start   (xw_in_start[3]),
    .xw_in_end     (xw_in_end[3]),
    .rec_valid     (rec_valid[3]),
    .rec_channel   (rec_channel[3]),
    .rec_amp       (rec_amp[3]),
    .rec_mode      (rec_mode[3]),
    .amap_valid    (amap_valid[1]),
    .amap_index    (amap_index[1]),
    .amap_active   (amap_active[1]),
    .ring_in_data  (ring_data[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .cfg_node_id   (3'd3),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[3]),
    .scan_out      (chain[4])
  );

  // The chains are stitched after placement, with the top's own flops
  // ahead of u_stream0. Until then every partition drives its outputs low.
  assign scan_out = chain[4];

  // OUTPUT PORT REGISTERS

  // The output registers take the partitions' samples at every edge, but a
  // stream often repeats its value (during the latency, in blanked windows),
  // so each stream's gate opens only on a new value.
  logic [3:0][16:0] out_word;
  logic [3:0][16:0] chn_word;

  for (genvar stream = 0; stream < 4; stream++) begin : gen_out
    logic        out_clk;
    logic [16:0] word;

    assign out_word[stream] = {out_i[stream], out_q[stream], out_blank[stream]};

    pbl_cg u_cg_out (
      .clk    (clk_smp),
      .rst_n  (smp_rst_n),
      .en     (out_word[stream] != word),
      .test_en(scan_en),
      .gclk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        word <= '0;
      end else begin
        word <= out_word[stream];
      end
    end

    assign chn_word[stream] = word;
  end

  assign {chn_s0_i, chn_s0_q, chn_s0_blank} = chn_word[0];
  assign {chn_s1_i, chn_s1_q, chn_s1_blank} = chn_word[1];
  assign {chn_s2_i, chn_s2_q, chn_s2_blank} = chn_word[2];
  assign {chn_s3_i, chn_s3_q, chn_s3_blank} = chn_word[3];

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      chn_valid <= 1'b0;
    end else begin
      chn_valid <= out_valid[0];
    end
  end

  // The partitions leave reset together, so their valid flags are equal.
  always_ff @(posedge clk_smp) begin
    valid_aligned : assert (out_valid == {4{out_valid[0]}});
  end

  // PARTNER EXCHANGE

  logic xchg_en;

  pbl_xchg u_xchg (
    .clk       (clk_smp),
    .rst_n     (smp_rst_n),
    .enable    (xchg_en),
    .from_valid(xw_out_valid),
    .from_start(xw_out_start),
    .from_end  (xw_out_end),
    .to_valid  (xw_in_valid),
    .to_start  (xw_in_start),
    .to_end    (xw_in_end)
  );

  // TIME STAMP

  logic [47:0] tsc;
  logic        stamp_clear;

  pbl_tsc u_tsc (
    .clk_smp      (clk_smp),
    .rst_smp_n    (smp_rst_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (ring_rst_n),
    .ring_ts_reset(ring_ts_reset),
    .tsc          (tsc),
    .stamp_clear  (stamp_clear)
  );

  // CHANNEL TRACKER AND MAP

  logic [7:0]   act_count;
  logic [19:0]  age_limit;
  logic [3:0]   queue_drop;
  logic [3:0]   abandon_drop;
  logic         map_write;
  logic [7:0]   map_index;
  logic         map_bit;
  logic [14:0]  map_word;
  logic [1:0]   map_band;
  logic [229:0] map;
  logic         flushing;
  logic         probe_pending;
  logic [7:0]   probe_channel;
  logic         probe_done;
  logic [63:0]  probe_entry;

  pbl_ctrk u_ctrk (
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_channel  (rec_channel),
    .rec_amp      (rec_amp),
    .rec_mode     (rec_mode),
    .tsc          (tsc[47:10]),
    .stamp_clear  (stamp_clear),
    .flushing     (flushing),
    .act_count    (act_count),
    .age_limit    (age_limit),
    .queue_drop   (queue_drop),
    .abandon_drop (abandon_drop),
    .map_write    (map_write),
    .map_index    (map_index),
    .map_bit      (map_bit),
    .map_word     (map_word),
    .map_band     (map_band),
    .probe_pending(probe_pending),
    .probe_channel(probe_channel),
    .probe_done   (probe_done),
    .probe_entry  (probe_entry)
  );

  pbl_top_amap u_amap (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .scan_en    (scan_en),
    .stamp_clear(stamp_clear),
    .write      (map_write),
    .write_index(map_index),
    .write_bit  (map_bit),
    .write_word (map_word),
    .write_band (map_band),
    .map        (map),
    .flushing   (flushing),
    .amap_valid (amap_valid),
    .amap_index (amap_index),
    .amap_active(amap_active)
  );

  // RING NODE AND REGISTERS

  logic        reg_req;
  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  pbl_rnode u_rnode (
    .clk_ring      (clk_ring),
    .rst_ring_n    (ring_rst_n),
    .rst_smp_n     (smp_rst_n),
    .scan_en       (scan_en),
    .node_id       (3'd4),
    .ring_in_data  (ring_data[4]),
    .ring_in_valid (ring_valid[4]),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  pbl_top_regs u_regs (
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tsc          (tsc),
    .map          (map),
    .queue_drop   (queue_drop),
    .abandon_drop (abandon_drop),
    .xchg_en      (xchg_en),
    .act_count    (act_count),
    .age_limit    (age_limit),
    .probe_pending(probe_pending),
    .probe_channel(probe_channel),
    .probe_done   (probe_done),
    .probe_entry  (probe_entry)
  );

endmodule
