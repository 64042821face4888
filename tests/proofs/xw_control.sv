module xw_control (
`include "xw_harness.svh"

`include "opening_reset.svh"

  // SEQUENCE OF THE PULSE LIST
  // The pair test of a candidate runs at the first to eighteenth edges after
  // it and its windows follow at the nineteenth to twenty-first. The winners
  // read in that time are survivors of the test. xw_bounds takes these facts
  // as assumptions.
  logic [4:0] step;

  assign step = u_ppl.step;

  always_comb begin
    assert (guard <= 9'd287);
    for (int index = 0; index < 8; index++) begin
      assert (ext[index] <= 10'd736);
    end
    if (!sample_valid) begin
      assert (sample_count == '0 && since == 6'd63 && step == '0 && u_ppl.window_pending == '0);
      assert (!win_valid && !xw_valid && u_ppl.valid == '0);
    end
    assert (u_wgen.judged_next == (sample_valid ? sample_count - 16'd5642 : 16'(-5643)));
    assert (step <= 5'd18);
    if (step != '0) begin
      assert (6'(step) == since);
    end
    for (int spacing = 0; spacing < 3; spacing++) begin
      if ((step == 5'd18 || u_ppl.window_pending[spacing]) && u_ppl.winner[spacing].found) begin
        assert (u_ppl.survivor[spacing][u_ppl.winner[spacing].index]);
      end
      if (u_ppl.window_pending[spacing]) begin
        assert (u_ppl.winner[spacing].found);
      end
    end
    if (u_ppl.window_pending != '0) begin
      assert (step == '0 && since >= 6'd19 && since <= 6'd21);
      assert (since != 6'd20 || u_ppl.window_pending != 3'b111);
      assert (since != 6'd21 || (u_ppl.window_pending & (u_ppl.window_pending - 3'd1)) == '0);
    end
  end

endmodule
