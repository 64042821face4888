// Time-stamp counter with the ring-to-sample time-stamp reset handshake.
module pbl_tsc (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_ts_reset,
  output logic [47:0] tsc,
  output logic        stamp_clear     // edge f follows
);

  // RING SIDE

  logic ts_reset_q;     // input register
  logic ts_reset_prev;
  logic request;
  logic ack_ring;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ts_reset_q    <= 1'b0;
      ts_reset_prev <= 1'b0;
    end else begin
      ts_reset_q    <= ring_ts_reset;
      ts_reset_prev <= ts_reset_q;
    end
  end

  // A rise while the request or its acknowledge is still high is ignored.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !ack_ring;
    end else begin
      request <= ts_reset_q && !ts_reset_prev && !ack_ring;
    end
  end

  // SAMPLE SIDE

  logic request_smp;
  logic ack;

  pbl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_request (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (request),
    .q    (request_smp)
  );

  assign stamp_clear = request_smp && !ack;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_smp;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      tsc <= '0;
    end else if (stamp_clear) begin
      tsc <= '0;
    end else begin
      tsc <= tsc + 48'd1;
    end
  end

  // ACKNOWLEDGE BACK

  pbl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_ack (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (ack),
    .q    (ack_ring)
  );

endmodule
