module xw_bounds (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic [7:0]   reg_addr,
  input  logic         reg_write,
  input  logic [31:0]  reg_wdata,
  input  logic         cand_valid,
  input  logic [15:0]  cand_tc,
  input  logic [15:0]  cand_amp,
  input  logic [6:0]   cand_channel,
  input  logic [127:0] map_active,
  input  logic         modes_valid,
  input  logic [15:0]  modes_start,
  input  logic [15:0]  modes_end
);

  // OPENING RESET
  logic opening = 1'b1;

  always_ff @(posedge clk) begin
    opening <= 1'b0;
  end

  always_comb begin
    if (opening) begin
      assume (!rst_n);
    end
  end

  // INPUT REGISTER OF THE PARTITION
  // Only its valid flag and sample counter matter here.
  logic        sample_valid;
  logic [15:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_count <= sample_count + 16'(sample_valid);
    end
  end

  // REGISTERS
  // Ring accesses are free, so every register may change at any edge within
  // its own limits.
  logic [15:0]     t_high;
  logic [6:0]      tol;
  logic [8:0]      guard;
  logic [7:0][9:0] ext;

  pbl_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_id     (3'd0),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (),
    .reg_rdata   (),
    .det_en      (),
    .t_low       (),
    .t_high      (t_high),
    .t_modes     (),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .ppl_ovf_inc (1'b0),
    .win_full_inc(2'b00),
    .win_cut_inc (2'b00),
    .pulse_inc   (1'b0),
    .modes_inc   (1'b0)
  );

  // CANDIDATES AND MODE S WINDOWS
  // As mf_windows proves of the matched filter: a candidate comes at least 32
  // edges after the one before, and its time is 356 to 386 samples old. A
  // Mode S window starts 582 to 869 samples back and is at most 14,373
  // samples long. Amplitude, channel and map are free.
  function automatic logic [15:0] age_of(input logic [15:0] count);
    return sample_count - count;
  endfunction

  logic [5:0] since;     // edges since the last candidate, held at 63

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 6'd63;
    end else begin
      since <= cand_valid ? 6'd1 : since == 6'd63 ? since : since + 6'd1;
    end
  end

  always_comb begin
    if (rst_n && cand_valid) begin
      assume (sample_valid && since >= 6'd32 && age_of(cand_tc) >= 16'd356 && age_of(cand_tc) <= 16'd386);
    end
    if (rst_n && modes_valid) begin
      assume (sample_valid && age_of(modes_start) >= 16'd582 && age_of(modes_start) <= 16'd869);
      assume (16'(modes_end - modes_start) <= 16'd14373);
    end
  end

  // PULSE LIST AND WINDOWS
  logic        win_valid;
  logic [15:0] win_start;
  logic [15:0] win_end;

  pbl_ppl #(
    .PPL_DEPTH(8)
  ) u_ppl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_count    (sample_count),
    .cand_valid  (cand_valid),
    .cand_tc     (cand_tc),
    .cand_amp    (cand_amp),
    .cand_channel(cand_channel),
    .map_active  (map_active),
    .t_high      (t_high),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .win_valid   (win_valid),
    .win_start   (win_start),
    .win_end     (win_end),
    .rec_valid   (),
    .rec_channel (),
    .rec_amp     (),
    .rec_mode    (),
    .ovf         ()
  );

  logic        xw_valid;
  logic [15:0] xw_start;
  logic [15:0] xw_end;

  pbl_wgen u_wgen (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .pulse_valid  (win_valid),
    .pulse_start  (win_start),
    .pulse_end    (win_end),
    .modes_valid  (modes_valid),
    .modes_start  (modes_start),
    .modes_end    (modes_end),
    .partner_valid(1'b0),
    .partner_start(16'd0),
    .partner_end  (16'd0),
    .xw_valid     (xw_valid),
    .xw_start     (xw_start),
    .xw_end       (xw_end),
    .blank        (),
    .win_full_inc (),
    .win_cut_inc  ()
  );

  // BOUNDS AT THE PARTNER LIST
  // A window on xw_* was taken by the local list at the last edge w and
  // enters the partner list at w + 4, three edges after the J of the coming
  // edge here. There it must be at most 14,373 samples long and start at
  // most 5,263 samples after that J, in the modulo order.
  localparam logic [15:0] LengthMax = 16'd14373;
  localparam logic [15:0] LeadMax   = 16'd5263;

  logic [15:0] partner_judged;
  logic [15:0] xw_lead;

  assign partner_judged = u_wgen.judged_next + 16'd3;
  assign xw_lead        = xw_start - partner_judged;

  always_comb begin
    if (rst_n && xw_valid) begin
      bounds : assert (16'(xw_end - xw_start) <= LengthMax && (xw_lead <= LeadMax || xw_lead >= 16'h8000));
    end
  end

  // SEQUENCE OF THE PULSE LIST
  // As xw_control proves.
  logic [4:0] step;

  assign step = u_ppl.step;

  always_comb begin
    assume (guard <= 9'd287);
    for (int index = 0; index < 8; index++) begin
      assume (ext[index] <= 10'd736);
    end
    if (!sample_valid) begin
      assume (sample_count == '0 && since == 6'd63 && step == '0 && u_ppl.window_pending == '0);
      assume (!win_valid && !xw_valid && u_ppl.valid == '0);
    end
    assume (u_wgen.judged_next == (sample_valid ? sample_count - 16'd5642 : 16'(-5643)));
    assume (step <= 5'd18);
    if (step != '0) begin
      assume (6'(step) == since);
    end
    for (int spacing = 0; spacing < 3; spacing++) begin
      if ((step == 5'd18 || u_ppl.window_pending[spacing]) && u_ppl.winner[spacing].found) begin
        assume (u_ppl.survivor[spacing][u_ppl.winner[spacing].index]);
      end
      if (u_ppl.window_pending[spacing]) begin
        assume (u_ppl.winner[spacing].found);
      end
    end
    if (u_ppl.window_pending != '0) begin
      assume (step == '0 && since >= 6'd19 && since <= 6'd21);
      assume (since != 6'd20 || u_ppl.window_pending != 3'b111);
      assume (since != 6'd21 || (u_ppl.window_pending & (u_ppl.window_pending - 3'd1)) == '0);
    end
  end

  // AGES
  // Entries are written at least 375 samples after their tc and expire
  // 4,800 samples after it. The survivors of a pair test were valid at the
  // sixteenth edge after the candidate and are read up to the twenty-first,
  // one sample older at each edge.
  logic reading;

  assign reading = step == 5'd17 || step == 5'd18 || u_ppl.window_pending != '0;

  always_comb begin
    if (step != '0) begin
      assert (age_of(u_ppl.source_tc) >= 16'(356 + step) && age_of(u_ppl.source_tc) <= 16'(386 + step));
    end
    if (u_ppl.window_pending != '0) begin
      assert (age_of(u_ppl.source_tc) >= 16'd375 && age_of(u_ppl.source_tc) <= 16'd4783 + 16'(since));
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (u_ppl.valid[entry]) begin
        assert (age_of(u_ppl.entry_tc[entry]) >= 16'd375 && age_of(u_ppl.entry_tc[entry]) <= 16'd4799);
      end
      for (int spacing = 0; spacing < 3; spacing++) begin
        if (reading && u_ppl.survivor[spacing][entry]) begin
          assert (age_of(u_ppl.entry_tc[entry]) >= 16'd375
                  && age_of(u_ppl.entry_tc[entry]) <= 16'd4783 + 16'(since));
        end
      end
    end
    if (win_valid) begin
      assert (age_of(win_start) >= 16'd375 && age_of(win_start) <= 16'd6000);
      assert (16'(win_end - win_start) <= 16'd2046);
    end
    if (xw_valid) begin
      assert (age_of(xw_start) >= 16'd376 && age_of(xw_start) <= 16'd6001);
    end
  end

endmodule
