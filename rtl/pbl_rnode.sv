// Register ring node: frame check, forwarding and the ring side of the register handshake.
module pbl_rnode (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        rst_smp_n,        // sample domain, read through the ready synchronizer
  input  logic        scan_en,
  input  logic [2:0]  node_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        reg_req,
  output logic [7:0]  reg_addr,         // held while reg_req is high
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,          // sample domain
  input  logic [31:0] reg_rdata         // sample domain, held by the acknowledge
);

  localparam logic [31:0] CrcPoly = 32'h04C11DB7;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[bit_index]) ? CrcPoly : 32'h0);
    end
    return value;
  endfunction

  // INPUT REGISTER

  logic [7:0] in_data;
  logic       in_valid;
  logic       in_valid_prev;

  logic in_clk;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_valid      <= 1'b0;
      in_valid_prev <= 1'b0;
    end else begin
      in_valid      <= ring_in_valid;
      in_valid_prev <= in_valid;
    end
  end

  // The ring data pin stands still between frames, so its register's gate
  // opens only on a change.
  pbl_cg u_cg_in (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .en     (ring_in_data != in_data),
    .test_en(scan_en),
    .gclk   (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_data <= '0;
    end else begin
      in_data <= ring_in_data;
    end
  end

  // HANDSHAKE SYNCHRONIZERS

  logic ack_ring;
  logic smp_ready;

  pbl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_ack (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (reg_ack),
    .q    (ack_ring)
  );

  // The sample reset is taken as data, so that its assertion reaches the
  // request logic only through ring-domain flops, like its release.
  pbl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_ready (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (rst_smp_n),
    .q    (smp_ready)
  );

  // RECEIVER

  logic        rx_active;
  logic [3:0]  rx_index;        // byte expected next
  logic [31:0] rx_crc;
  logic        rx_good;         // bytes 7 to 10 match the CRC so far
  logic        rx_inverse;      // bytes 7 to 10 match its complement so far
  logic        rx_done;         // byte 10 checked, decision at the next edge
  logic        rx_start;
  logic        rx_runt;
  logic        rx_byte;

  assign rx_start = in_valid && !in_valid_prev;
  assign rx_runt  = rx_active && !in_valid;
  assign rx_byte  = rx_active && in_valid;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      rx_active <= 1'b0;
      rx_done   <= 1'b0;
    end else begin
      rx_done <= rx_byte && rx_index == 4'd10;
      if (rx_start) begin
        rx_active <= 1'b1;
      end else if (rx_runt || (rx_byte && rx_index == 4'd10)) begin
        rx_active <= 1'b0;
      end
    end
  end

  logic rx_clk;

  pbl_cg u_cg_rx (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .en     (rx_start || rx_byte),
    .test_en(scan_en),
    .gclk   (rx_clk)
  );

  always_ff @(posedge rx_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      rx_index   <= '0;
      rx_crc     <= '0;
      rx_good    <= 1'b0;
      rx_inverse <= 1'b0;
    end else if (rx_start) begin
      rx_index   <= 4'd1;
      rx_crc     <= crc_step(32'hFFFF_FFFF, in_data);
      rx_good    <= 1'b1;
      rx_inverse <= 1'b1;
    end else begin
      rx_index <= rx_index + 4'd1;
      if (rx_index < 4'd7) begin
        rx_crc <= crc_step(rx_crc, in_data);
      end else begin
        rx_crc     <= {rx_crc[23:0], 8'h00};
        rx_good    <= rx_good && in_data == rx_crc[31:24];
        rx_inverse <= rx_inverse && in_data == ~rx_crc[31:24];
      end
    end
  end

  // FRAME BUFFER

  // Bytes 0 to 6 of the frame. The same registers hold the request fields
  // while the node waits for the sample side, so they have no reset. Each
  // byte is written on its own gated clock.
  // verilator lint_off MULTIDRIVEN
  logic [6:0][7:0] frame;
  // verilator lint_on MULTIDRIVEN

  assign reg_addr  = frame[1];
  assign reg_write = frame[0][4];
  assign reg_wdata = {frame[3], frame[4], frame[5], frame[6]};

  // DECISION

  typedef enum logic [1:0] {
    TxIdle,
    TxWaitIdle,     // previous acknowledge still high
    TxWaitAck,
    TxSend
  } tx_state_t;

  tx_state_t   tx_state;
  logic [3:0]  tx_index;
  logic        tx_invert;
  logic [31:0] tx_crc;

  logic frame_ours;
  logic frame_local;
  logic decide;
  logic overrun;
  logic act;
  logic forward;
  logic bad_crc;

  assign frame_ours  = frame[0][7:5] == node_id;
  assign frame_local = frame[1] >= 8'hF0;

  assign decide  = rx_done;
  assign overrun = decide && tx_state != TxIdle;
  assign act     = decide && tx_state == TxIdle && rx_good && frame_ours;
  assign forward = decide && tx_state == TxIdle && !(rx_good && frame_ours);
  assign bad_crc = forward && !rx_good && !rx_inverse;

  // RING-DOMAIN REGISTERS

  logic [15:0] crc_err_count;
  logic [15:0] ovr_count;
  logic        local_access;
  logic        clear_crc_err;
  logic        clear_ovr;
  logic [15:0] local_value;

  assign local_access  = act && frame_local;
  assign clear_crc_err = local_access && reg_write && frame[1] == 8'hF0;
  assign clear_ovr     = local_access && reg_write && frame[1] == 8'hF1;

  always_comb begin
    case (frame[1])
      8'hF0:   local_value = crc_err_count;
      8'hF1:   local_value = ovr_count;
      default: local_value = '0;
    endcase
  end

  logic crc_err_clk;
  logic ovr_clk;

  pbl_cg u_cg_crc_err (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .en     (clear_crc_err || ((rx_runt || bad_crc) && crc_err_count != 16'hFFFF)),
    .test_en(scan_en),
    .gclk   (crc_err_clk)
  );

  pbl_cg u_cg_ovr (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .en     (clear_ovr || (overrun && ovr_count != 16'hFFFF)),
    .test_en(scan_en),
    .gclk   (ovr_clk)
  );

  always_ff @(posedge crc_err_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      crc_err_count <= '0;
    end else if (clear_crc_err) begin
      crc_err_count <= '0;
    end else begin
      crc_err_count <= crc_err_count + 16'd1;
    end
  end

  always_ff @(posedge ovr_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ovr_count <= '0;
    end else if (clear_ovr) begin
      ovr_count <= '0;
    end else begin
      ovr_count <= ovr_count + 16'd1;
    end
  end

  // TRANSMIT CONTROL

  logic       acked;
  logic       not_ready;
  logic       start_send;
  logic [2:0] status_set;      // not-ready, done, error
  logic       data_load;
  logic [31:0] data_value;

  assign acked = tx_state == TxWaitAck && ack_ring;

  always_comb begin
    not_ready = 1'b0;
    if (act && !frame_local) begin
      not_ready = !smp_ready;
    end else if (tx_state == TxWaitIdle || (tx_state == TxWaitAck && !ack_ring)) begin
      not_ready = !smp_ready;
    end
  end

  assign start_send = forward || local_access || not_ready || acked;

  assign status_set[0] = bad_crc;
  assign status_set[1] = local_access || acked;
  assign status_set[2] = not_ready;

  assign data_load  = (local_access || acked) && !reg_write;
  assign data_value = acked ? reg_rdata : {16'h0000, local_value};

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      tx_state  <= TxIdle;
      tx_invert <= 1'b0;
      reg_req   <= 1'b0;
    end else begin
      if (start_send) begin
        tx_state <= TxSend;
        reg_req  <= 1'b0;
      end else if (act) begin
        tx_state <= ack_ring ? TxWaitIdle : TxWaitAck;
        reg_req  <= !ack_ring;
      end else if (tx_state == TxWaitIdle && !ack_ring) begin
        tx_state <= TxWaitAck;
        reg_req  <= 1'b1;
      end else if (tx_state == TxSend && tx_index == 4'd10) begin
        tx_state <= TxIdle;
      end
      if (decide && tx_state == TxIdle) begin
        tx_invert <= !rx_good;
      end
    end
  end

  // FRAME BUFFER WRITES

  // A received byte may replace slot j only once the frame being sent has
  // left it. A frame whose byte is held back this way completes while the
  // node is busy and is dropped, so nothing that is still needed is lost.
  logic [6:0]      rx_write;
  logic [6:0]      frame_load;
  logic [6:0][7:0] frame_next;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      rx_write[j] = (rx_start ? j == 0 : rx_byte && rx_index == 4'(j))
                    && (tx_state == TxIdle || (tx_state == TxSend && tx_index >= 4'(j)));
    end
  end

  // Status and data take precedence over a received byte in the same slot.
  always_comb begin
    frame_load = rx_write;
    for (int j = 0; j < 7; j++) begin
      frame_next[j] = in_data;
    end
    if (status_set != 3'b000) begin
      frame_load[2] = 1'b1;
      frame_next[2] = frame[2] | {5'b00000, status_set};
    end
    if (data_load) begin
      frame_load[6:3] = 4'b1111;
      {frame_next[3], frame_next[4], frame_next[5], frame_next[6]} = data_value;
    end
  end

  // The gates of the frame bytes stay shut during a ring reset, so a request
  // that has already crossed keeps its address and data.
  for (genvar j = 0; j < 7; j++) begin : gen_frame
    logic frame_clk;

    pbl_cg u_cg_frame (
      .clk    (clk_ring),
      .rst_n  (1'b1),
      .en     (frame_load[j]),
      .test_en(scan_en),
      .gclk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      frame[j] <= frame_next[j];
    end
  end

  // TRANSMITTER

  logic [7:0] tx_byte;

  always_comb begin
    case (tx_index)
      4'd0:    tx_byte = frame[0];
      4'd1:    tx_byte = frame[1];
      4'd2:    tx_byte = frame[2];
      4'd3:    tx_byte = frame[3];
      4'd4:    tx_byte = frame[4];
      4'd5:    tx_byte = frame[5];
      4'd6:    tx_byte = frame[6];
      default: tx_byte = tx_crc[31:24] ^ {8{tx_invert}};
    endcase
  end

  // Index and output byte are cleared after a frame, so their gate opens only
  // while sending and until they are zero.
  logic sending;
  logic tx_clk;
  logic tx_crc_clk;

  assign sending = tx_state == TxSend;

  pbl_cg u_cg_tx (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .en     (sending || ring_out_valid || tx_index != '0 || ring_out_data != '0),
    .test_en(scan_en),
    .gclk   (tx_clk)
  );

  pbl_cg u_cg_tx_crc (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .en     (sending),
    .test_en(scan_en),
    .gclk   (tx_crc_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      tx_index       <= '0;
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end else if (sending) begin
      tx_index       <= tx_index + 4'd1;
      ring_out_data  <= tx_byte;
      ring_out_valid <= 1'b1;
    end else begin
      tx_index       <= '0;
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge tx_crc_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      tx_crc <= '0;
    end else if (tx_index == 4'd0) begin
      tx_crc <= crc_step(32'hFFFF_FFFF, tx_byte);
    end else if (tx_index < 4'd7) begin
      tx_crc <= crc_step(tx_crc, tx_byte);
    end else begin
      tx_crc <= {tx_crc[23:0], 8'h00};
    end
  end

endmodule
