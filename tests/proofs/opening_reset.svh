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
