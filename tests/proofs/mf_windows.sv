module mf_windows (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        reg_req,
  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata
);

  `include "opening_reset.svh"

  // INPUT REGISTER OF THE PARTITION
  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [15:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      sample_count <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_i     <= in_i;
      sample_q     <= in_q;
      sample_count <= sample_count + 16'(sample_valid);
    end
  end

  // REGISTERS
  // Ring accesses are free, so every register may change at any edge within
  // its own limits.
  logic            det_en;
  logic [15:0]     t_low;
  logic [17:0]     t_modes;
  logic [2:0]      modes_edge;
  logic [8:0]      guard;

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
    .det_en      (det_en),
    .t_low       (t_low),
    .t_high      (),
    .t_modes     (t_modes),
    .modes_edge  (modes_edge),
    .tol         (),
    .guard       (guard),
    .ext         (),
    .ppl_ovf_inc (1'b0),
    .win_full_inc(2'b00),
    .win_cut_inc (2'b00),
    .pulse_inc   (1'b0),
    .modes_inc   (1'b0)
  );

  // DETECTION
  logic               dec_valid;
  logic               dec_dump;
  logic [15:0]        dec_pw;
  logic signed [11:0] dec_lr;
  logic signed [11:0] dec_li;

  pbl_fe u_fe (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (sample_valid),
    .in_phase (sample_count[3:0]),
    .in_i     (sample_i),
    .in_q     (sample_q),
    .dec_valid(dec_valid),
    .dec_dump (dec_dump),
    .dec_pw   (dec_pw),
    .dec_lr   (dec_lr),
    .dec_li   (dec_li)
  );

  logic        cand_valid;
  logic [15:0] cand_tc;
  logic [15:0] cand_amp;
  logic        modes_valid;
  logic [15:0] modes_start;
  logic [15:0] modes_end;

  pbl_mf u_mf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .dec_valid  (dec_valid),
    .dec_pw     (dec_pw),
    .det_en     (det_en),
    .t_low      (t_low),
    .t_modes    (t_modes),
    .modes_edge (modes_edge),
    .guard      (guard),
    .cand_valid (cand_valid),
    .cand_tc    (cand_tc),
    .cand_amp   (cand_amp),
    .modes_valid(modes_valid),
    .modes_start(modes_start),
    .modes_end  (modes_end)
  );

  // CANDIDATES AND MODE S WINDOWS
  // Ages are counted in samples back from the one in the input register. A
  // candidate comes at least 32 edges after the one before, and its time is
  // 356 to 386 samples old. A Mode S window starts 662 to 949 samples back
  // and is at most 14,373 samples long.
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
    if (cand_valid) begin
      assert (sample_valid && since >= 6'd32 && age_of(cand_tc) >= 16'd356 && age_of(cand_tc) <= 16'd386);
    end
    if (modes_valid) begin
      assert (sample_valid && age_of(modes_start) >= 16'd662 && age_of(modes_start) <= 16'd949);
      assert (16'(modes_end - modes_start) <= 16'd14373);
    end
  end

  // INDUCTION HELPERS
  always_comb begin
    assert (guard <= 9'd287);
  end

  // Schedule. Edges since the reset, held at 20, and the same count modulo
  // 16. The first decimated sample comes at edge 19, in slot 3, and every
  // later one in slot 15.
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

  assign slot = u_mf.slot;

  always_comb begin
    assert (age <= 5'd20);
    if (young) begin
      assert (phase == 4'(age) && slot == phase && u_mf.hist == '0 && u_mf.dec_count == '0);
      assert (sample_count == (age == 5'd0 ? 16'd0 : 16'(age - 5'd1)));
      assert (u_mf.acc == '0 && u_mf.diff0 == '0 && u_mf.diff1 == '0);
      assert (u_mf.m_last == '0 && u_mf.m_prev == '0 && !u_mf.peak);
      assert (u_mf.pulse_box == '0 && u_mf.pulse_min == '0 && !u_mf.over_level);
      assert (!cand_valid && !modes_valid);
    end else begin
      assert (slot == phase - 4'd4);
      assert (16'({u_mf.dec_count, 4'd0}) + 16'(slot) == sample_count - 16'd3);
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

  // Peaks. A registered peak leaves m[k - 1] at most m[k - 2], so the next
  // decimated sample holds none.
  always_comb begin
    if (u_mf.peak) begin
      assert (u_mf.m_prev >= u_mf.m_last);
    end
    assert (since != '0);
    if (since <= 6'd31) begin
      assert (!young && slot == 4'(since + 6'd8));
    end
    if (since >= 6'd1 && since <= 6'd9) begin
      assert (u_mf.peak);
    end
    if (since >= 6'd10 && since <= 6'd25) begin
      assert (!u_mf.peak);
    end
    if (cand_valid) begin
      assert (!young && slot == 4'd8 && u_mf.peak);
    end
    if (modes_valid) begin
      assert (!young && slot == 4'd3);
    end
  end

endmodule
