module xw_bounds (
`include "xw_harness.svh"

`include "opening_reset.svh"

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
