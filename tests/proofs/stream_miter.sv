module stream_miter (
  input  logic clk_smp,
  input  logic clk_ring,
  input  logic rst_smp_n,
  input  logic rst_ring_n,
  input  logic [7:0] in_i,
  input  logic [7:0] in_q,
  input  logic xw_in_valid,
  input  logic [15:0] xw_in_start,
  input  logic [15:0] xw_in_end,
  input  logic amap_valid,
  input  logic [6:0] amap_index,
  input  logic amap_active,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  input  logic [2:0] cfg_node_id,
  output logic differ
);

  // PARTITIONS AS WRITTEN AND MUTATED
  logic [7:0] gold_out_i;
  logic [7:0] gold_out_q;
  logic gold_out_blank;
  logic gold_out_valid;
  logic gold_xw_out_valid;
  logic [15:0] gold_xw_out_start;
  logic [15:0] gold_xw_out_end;
  logic gold_rec_valid;
  logic [6:0] gold_rec_channel;
  logic [11:0] gold_rec_amp;
  logic [2:0] gold_rec_mode;
  logic [7:0] gold_ring_out_data;
  logic gold_ring_out_valid;
  logic [3:0] gold_scan_out;
  logic [7:0] mutant_out_i;
  logic [7:0] mutant_out_q;
  logic mutant_out_blank;
  logic mutant_out_valid;
  logic mutant_xw_out_valid;
  logic [15:0] mutant_xw_out_start;
  logic [15:0] mutant_xw_out_end;
  logic mutant_rec_valid;
  logic [6:0] mutant_rec_channel;
  logic [11:0] mutant_rec_amp;
  logic [2:0] mutant_rec_mode;
  logic [7:0] mutant_ring_out_data;
  logic mutant_ring_out_valid;
  logic [3:0] mutant_scan_out;

  pbl_stream u_gold (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp_n     (rst_smp_n),
    .rst_ring_n    (rst_ring_n),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_i         (gold_out_i),
    .out_q         (gold_out_q),
    .out_blank     (gold_out_blank),
    .out_valid     (gold_out_valid),
    .xw_out_valid  (gold_xw_out_valid),
    .xw_out_start  (gold_xw_out_start),
    .xw_out_end    (gold_xw_out_end),
    .xw_in_valid   (xw_in_valid),
    .xw_in_start   (xw_in_start),
    .xw_in_end     (xw_in_end),
    .rec_valid     (gold_rec_valid),
    .rec_channel   (gold_rec_channel),
    .rec_amp       (gold_rec_amp),
    .rec_mode      (gold_rec_mode),
    .amap_valid    (amap_valid),
    .amap_index    (amap_index),
    .amap_active   (amap_active),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (gold_ring_out_data),
    .ring_out_valid(gold_ring_out_valid),
    .cfg_node_id   (cfg_node_id),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (gold_scan_out)
  );

  pbl_stream_mut u_mutant (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp_n     (rst_smp_n),
    .rst_ring_n    (rst_ring_n),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_i         (mutant_out_i),
    .out_q         (mutant_out_q),
    .out_blank     (mutant_out_blank),
    .out_valid     (mutant_out_valid),
    .xw_out_valid  (mutant_xw_out_valid),
    .xw_out_start  (mutant_xw_out_start),
    .xw_out_end    (mutant_xw_out_end),
    .xw_in_valid   (xw_in_valid),
    .xw_in_start   (xw_in_start),
    .xw_in_end     (xw_in_end),
    .rec_valid     (mutant_rec_valid),
    .rec_channel   (mutant_rec_channel),
    .rec_amp       (mutant_rec_amp),
    .rec_mode      (mutant_rec_mode),
    .amap_valid    (amap_valid),
    .amap_index    (amap_index),
    .amap_active   (amap_active),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (mutant_ring_out_data),
    .ring_out_valid(mutant_ring_out_valid),
    .cfg_node_id   (cfg_node_id),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (mutant_scan_out)
  );

  logic clk;
  logic rst_n;

  assign clk   = clk_smp;
  assign rst_n = rst_smp_n;

`include "reset_length.svh"

  // COMPARISON
  assign differ = !excused && !short_reset && rst_n
               && (gold_out_i != mutant_out_i || gold_out_q != mutant_out_q
                   || gold_out_blank != mutant_out_blank || gold_out_valid != mutant_out_valid
                   || gold_xw_out_valid != mutant_xw_out_valid || gold_xw_out_start != mutant_xw_out_start
                   || gold_xw_out_end != mutant_xw_out_end || gold_rec_valid != mutant_rec_valid
                   || gold_rec_channel != mutant_rec_channel || gold_rec_amp != mutant_rec_amp
                   || gold_rec_mode != mutant_rec_mode || gold_ring_out_data != mutant_ring_out_data
                   || gold_ring_out_valid != mutant_ring_out_valid);

endmodule
