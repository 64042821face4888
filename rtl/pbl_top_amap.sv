// Active-channel map of both sub-bands and the map messages to the partitions.
module pbl_top_amap (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            stamp_clear,
  input  logic            write,          // third edge of a tracker operation
  input  logic [7:0]      write_index,    // global channel
  input  logic            write_bit,
  output logic [229:0]    map,
  output logic            flushing,
  output logic [1:0]      amap_valid,     // per sub-band
  output logic [1:0][6:0] amap_index,
  output logic [1:0]      amap_active
);

  localparam int Channels = 115;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map <= '0;
    end else if (stamp_clear) begin
      map <= '0;
    end else if (write) begin
      map[write_index] <= write_bit;
    end
  end

  // FLUSH COUNTER

  logic [6:0] flush_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing    <= 1'b0;
      flush_index <= '0;
    end else if (stamp_clear) begin
      flushing    <= 1'b1;
      flush_index <= '0;
    end else if (flushing) begin
      flushing    <= flush_index != 7'd127;
      flush_index <= flush_index + 7'd1;
    end
  end

  // MESSAGE REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amap_valid  <= '0;
      amap_index  <= '0;
      amap_active <= '0;
    end else if (stamp_clear) begin
      amap_valid <= '0;
    end else if (flushing) begin
      amap_valid  <= 2'b11;
      amap_index  <= {flush_index, flush_index};
      amap_active <= 2'b00;
    end else begin
      amap_valid[0] <= changed && !sub_band;
      amap_valid[1] <= changed && sub_band;
      if (changed) begin
        amap_index[sub_band]  <= channel;
        amap_active[sub_band] <= write_bit;
      end
    end
  end

endmodule
