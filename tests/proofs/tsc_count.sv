module tsc_count (
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_ts_reset
);

  logic [47:0] tsc;
  logic        stamp_clear;

  pbl_tsc u_tsc (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_ts_reset(ring_ts_reset),
    .tsc          (tsc),
    .stamp_clear  (stamp_clear)
  );

  // Every edge adds one, carries into every bit included, unless the
  // time-stamp reset zeroes the counter.
  logic [47:0] tsc_before;
  logic        clear_before;
  logic        running = 1'b0;

  always_ff @(posedge clk_smp) begin
    tsc_before   <= tsc;
    clear_before <= stamp_clear;
    running      <= rst_smp_n;
  end

  always_comb begin
    if (running && rst_smp_n && !clear_before) begin
      assert (tsc == tsc_before + 48'd1);
    end
  end

endmodule
