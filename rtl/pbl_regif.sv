// Sample side of the four-phase register handshake with the ring node.
module pbl_regif (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,       // ring domain
  input  logic [31:0] read_value,    // register selected by the held address
  output logic        access,        // the access edge follows
  output logic        ack,
  output logic [31:0] read_data
);

  logic request_sync;

  pbl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  assign access = request_sync && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync;
    end
  end

  // Read data has no reset, so an acknowledge that crosses after a reset
  // still returns the value read at the access edge. Its gate is kept shut
  // during reset for the same reason.
  logic read_clk;

  pbl_cg u_cg_read (
    .clk    (clk),
    .rst_n  (1'b1),
    .en     (access),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
