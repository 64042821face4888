// Top register file with the sample side of the ring access handshake.
module pbl_top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_req,        // ring domain
  input  logic [7:0]   reg_addr,       // held by the node while reg_req is high
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,      // no register is wider than 20 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [47:0]  tsc,
  input  logic [229:0] map,
  input  logic [3:0]   queue_drop,
  input  logic [3:0]   abandon_drop,
  output logic         xchg_en,
  output logic [7:0]   act_count,
  output logic [19:0]  age_limit,
  output logic         probe_pending,
  output logic [7:0]   probe_channel,
  input  logic         probe_done,
  input  logic [63:0]  probe_entry
);

  localparam logic [31:0] Ident = 32'h5042_4C54;

  // HANDSHAKE

  logic        access;
  logic [31:0] read_value;

  pbl_regif u_regif (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .request   (reg_req),
    .read_value(read_value),
    .access    (access),
    .ack       (reg_ack),
    .read_data (reg_rdata)
  );

  logic write_access;
  logic read_access;

  assign write_access = access && reg_write;
  assign read_access  = access && !reg_write;

  // READ MUX

  logic [255:0]      map_words;
  logic [3:0][15:0]  rec_drop;
  logic [15:0]       tsc_high;
  logic [63:0]       trk_entry;

  assign map_words = {26'd0, map};

  always_comb begin
    case (reg_addr)
      8'h00:   read_value = Ident;
      8'h01:   read_value = {31'd0, xchg_en};
      8'h02:   read_value = {24'd0, act_count};
      8'h03:   read_value = {12'd0, age_limit};
      8'h04:   read_value = tsc[31:0];
      8'h05:   read_value = {16'd0, tsc_high};
      8'h06:   read_value = {23'd0, probe_pending, probe_channel};
      8'h08,
      8'h09,
      8'h0A,
      8'h0B:   read_value = {16'd0, rec_drop[reg_addr[1:0]]};
      8'h0C:   read_value = trk_entry[31:0];
      8'h0D:   read_value = trk_entry[63:32];
      8'h10,
      8'h11,
      8'h12,
      8'h13,
      8'h14,
      8'h15,
      8'h16,
      8'h17:   read_value = map_words[32*reg_addr[2:0] +: 32];
      default: read_value = '0;
    endcase
  end

  // CONFIGURATION

  // The enables below decode reg_addr, which is held from the ring side across
  // the crossing, and take effect only with the synchronized access.
  logic act_count_clk;
  logic age_limit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xchg_en <= 1'b1;
    end else if (write_access && reg_addr == 8'h01) begin
      xchg_en <= reg_wdata[0];
    end
  end

  pbl_cg u_cg_act_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (write_access && reg_addr == 8'h02),
    .test_en(scan_en),
    .gclk   (act_count_clk)
  );

  always_ff @(posedge act_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_count <= 8'd4;
    end else begin
      act_count <= reg_wdata[7:0];
    end
  end

  pbl_cg u_cg_age_limit (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (write_access && reg_addr == 8'h03),
    .test_en(scan_en),
    .gclk   (age_limit_clk)
  );

  always_ff @(posedge age_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit <= 20'd112305;
    end else begin
      age_limit <= reg_wdata[19:0];
    end
  end

  // TIME STAMP HIGH LATCH

  logic tsc_high_clk;

  pbl_cg u_cg_tsc_high (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (read_access && reg_addr == 8'h04),
    .test_en(scan_en),
    .gclk   (tsc_high_clk)
  );

  always_ff @(posedge tsc_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      tsc_high <= '0;
    end else begin
      tsc_high <= tsc[47:32];
    end
  end

  // TRACKER PROBE

  logic probe_select;
  logic probe_channel_clk;
  logic trk_entry_clk;

  assign probe_select = write_access && reg_addr == 8'h06;

  // A TRK_SEL write at the third edge of a probe wins, so the new channel is
  // probed next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_pending <= 1'b0;
    end else if (probe_select) begin
      probe_pending <= 1'b1;
    end else if (probe_done) begin
      probe_pending <= 1'b0;
    end
  end

  pbl_cg u_cg_probe_channel (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (probe_select),
    .test_en(scan_en),
    .gclk   (probe_channel_clk)
  );

  always_ff @(posedge probe_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_channel <= '0;
    end else begin
      probe_channel <= reg_wdata[7:0];
    end
  end

  pbl_cg u_cg_trk_entry (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (probe_done),
    .test_en(scan_en),
    .gclk   (trk_entry_clk)
  );

  always_ff @(posedge trk_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_entry <= '0;
    end else begin
      trk_entry <= probe_entry;
    end
  end

  // DROP COUNTERS

  // A full queue and an abandoned operation can drop two records of one
  // partition at the same edge, so each counter adds up to two.
  for (genvar part = 0; part < 4; part++) begin : gen_drop
    logic        drop_clk;
    logic        drop_clear;
    logic [16:0] drop_sum;
    logic [15:0] count;

    assign drop_clear = write_access && reg_addr == 8'h08 + 8'(part);
    assign drop_sum   = {1'b0, count} + 17'(queue_drop[part]) + 17'(abandon_drop[part]);

    pbl_cg u_cg_rec_drop (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (drop_clear || queue_drop[part] || abandon_drop[part]),
      .test_en(scan_en),
      .gclk   (drop_clk)
    );

    always_ff @(posedge drop_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (drop_clear) begin
        count <= '0;
      end else begin
        count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      end
    end

    assign rec_drop[part] = count;
  end

endmodule
