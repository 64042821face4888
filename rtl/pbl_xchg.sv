// Partner window exchange, one register stage from each stream to its partner.
module pbl_xchg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,         // XCHG_EN
  input  logic [3:0]       from_valid,
  input  logic [3:0][15:0] from_start,
  input  logic [3:0][15:0] from_end,
  output logic [3:0]       to_valid,
  output logic [3:0][15:0] to_start,
  output logic [3:0][15:0] to_end
);

  // Stream k receives from stream k ^ 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_valid <= '0;
      to_start <= '0;
      to_end   <= '0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        to_valid[stream] <= from_valid[stream ^ 1] && enable;
        to_start[stream] <= from_start[stream ^ 1];
        to_end[stream]   <= from_end[stream ^ 1];
      end
    end
  end

endmodule
