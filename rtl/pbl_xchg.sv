// Partner window exchange, one register stage from each stream to its partner.
module pbl_xchg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,         // XCHG_EN
  input  logic [3:0]       from_valid,
  input  logic [3:0][15:0] from_start,
  input  logic [3:0][15:0] from_end,
  output logic [3:0]       to_valid,
  output logic [3:0][15:0] to_start,
  output logic [3:0][15:0] to_end
);

  // Stream k receives from stream k ^ 1. The registers take their source at
  // every edge, but the source rarely changes, so each stream's gate opens
  // only on a new value.
  for (genvar stream = 0; stream < 4; stream++) begin : gen_stream
    logic        stream_clk;
    logic [32:0] source;
    logic [32:0] window;

    assign source = {from_valid[stream ^ 1] && enable, from_start[stream ^ 1], from_end[stream ^ 1]};

    pbl_cg u_cg_window (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (source != window),
      .test_en(scan_en),
      .gclk   (stream_clk)
    );

    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        window <= '0;
      end else begin
        window <= source;
      end
    end

    assign {to_valid[stream], to_start[stream], to_end[stream]} = window;
  end

endmodule
