`timescale 1ns/1ps

module reset_race_tb;

  localparam real RingPeriod = 40.0;
  localparam real SamplePeriod = 8.695;
  localparam real RingFirstEdge = 20.0;
  localparam real RingInputDelay = 27.0;     // latest arrival of ring_in after its edge
  localparam real RingResetDelay = 5.0;
  // The port budgets count from the mean clock arrival inside the partition,
  // about 1.4 ns behind the clk_smp pin at the slow corner.
  localparam real SampleResetDelay = 3.0;
  localparam real ReleaseClearance = 3.0;    // from the nearest ring edge
  localparam real ResetLow = 120.0;
  localparam logic [2:0] NodeId = 3'd5;
  localparam logic [7:0] Address = 8'h02;    // T_LOW
  localparam logic [31:0] WriteValue = 32'h0000_0ABC;
  localparam int ReplyTimeout = 60;          // ring edges

  logic        clk_smp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  pbl_stream dut (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp_n     (rst_smp_n),
    .rst_ring_n    (rst_ring_n),
    .in_i          (8'h00),
    .in_q          (8'h00),
    .out_i         (),
    .out_q         (),
    .out_blank     (),
    .out_valid     (),
    .xw_out_valid  (),
    .xw_out_start  (),
    .xw_out_end    (),
    .xw_in_valid   (1'b0),
    .xw_in_start   (16'h0000),
    .xw_in_end     (16'h0000),
    .rec_valid     (),
    .rec_channel   (),
    .rec_amp       (),
    .rec_mode      (),
    .amap_valid    (1'b0),
    .amap_index    (7'h00),
    .amap_active   (1'b0),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .cfg_node_id   (NodeId),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'h0),
    .scan_out      ()
  );

  // The routed netlist keeps the node's request and state under their RTL names.
  wire       reg_req = dut.\u_rnode.reg_req ;
  wire [1:0] tx_state = {dut.\u_rnode.tx_state[1] , dut.\u_rnode.tx_state[0] };

  // CLOCKS
  // Each edge is placed from its index, so no rounding builds up.
  longint ring_edge = 0;

  initial begin
    forever begin
      #(RingFirstEdge + RingPeriod * ring_edge - $realtime);
      clk_ring = 1'b1;
      ring_edge++;
      #(RingPeriod / 2.0);
      clk_ring = 1'b0;
    end
  end

  // The sample clock restarts in every trial at the same phase to the ring
  // clock, so an offset gives the same result wherever its trial runs.
  real sample_phase = 3.0;                   // clk_smp behind clk_ring, +sample_phase_ps
  real sample_origin = sample_phase;
  int  sample_restarts = 0;

  initial begin
    forever begin
      int  restarts;
      real origin;
      restarts = sample_restarts;
      origin = sample_origin;
      for (longint index = 0; restarts == sample_restarts; index++) begin
        #(origin + SamplePeriod * index - $realtime);
        clk_smp = 1'b1;
        #(origin + SamplePeriod * index + SamplePeriod / 2.0 - $realtime);
        clk_smp = 1'b0;
      end
    end
  end

  function automatic real edge_time(input longint edge_index);
    return RingFirstEdge + RingPeriod * (edge_index - 1);
  endfunction

  // First clk_smp edge at or after a time that keeps clear of every ring edge.
  function automatic real release_time(input real earliest);
    longint index;
    real candidate;
    real phase;
    index = longint'($ceil((earliest - sample_origin) / SamplePeriod));
    forever begin
      candidate = sample_origin + SamplePeriod * index;
      phase = candidate - RingFirstEdge - RingPeriod * $floor((candidate - RingFirstEdge) / RingPeriod);
      if (phase >= ReleaseClearance && phase <= RingPeriod - ReleaseClearance) begin
        return candidate;
      end
      index++;
    end
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // FRAMES

  function automatic logic [31:0] crc32(input logic [7:0] bytes[7]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 7; index++) begin
      crc ^= {bytes[index], 24'h0};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[31] ? {crc[30:0], 1'b0} ^ 32'h04C1_1DB7 : {crc[30:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Byte j is driven after edge a - 1 + j, so the node's input register
  // samples it at edge a + j and decides at edge d = a + 12.
  task automatic send_frame(input logic write, input logic [31:0] data);
    logic [7:0] head[7];
    logic [31:0] crc;
    logic [7:0] bytes[11];
    head = '{{NodeId, write, 4'h0}, Address, 8'h00, data[31:24], data[23:16], data[15:8], data[7:0]};
    crc = crc32(head);
    for (int index = 0; index < 7; index++) begin
      bytes[index] = head[index];
    end
    for (int index = 0; index < 4; index++) begin
      bytes[7 + index] = crc[31 - 8 * index -: 8];
    end
    @(posedge clk_ring);
    for (int index = 0; index < 11; index++) begin
      #(RingInputDelay);
      ring_in_data = bytes[index];
      ring_in_valid = 1'b1;
      @(posedge clk_ring);
    end
    #(RingInputDelay);
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  endtask

  // Collects the next frame on ring_out, sampled half a period after each edge.
  task automatic receive_frame(output logic [7:0] bytes[11], output bit complete);
    int count;
    count = 0;
    complete = 1'b0;
    for (int edges = 0; edges < ReplyTimeout && count < 11; edges++) begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        bytes[count] = ring_out_data;
        count++;
      end else if (count > 0) begin
        return;
      end
    end
    complete = count == 11;
  endtask

  function automatic string status_name(input logic [7:0] status);
    if ($isunknown(status[2:0])) return "unknown";
    if (status[1]) return "done";
    if (status[2]) return "not-ready";
    return "none";
  endfunction

  // TRIAL
  // Both resets, a write of T_LOW, the sample reset asserted at ring edge
  // d + edge_step plus the offset, then a read of T_LOW once both are out of reset.
  task automatic trial(input string name, input bit assert_reset, input int edge_step, input real offset);
    logic [7:0] reply[11];
    logic [7:0] readback[11];
    bit reply_complete;
    bit readback_complete;
    real assert_at;
    real release_at;
    logic request_after;
    logic [1:0] state_after;
    logic [31:0] read_value;
    logic [31:0] reply_crc;

    // BOTH RESETS
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(posedge clk_ring);
    #(RingResetDelay);
    rst_ring_n = 1'b0;
    rst_smp_n = 1'b0;
    sample_origin = edge_time(ring_edge + 2) + sample_phase;
    sample_restarts++;
    wait_edges(4);
    #(RingResetDelay);
    rst_ring_n = 1'b1;
    #(release_time($realtime + ReleaseClearance) + SampleResetDelay - $realtime);
    rst_smp_n = 1'b1;
    wait_edges(6);
    $display("event start %0d", longint'($realtime * 1000.0));

    // WRITE AND SAMPLE RESET
    fork
      send_frame(1'b1, WriteValue);
      begin
        wait_edges(1);
        receive_frame(reply, reply_complete);
      end
      // Edge d is 13 edges behind the one that starts the frame.
      if (assert_reset) begin
        @(posedge clk_ring);
        assert_at = edge_time(ring_edge + 13 + edge_step) + offset;
        #(assert_at - $realtime);
        rst_smp_n = 1'b0;
        $display("event assert %0d", longint'($realtime * 1000.0));
        release_at = release_time(assert_at + ResetLow) + SampleResetDelay;
        #(release_at - $realtime);
        rst_smp_n = 1'b1;
        $display("event release %0d", longint'($realtime * 1000.0));
      end
    join
    request_after = reg_req;
    state_after = tx_state;

    // READ-BACK
    wait_edges(12);
    fork
      send_frame(1'b0, 32'h0);
      begin
        wait_edges(1);
        receive_frame(readback, readback_complete);
      end
    join
    read_value = {readback[3], readback[4], readback[5], readback[6]};
    reply_crc = {reply[7], reply[8], reply[9], reply[10]};

    $display("trial %s offset_ps %0d edge %0d reply %s crc %s reg_req %b tx_state %b readback %s value %0d",
             name, $rtoi($floor(offset * 1000.0 + 0.5)), edge_step,
             reply_complete ? status_name(reply[2]) : "missing",
             reply_complete && reply_crc == crc32('{reply[0], reply[1], reply[2], reply[3], reply[4], reply[5],
                                                   reply[6]}) ? "good" : "bad",
             request_after, state_after,
             readback_complete ? status_name(readback[2]) : "missing", read_value);
  endtask

  // RUN
  initial begin
    string sdf;
    int first_ps;
    int step_ps;
    int count;
    int edge_step;
    int phase_ps;

    if (!$value$plusargs("sdf=%s", sdf) || !$value$plusargs("first_ps=%d", first_ps)
        || !$value$plusargs("step_ps=%d", step_ps) || !$value$plusargs("count=%d", count)
        || !$value$plusargs("edge=%d", edge_step)) begin
      $display("reset race: plusargs sdf, first_ps, step_ps, count and edge are required");
      $fatal(1);
    end
    if ($value$plusargs("sample_phase_ps=%d", phase_ps)) begin
      sample_phase = phase_ps / 1000.0;
    end
    $sdf_annotate(sdf, dut);
    $display("reset race: delays from %s, clk_smp %0.3f ns behind clk_ring", sdf, sample_phase);

    trial("reference", 1'b0, 0, 0.0);
    for (int index = 0; index < count; index++) begin
      trial("race", 1'b1, edge_step, (first_ps + index * step_ps) / 1000.0);
    end
    $display("reset race: %0d trials ended at %0d", count + 1, longint'($realtime * 1000.0));
    $finish;
  end

endmodule
