// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module pbl_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic released;

  pbl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (released)
  );

  // scan_mode holds the internal reset inactive during shift
  assign rst_sync_n = released | scan_mode;

endmodule
