  // RESET LENGTH
  // Only a reset that holds a rising edge of clk after the one at which it
  // fell is considered, and once a shorter one has happened nothing more is
  // compared. The plan's shortest reset, 120 ns at the pin, holds at least 13
  // edges of clk_smp, so this is the weaker assumption.
  logic clk_last;
  logic rst_last;
  logic edge_in_reset;
  logic short_reset;
  logic excused;

  initial begin
    clk_last = 1'b0;
    rst_last = 1'b0;
    edge_in_reset = 1'b0;
    excused = 1'b0;
  end

  always @($global_clock) begin
    clk_last <= clk;
    rst_last <= rst_n;
    if (rst_n) begin
      edge_in_reset <= 1'b0;
    end else if (clk && !clk_last && !rst_last) begin
      edge_in_reset <= 1'b1;
    end
    if (short_reset) begin
      excused <= 1'b1;
    end
  end

  assign short_reset = rst_n && !rst_last && !edge_in_reset;
