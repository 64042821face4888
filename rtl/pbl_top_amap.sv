// Active-channel map of both sub-bands and the map messages to the partitions.
module pbl_top_amap (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            stamp_clear,
  input  logic            write,          // third edge of a tracker operation
  input  logic [7:0]      write_index,    // global channel
  input  logic            write_bit,
  input  logic [14:0]     write_word,     // third edge follows on channels 16w to 16w + 15
  input  logic [1:0]      write_band,     // third edge follows in the sub-band
  output logic [229:0]    map,
  output logic            flushing,
  output logic [1:0]      amap_valid,     // per sub-band
  output logic [1:0][6:0] amap_index,
  output logic [1:0]      amap_active
);

  localparam int Channels = 115;
  localparam int Entries  = 2 * Channels;
  localparam int Words    = (Entries + 15) / 16;

  // WRITE DECODE

  logic         sub_band;
  logic [6:0]   channel;
  logic [255:0] map_read;    // defined beyond the last channel
  logic         changed;

  assign sub_band = write_index >= 8'(Channels);
  assign channel  = sub_band ? 7'(write_index - 8'(Channels)) : write_index[6:0];
  assign map_read = 256'(map);
  assign changed  = write && (map_read[write_index] != write_bit);

  // MAP

  logic [Entries-1:0] map_next;

  always_comb begin
    map_next = map;
    if (stamp_clear) begin
      map_next = '0;
    end else if (write) begin
      map_next[write_index] = write_bit;
    end
  end

  for (genvar word = 0; word < Words; word++) begin : gen_map
    localparam int Low  = 16 * word;
    localparam int High = Low + 15 < Entries ? Low + 15 : Entries - 1;

    logic              word_clk;
    logic [High-Low:0] bits;

    pbl_cg u_cg_map (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (stamp_clear || write_word[word]),
      .test_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= map_next[High:Low];
      end
    end

    assign map[High:Low] = bits;
  end

  // FLUSH COUNTER

  logic [6:0] flush_index;
  logic       flush_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (stamp_clear) begin
      flushing <= 1'b1;
    end else if (flushing) begin
      flushing <= flush_index != 7'd127;
    end
  end

  pbl_cg u_cg_flush (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (stamp_clear || flushing),
    .test_en(scan_en),
    .gclk   (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_index <= '0;
    end else if (stamp_clear) begin
      flush_index <= '0;
    end else begin
      flush_index <= flush_index + 7'd1;
    end
  end

  // MESSAGE REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amap_valid <= '0;
    end else if (stamp_clear) begin
      amap_valid <= '0;
    end else if (flushing) begin
      amap_valid <= 2'b11;
    end else begin
      amap_valid[0] <= changed && !sub_band;
      amap_valid[1] <= changed && sub_band;
    end
  end

  // A change is only known from the entry read at the second edge, too late
  // for a gate's enable. The sub-band's gate therefore opens at every third
  // edge in that sub-band, and the change still selects the load.
  for (genvar band = 0; band < 2; band++) begin : gen_message
    logic       message_clk;
    logic [6:0] index;
    logic       active;

    pbl_cg u_cg_message (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (flushing || write_band[band]),
      .test_en(scan_en),
      .gclk   (message_clk)
    );

    always_ff @(posedge message_clk or negedge rst_n) begin
      if (!rst_n) begin
        index  <= '0;
        active <= 1'b0;
      end else if (flushing && !stamp_clear) begin
        index  <= flush_index;
        active <= 1'b0;
      end else if (changed && sub_band == 1'(band)) begin
        index  <= channel;
        active <= write_bit;
      end
    end

    assign amap_index[band]  = index;
    assign amap_active[band] = active;
  end

endmodule
