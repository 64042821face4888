// Matched filter, peak fit and Mode S preamble correlator on the decimated power.
module pbl_mf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [15:0] dec_pw,
  input  logic        det_en,
  input  logic [15:0] t_low,
  input  logic [17:0] t_modes,
  input  logic [2:0]  modes_edge,
  input  logic [8:0]  guard,
  output logic        cand_valid,     // one cycle per candidate, counts PULSE_CNT
  output logic [15:0] cand_tc,
  output logic [15:0] cand_amp,
  output logic        modes_valid,    // one cycle per preamble, counts MODES_CNT
  output logic [15:0] modes_start,
  output logic [15:0] modes_end
);

  // SCHEDULE

  // Slot 0 is the cycle after the history shift. Sample k is filtered in
  // slots 4 to 15 and fitted in slots 1 to 7 of sample k + 1.
  logic [3:0]  slot;
  logic [11:0] dec_count;    // decimated samples received
  logic        count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= dec_valid ? 4'd0 : slot + 4'd1;
    end
  end

  pbl_cg u_cg_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (dec_valid),
    .test_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_count <= '0;
    end else begin
      dec_count <= dec_count + 12'd1;
    end
  end

  // POWER HISTORY

  logic              hist_clk;
  logic [44:0][15:0] hist;        // hist[j] = pw[k - j]

  pbl_cg u_cg_hist (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (dec_valid),
    .test_en(scan_en),
    .gclk   (hist_clk)
  );

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist <= '0;
    end else begin
      hist <= {hist[43:0], dec_pw};
    end
  end

  // FILTER

  // y is updated as y[k - 1] plus the sum over j = 0 to 19 of
  // (h[j] - h[j - 1]) (pw[k - j] - pw[k - 41 + j]). The weights are 1 to 4,
  // and 11 for j = 0, which is taken as 8 and 3 in two slots, so a product is
  // at most two shifted copies. The sum starts from the zero history at reset
  // and stays exact.
  localparam int STEP [20] = '{11, 2, 2, 3, 3, 3, 3, 3, 4, 3, 4, 3, 4, 3, 3, 2, 3, 2, 1, 1};

  // {odd, shift}: weight = odd + 2^shift, with shift 0 standing for no copy
  function automatic logic [2:0] weight_code(int weight);
    case (weight)
      1:       return 3'b100;
      2:       return 3'b001;
      3:       return 3'b101;
      4:       return 3'b010;
      default: return 3'b011;
    endcase
  endfunction

  // Lane 0 takes j = 0 twice and 1 to 9 in slots 4 to 14, lane 1 takes j = 10
  // to 19 in slots 4 to 13.
  logic [15:0] near0;
  logic [15:0] far0;
  logic [15:0] near1;
  logic [15:0] far1;
  logic [2:0]  code0_sel;
  logic [2:0]  code1_sel;

  always_comb begin
    near0     = '0;
    far0      = '0;
    near1     = '0;
    far1      = '0;
    code0_sel = '0;
    code1_sel = '0;
    if (slot == 4'd4) begin
      near0     = hist[0];
      far0      = hist[41];
      code0_sel = weight_code(8);
    end
    for (int j = 0; j < 10; j++) begin
      if (slot == 4'(j + 5)) begin
        near0     = hist[j];
        far0      = hist[41 - j];
        code0_sel = weight_code(j == 0 ? 3 : STEP[j]);
      end
      if (slot == 4'(j + 4)) begin
        near1     = hist[10 + j];
        far1      = hist[31 - j];
        code1_sel = weight_code(STEP[10 + j]);
      end
    end
  end

  logic signed [16:0] diff0;
  logic signed [16:0] diff1;
  logic [2:0]         code0;
  logic [2:0]         code1;
  logic signed [19:0] copy0;
  logic signed [19:0] copy1;
  logic [26:0]        acc;       // y[k] from slot 0 to slot 5 of sample k + 1

  assign copy0 = code0[1:0] == 2'd0 ? 20'sd0 : 20'(diff0) <<< code0[1:0];
  assign copy1 = code1[1:0] == 2'd0 ? 20'sd0 : 20'(diff1) <<< code1[1:0];

  // Both lanes load zero codes and zero differences outside slots 4 to 14,
  // and the sum adds nothing while both codes are zero.
  logic lanes_clk;
  logic acc_clk;

  pbl_cg u_cg_lanes (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     ((slot >= 4'd4 && slot <= 4'd14) || code0 != '0 || code1 != '0 || diff0 != '0 || diff1 != '0),
    .test_en(scan_en),
    .gclk   (lanes_clk)
  );

  pbl_cg u_cg_acc (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (code0 != '0 || code1 != '0),
    .test_en(scan_en),
    .gclk   (acc_clk)
  );

  always_ff @(posedge lanes_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff0 <= '0;
      diff1 <= '0;
      code0 <= '0;
      code1 <= '0;
    end else begin
      diff0 <= $signed({1'b0, near0}) - $signed({1'b0, far0});
      diff1 <= $signed({1'b0, near1}) - $signed({1'b0, far1});
      code0 <= code0_sel;
      code1 <= code1_sel;
    end
  end

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc
           + (code0[2] ? 27'(diff0) : 27'd0) + 27'(copy0)
           + (code1[2] ? 27'(diff1) : 27'd0) + 27'(copy1);
    end
  end

  // PEAK TEST

  // y stays below 2^27, so m = y >> 11 never reaches the limit of 65,535.
  logic [15:0] m_now;
  logic [15:0] m_last;        // m[k - 1]
  logic [15:0] m_prev;        // m[k - 2], then y1 of the fit
  logic [16:0] den_sum;
  logic        peak;
  logic        d_neg;
  logic [15:0] abs_d;
  logic [16:0] den;

  assign m_now   = acc[26:11];
  assign den_sum = {m_last, 1'b0} - {1'b0, m_prev} - {1'b0, m_now};

  logic peak_clk;

  pbl_cg u_cg_peak (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (slot == 4'd1),
    .test_en(scan_en),
    .gclk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_last <= '0;
      m_prev <= '0;
      peak   <= 1'b0;
      d_neg  <= 1'b0;
      abs_d  <= '0;
      den    <= '0;
    end else begin
      m_last <= m_now;
      m_prev <= m_last;
      peak   <= m_prev < m_last && m_last >= m_now;
      d_neg  <= m_now < m_prev;
      abs_d  <= m_now < m_prev ? m_prev - m_now : m_now - m_prev;
      den    <= den_sum;
    end
  end

  // FRACTION

  // Restoring division of 8 |d| by den, one quotient bit in each of slots 2 to
  // 5. At a peak rem_in stays below 2 den, so the difference keeps its sign in
  // 18 bits.
  logic [17:0] rem_in;
  logic [17:0] rem_diff;
  logic        rem_ge;
  logic [16:0] rem;
  logic [3:0]  quot;

  assign rem_in   = slot == 4'd2 ? {2'b0, abs_d} : {rem, 1'b0};
  assign rem_diff = rem_in - {1'b0, den};
  assign rem_ge   = !rem_diff[17];

  logic [13:0] dq;            // (|d| q) >> 6
  logic [13:0] dq_next;
  logic        quot_clk;
  logic        rem_clk;
  logic        product_clk;

  assign dq_next = 14'((20'(abs_d) * 20'(quot)) >> 6);

  // The product is recomputed at every edge, so its gate opens on a change.
  pbl_cg u_cg_product (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (dq_next != dq),
    .test_en(scan_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      dq <= '0;
    end else begin
      dq <= dq_next;
    end
  end

  // A zero remainder stays zero until slot 2 loads |d|.
  pbl_cg u_cg_rem (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (slot == 4'd2 || rem != '0),
    .test_en(scan_en),
    .gclk   (rem_clk)
  );

  always_ff @(posedge rem_clk or negedge rst_n) begin
    if (!rst_n) begin
      rem <= '0;
    end else begin
      rem <= rem_ge ? rem_diff[16:0] : rem_in[16:0];
    end
  end

  pbl_cg u_cg_quot (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (slot >= 4'd2 && slot <= 4'd5),
    .test_en(scan_en),
    .gclk   (quot_clk)
  );

  always_ff @(posedge quot_clk or negedge rst_n) begin
    if (!rst_n) begin
      quot <= '0;
    end else begin
      quot <= {quot[2:0], rem_ge};
    end
  end

  // CANDIDATE

  // dec_count is k + 2 in slot 7, so 16 k - 328 is 16 dec_count - 360. The
  // amplitude stays below 59,422 and needs no limit.
  logic [15:0]       amp;
  logic signed [4:0] frac;
  logic [15:0]       tc;
  logic              cand_fire;

  assign amp       = m_prev + {2'b0, dq};
  assign frac      = d_neg ? -$signed({1'b0, quot}) : $signed({1'b0, quot});
  assign tc        = {dec_count, 4'd0} - 16'd360 + 16'(frac);
  assign cand_fire = slot == 4'd7 && peak && det_en && amp > t_low;

  logic cand_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= cand_fire;
    end
  end

  // The amplitude test stays behind the gate, which opens at every peak, to
  // keep the adder and comparator off the gate's enable.
  pbl_cg u_cg_cand (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (slot == 4'd7 && peak),
    .test_en(scan_en),
    .gclk   (cand_clk)
  );

  always_ff @(posedge cand_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_tc  <= '0;
      cand_amp <= '0;
    end else if (cand_fire) begin
      cand_tc  <= tc;
      cand_amp <= amp;
    end
  end

  // MODE S CORRELATOR

  // Preamble k - 4 is decided in slot 2 of sample k + 1, once its trailing
  // edge box B[k + 1] is complete. In slots 0 to 15 the pulse lane sums the
  // boxes B[k - 4], B[k - 11], B[k - 29] and B[k - 36] and keeps the smallest.
  // In slots 1 to 8 the gap lane sums B[k - 18] and B[k - 24] and keeps the
  // larger. The edge lane sums the leading edge box B[k - 41] in slots 1 to 4,
  // then starts B[k + 1], which slot 0 of sample k + 1 completes with
  // pw[k + 1]. Slot 1 of sample k + 1 tests all three terms.
  localparam int PULSE_TAP [16] = '{4, 5, 6, 7, 11, 12, 13, 14, 29, 30, 31, 32, 36, 37, 38, 39};
  localparam int GAP_TAP [8] = '{18, 19, 20, 21, 24, 25, 26, 27};
  localparam int EDGE_TAP [16] = '{0, 41, 42, 43, 44, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2};

  logic [15:0] pulse_tap;
  logic [15:0] gap_tap;
  logic [15:0] edge_tap;
  logic        pulse_start;
  logic        box_start;

  always_comb begin
    pulse_tap = '0;
    gap_tap   = '0;
    edge_tap  = '0;
    for (int s = 0; s < 16; s++) begin
      if (slot == 4'(s)) begin
        pulse_tap = hist[PULSE_TAP[s]];
      end
      if (slot == 4'(s) && (s <= 4 || s >= 13)) begin
        edge_tap = hist[EDGE_TAP[s]];
      end
    end
    for (int s = 1; s <= 8; s++) begin
      if (slot == 4'(s)) begin
        gap_tap = hist[GAP_TAP[s - 1]];
      end
    end
  end

  assign pulse_start = slot[1:0] == 2'd0;
  assign box_start   = slot[1:0] == 2'd1;

  logic [17:0] pulse_box;
  logic [17:0] pulse_min;
  logic [17:0] gap_box;
  logic [17:0] gap_max;
  logic [17:0] edge_box;
  logic [17:0] edge_lead;     // B[k - 41], held from slot 5
  logic        over_level;
  logic        over_gap;
  logic        over_edge;
  logic [9:0]  holdoff;
  logic        modes_fire;

  logic gap_clk;
  logic edge_clk;
  logic pulse_clk;
  logic limit_clk;

  // P > E 2^MODES_EDGE holds when P clears either edge box, so the two boxes
  // are tested apart and no minimum of them is formed before slot 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_box  <= '0;
      over_level <= 1'b0;
      over_gap   <= 1'b0;
      over_edge  <= 1'b0;
    end else begin
      pulse_box  <= (pulse_start ? 18'd0 : pulse_box) + 18'(pulse_tap);
      over_level <= pulse_min > t_modes;
      over_gap   <= {1'b0, pulse_min} > {gap_max, 1'b0};
      over_edge  <= 25'(pulse_min) > (25'(edge_lead) << modes_edge)
                 || 25'(pulse_min) > (25'(edge_box) << modes_edge);
    end
  end

  // The gap lane adds nothing after slot 8, so its box changes only in
  // slots 1 to 8 and at a box start.
  pbl_cg u_cg_gap (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (box_start || (slot >= 4'd1 && slot <= 4'd8)),
    .test_en(scan_en),
    .gclk   (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_box <= '0;
    end else begin
      gap_box <= (box_start ? 18'd0 : gap_box) + 18'(gap_tap);
    end
  end

  // The edge lane adds nothing in slots 5 to 12, so its gate stays shut there.
  pbl_cg u_cg_edge (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (slot <= 4'd4 || slot >= 4'd13),
    .test_en(scan_en),
    .gclk   (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_box <= '0;
    end else begin
      edge_box <= (box_start ? 18'd0 : edge_box) + 18'(edge_tap);
    end
  end

  // The limits stay behind their gates, which open at the slots that may load
  // them, to keep the box comparisons off the gates' enables.
  pbl_cg u_cg_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (pulse_start),
    .test_en(scan_en),
    .gclk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_min <= '0;
    end else if (slot == 4'd4 || pulse_box < pulse_min) begin
      pulse_min <= pulse_box;
    end
  end

  pbl_cg u_cg_limit (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (slot == 4'd5 || slot == 4'd9),
    .test_en(scan_en),
    .gclk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_lead <= '0;
      gap_max   <= '0;
    end else begin
      if (slot == 4'd5) begin
        edge_lead <= edge_box;
      end
      if (slot == 4'd5 || (slot == 4'd9 && gap_box > gap_max)) begin
        gap_max <= gap_box;
      end
    end
  end

  // A detection blocks the next 863 decimated samples. dec_count is k + 2 in
  // slot 2, so 16 (k - 39) is 16 dec_count - 656.
  assign modes_fire = slot == 4'd2 && over_level && over_gap && over_edge && det_en && holdoff == 10'd0;

  logic holdoff_clk;
  logic modes_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modes_valid <= 1'b0;
    end else begin
      modes_valid <= modes_fire;
    end
  end

  pbl_cg u_cg_holdoff (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (modes_fire || (slot == 4'd2 && holdoff != 10'd0)),
    .test_en(scan_en),
    .gclk   (holdoff_clk)
  );

  pbl_cg u_cg_modes (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (modes_fire),
    .test_en(scan_en),
    .gclk   (modes_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (modes_fire) begin
      holdoff <= 10'd863;
    end else begin
      holdoff <= holdoff - 10'd1;
    end
  end

  always_ff @(posedge modes_clk or negedge rst_n) begin
    if (!rst_n) begin
      modes_start <= '0;
      modes_end   <= '0;
    end else begin
      modes_start <= {dec_count, 4'd0} - 16'd656 - 16'(guard);
      modes_end   <= {dec_count, 4'd0} + 16'd13143 + 16'(guard);
    end
  end

  // CHECKS

  // Range facts behind the fit: den is positive at a peak, q lies in 0 to 8,
  // and the amplitude fits 16 bits.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot == 4'd2 && peak && (den == '0 || {1'b0, abs_d} > den)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(cand_fire && (quot > 4'd8 || {1'b0, m_prev} + {3'b0, dq} > 17'd65535)));

  // Correlator terms in slot 1, one sample after their boxes were summed.
  // The leading edge box has left the history by then and is checked while
  // it is held. The history is passed to box_at, because a function that
  // reads it directly sees the values after the edge, not the sampled ones.
  function automatic logic [17:0] box_at(logic [44:0][15:0] words, int newest);
    return 18'(words[newest]) + 18'(words[newest + 1]) + 18'(words[newest + 2]) + 18'(words[newest + 3]);
  endfunction

  function automatic logic [17:0] smaller(logic [17:0] a, logic [17:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [17:0] larger(logic [17:0] a, logic [17:0] b);
    return a > b ? a : b;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot == 4'd1 && pulse_min != smaller(smaller(box_at(hist, 5), box_at(hist, 12)),
                                           smaller(box_at(hist, 30), box_at(hist, 37)))));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot == 4'd1 && gap_max != larger(box_at(hist, 19), box_at(hist, 25))));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot == 4'd1 && edge_box != box_at(hist, 0)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot >= 4'd6 && edge_lead != box_at(hist, 41)));

  // Hold-off: no detection while it runs, and 863 after each one.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(modes_fire && holdoff != 10'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(modes_valid && holdoff != 10'd863));
  assert property (@(posedge clk) disable iff (!rst_n)
    holdoff <= 10'd863);
  // verilator lint_on SYNCASYNCNET

endmodule
