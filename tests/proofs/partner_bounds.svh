  // JUDGED SAMPLE
  // J of the coming edge, counted from the reset as the specification
  // defines it and not taken from the design.
  logic [15:0] judged_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged_next <= 16'(-5643);
    end else begin
      judged_next <= judged_next + 16'd1;
    end
  end

  // PARTNER WINDOW BOUNDS
  // A partner window that the list takes at an edge is at most 14,373
  // samples long and starts at most 5,263 samples after the J of that edge,
  // in the modulo order, as xw_bounds proves of the sending partition. The
  // bounds are assumed at every step of the model, because only the steps
  // before a rising edge reach a register.
  localparam logic [15:0] LengthMax = 16'd14373;
  localparam logic [15:0] LeadMax   = 16'd5263;

  logic [15:0] partner_length;
  logic [15:0] partner_lead;

  assign partner_length = partner_end - partner_start;
  assign partner_lead   = partner_start - judged_next;

  always_comb begin
    if (rst_n && partner_valid) begin
      assume (partner_length <= LengthMax);
      assume (partner_lead <= LeadMax || partner_lead >= 16'h8000);
    end
  end
