// Partition header whose pending-list depth comes from a package, not a number.
module pbl_stream #(
  parameter int PPL_DEPTH = pbl_pkg::Depth
) (
  input logic clk_smp
);
endmodule
