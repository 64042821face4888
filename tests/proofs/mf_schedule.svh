  // SCHEDULE
  // Edges since the reset, held at 20, and the same count modulo 16. The
  // first decimated sample comes at edge 19, in slot 3, and every later one
  // in slot 15.
  logic [4:0] age;
  logic [3:0] phase;
  logic       young;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age   <= '0;
      phase <= '0;
    end else begin
      age   <= age == 5'd20 ? age : age + 5'd1;
      phase <= phase + 4'd1;
    end
  end

  assign young = age < 5'd20;

  logic [3:0] slot;

  assign slot = u_gold.slot;

  always_comb begin
    assert (age <= 5'd20);
    if (young) begin
      assert (phase == 4'(age) && slot == phase && u_gold.hist == '0 && u_gold.dec_count == '0);
      assert (sample_count == (age == 5'd0 ? 16'd0 : 16'(age - 5'd1)));
    end else begin
      assert (slot == phase - 4'd4);
    end
    assert (sample_valid == (age >= 5'd1));
    if (age >= 5'd1) begin
      assert (sample_count[3:0] == phase - 4'd1);
    end
    assert (u_fe.prod_valid == (age >= 5'd2));
    if (age >= 5'd2) begin
      assert (u_fe.prod_phase == phase - 4'd2);
    end
    assert (u_fe.dump == (age >= 5'd18 && phase == 4'd2));
    assert (dec_valid == (age >= 5'd19 && phase == 4'd3));
  end
