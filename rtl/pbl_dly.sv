// Sample delay line on four interleaved SRAM banks, 5,632 samples deep.
module pbl_dly (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,    // partition input register
  input  logic [7:0] in_i,
  input  logic [7:0] in_q,
  output logic       out_valid,   // sample n loaded at R + n + 5644
  output logic [7:0] out_i,
  output logic [7:0] out_q
);

  localparam logic [10:0] FillWords = 11'd1408;
  localparam logic [8:0]  ReadAhead = 9'd160;   // 352 rows back, modulo 512

  // PACKER

  logic [1:0]       phase;   // sample position in its word
  logic [10:0]      word;    // word being packed, modulo 2,048
  logic             word_done;
  logic [3:0]       lane_clk;
  logic [3:0][15:0] lane;

  assign word_done = in_valid && phase == 2'd3;

  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (in_valid) begin
      phase <= phase + 2'd1;
    end
  end

  pbl_cg u_cg_word (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (word_done),
    .test_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word + 11'd1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic [15:0] sample;

    pbl_cg u_cg (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (in_valid && phase == 2'(index)),
      .test_en(scan_en),
      .gclk   (lane_clk[index])
    );

    always_ff @(posedge lane_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else begin
        sample <= {in_i, in_q};
      end
    end

    assign lane[index] = sample;
  end

  // BANK SCHEDULE

  // Each word is written in the cycle after it is packed, and the read of the
  // word 1,408 places older follows two cycles later in the same bank.
  logic       write_slot;
  logic       gap_slot;
  logic       read_slot;
  logic       filled;
  logic [1:0] bank;
  logic [1:0] bank_prior;   // bank of the read still in the pipeline
  logic [8:0] row;

  logic schedule_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      gap_slot   <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      write_slot <= word_done;
      gap_slot   <= write_slot;
      read_slot  <= gap_slot && filled;
    end
  end

  pbl_cg u_cg_schedule (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (word_done || write_slot),
    .test_en(scan_en),
    .gclk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled     <= 1'b0;
      bank       <= '0;
      bank_prior <= '0;
      row        <= '0;
    end else if (word_done) begin
      bank       <= word[1:0];
      bank_prior <= bank;
      row        <= word[10:2];
      if (word == FillWords) begin
        filled <= 1'b1;
      end
    end else begin
      row <= row + ReadAhead;
    end
  end

  // BANKS

  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0][63:0] bank_data;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      bank_read[index]  = read_slot && bank == 2'(index);
      bank_write[index] = write_slot && bank == 2'(index);
    end
  end

  pbl_bank u_bank0 (
    .clk  (clk),
    .read (bank_read[0]),
    .write(bank_write[0]),
    .addr (row),
    .wdata(lane),
    .rdata(bank_data[0])
  );

  pbl_bank u_bank1 (
    .clk  (clk),
    .read (bank_read[1]),
    .write(bank_write[1]),
    .addr (row),
    .wdata(lane),
    .rdata(bank_data[1])
  );

  pbl_bank u_bank2 (
    .clk  (clk),
    .read (bank_read[2]),
    .write(bank_write[2]),
    .addr (row),
    .wdata(lane),
    .rdata(bank_data[2])
  );

  pbl_bank u_bank3 (
    .clk  (clk),
    .read (bank_read[3]),
    .write(bank_write[3]),
    .addr (row),
    .wdata(lane),
    .rdata(bank_data[3])
  );

  // verilator lint_off SYNCASYNCNET
  for (genvar index = 0; index < 4; index++) begin : g_no_collision
    assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[index] && bank_write[index]));
  end
  // verilator lint_on SYNCASYNCNET

  // BANK READ REGISTERS

  logic [3:0]       capture;
  logic             captured;
  logic             merge;
  logic             ready;   // first delayed word has reached the mux register
  logic [3:0]       hold_clk;
  logic [3:0][63:0] hold;

  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      merge    <= 1'b0;
    end else begin
      captured <= |capture;
      merge    <= captured;
    end
  end

  // The capture flags are zero between reads, so the gate opens only for the
  // read and the edge that clears them.
  pbl_cg u_cg_capture (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (read_slot || capture != '0),
    .test_en(scan_en),
    .gclk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= bank_read;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_hold
    logic [63:0] data;

    pbl_cg u_cg (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (capture[index]),
      .test_en(scan_en),
      .gclk   (hold_clk[index])
    );

    always_ff @(posedge hold_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= bank_data[index];
      end
    end

    assign hold[index] = data;
  end

  // BANK MUX

  // The mux register loads two edges after the bank register rather than one,
  // so that it still holds the word when its last sample is unpacked.
  logic             merge_clk;
  logic [3:0][15:0] merged;

  pbl_cg u_cg_merge (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (merge),
    .test_en(scan_en),
    .gclk   (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= '0;
      ready  <= 1'b0;
    end else begin
      merged <= hold[bank_prior];
      ready  <= 1'b1;
    end
  end

  // UNPACKER

  // The sample leaving is 5,642 behind the one being packed, two lanes back.
  logic [1:0] unpack;

  assign unpack = phase - 2'd2;

  logic out_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ready;
    end
  end

  // Consecutive samples are often equal, so the gate opens only on a change.
  pbl_cg u_cg_out (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (ready && merged[unpack] != {out_i, out_q}),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      {out_i, out_q} <= merged[unpack];
    end
  end

endmodule
