// Local copy of the sub-band's active-channel map.
module pbl_amap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_valid,    // amap pin register
  input  logic [6:0]   update_index,
  input  logic         update_active,
  output logic [114:0] active
);

  // Indices 115 to 127 only come with the flush after a time-stamp reset
  // and have no channel behind them.
  localparam int Channels = 115;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (update_valid && update_index < 7'(Channels)) begin
      active[update_index] <= update_active;
    end
  end

endmodule
