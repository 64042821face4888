// Local and partner window lists and the blank lookup of the judged sample.
module pbl_wgen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,          // scan_en, opens the entry clock gates
  // local windows from the pair test and the Mode S correlator
  input  logic        pulse_valid,
  input  logic [15:0] pulse_start,
  input  logic [15:0] pulse_end,
  input  logic        modes_valid,
  input  logic [15:0] modes_start,
  input  logic [15:0] modes_end,
  // partner windows from the xw_in pin register
  input  logic        partner_valid,
  input  logic [15:0] partner_start,
  input  logic [15:0] partner_end,
  // local window as written, one edge later
  output logic        xw_valid,
  output logic [15:0] xw_start,
  output logic [15:0] xw_end,
  output logic        blank,            // the judged sample lies in a window
  output logic [1:0]  win_full_inc,
  output logic [1:0]  win_cut_inc
);

  localparam int Lists   = 2;           // local, partner
  localparam int Entries = 16;

  // J(w) = w - R - 5644, taken modulo 2^16
  localparam logic [15:0] JudgedAtR = 16'(-5644);

  // a < b in the modulo 2^16 order
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  // JUDGED SAMPLE COUNTERS

  // judged is J of the last edge and serves the lookup; judged_next is J of
  // the coming edge and serves the writes.
  logic [15:0] judged;
  logic [15:0] judged_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged      <= JudgedAtR;
      judged_next <= JudgedAtR + 16'd1;
    end else begin
      judged      <= judged_next;
      judged_next <= judged_next + 16'd1;
    end
  end

  // WRITE PORTS

  logic [Lists-1:0]       in_valid;
  logic [Lists-1:0][15:0] in_start;
  logic [Lists-1:0][15:0] in_end;

  assign in_valid[0] = pulse_valid || modes_valid;
  assign in_start[0] = modes_valid ? modes_start : pulse_start;
  assign in_end[0]   = modes_valid ? modes_end : pulse_end;

  assign in_valid[1] = partner_valid;
  assign in_start[1] = partner_start;
  assign in_end[1]   = partner_end;

  // The window bounds follow the write port at every edge but change rarely,
  // so their gate opens only on a change.
  logic xw_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xw_valid <= 1'b0;
    end else begin
      xw_valid <= in_valid[0];
    end
  end

  pbl_cg u_cg_xw (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (in_start[0] != xw_start || in_end[0] != xw_end),
    .test_en(test_en),
    .gclk   (xw_clk)
  );

  always_ff @(posedge xw_clk or negedge rst_n) begin
    if (!rst_n) begin
      xw_start <= '0;
      xw_end   <= '0;
    end else begin
      xw_start <= in_start[0];
      xw_end   <= in_end[0];
    end
  end

  // LISTS

  logic [Lists-1:0] list_hit;
  logic [Lists-1:0] list_full;
  logic [Lists-1:0] list_cut;

  for (genvar list = 0; list < Lists; list++) begin : gen_list
    logic [Entries-1:0]       valid;
    logic [Entries-1:0][15:0] start;
    logic [Entries-1:0][15:0] stop;
    logic [Entries-1:0]       expiring;
    logic [Entries-1:0]       free;
    logic [Entries-1:0]       lowest_free;
    logic [Entries-1:0]       hit;

    // Entry L, the one written last, with a copy of its bounds
    logic [Entries-1:0] last;
    logic [15:0]        last_start;
    logic [15:0]        last_end;
    logic               last_valid;
    logic               last_live;

    // A valid entry never ends before the judged sample, so it expires at
    // the edge after the one at which its end is judged.
    for (genvar entry = 0; entry < Entries; entry++) begin : gen_flags
      assign expiring[entry] = valid[entry] && stop[entry] == judged;
      assign free[entry]     = !valid[entry] || expiring[entry];
      assign hit[entry]      = valid[entry] && !earlier(judged, start[entry]);
    end

    always_comb begin
      logic taken;
      taken = 1'b0;
      for (int entry = 0; entry < Entries; entry++) begin
        lowest_free[entry] = free[entry] && !taken;
        taken = taken || free[entry];
      end
    end

    assign last_live = last_valid && last_end != judged;

    // Drop or cut at the judged sample
    logic        drop;
    logic        cut;
    logic [15:0] cut_start;

    assign drop      = earlier(in_end[list], judged_next);
    assign cut       = earlier(in_start[list], judged_next);
    assign cut_start = cut ? judged_next : in_start[list];

    // Overlap or touch with L. A cut window starts at J, which a live L
    // never ends before.
    logic        touch_low;
    logic        touch_high;
    logic        overlap;
    logic [15:0] hull_start;
    logic [15:0] hull_end;

    assign touch_low  = cut || !earlier(last_end + 16'd1, in_start[list]);
    assign touch_high = !earlier(in_end[list] + 16'd1, last_start);
    assign overlap    = last_live && touch_low && touch_high;

    // A full list moves L's start up to J first, so the hull stays under
    // half the counter range and the modulo compares hold.
    logic [15:0] base_start;

    assign base_start = (!overlap && earlier(last_start, judged_next)) ? judged_next : last_start;
    assign hull_start = earlier(cut_start, base_start) ? cut_start : base_start;
    assign hull_end   = earlier(last_end, in_end[list]) ? in_end[list] : last_end;

    // Lowest free entry, else L grows. With no entry free every entry is
    // live, L among them.
    logic                accept;
    logic                merge;
    logic                fresh;
    logic [Entries-1:0]  load;
    logic [15:0]         write_start;
    logic [15:0]         write_end;

    assign accept      = in_valid[list] && !drop;
    assign merge       = accept && (overlap || free == '0);
    assign fresh       = accept && !merge;
    assign load        = merge ? last : fresh ? lowest_free : '0;
    assign write_start = merge ? hull_start : cut_start;
    assign write_end   = merge ? hull_end : in_end[list];

    assign list_cut[list]  = in_valid[list] && (drop || cut);
    assign list_full[list] = accept && !overlap && free == '0;
    assign list_hit[list]  = hit != '0;

    logic valid_clk;
    logic last_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_valid <= 1'b0;
      end else begin
        last_valid <= accept || last_live;
      end
    end

    // The valid word changes only with a write or an expiry.
    pbl_cg u_cg_valid (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (in_valid[list] || expiring != '0),
      .test_en(test_en),
      .gclk   (valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= load | (valid & ~expiring);
      end
    end

    // L's gate opens with the write port's valid, which comes from registers.
    // The drop and merge tests come too late for the gate and stay as the
    // registers' own conditions.
    pbl_cg u_cg_last (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (in_valid[list]),
      .test_en(test_en),
      .gclk   (last_clk)
    );

    always_ff @(posedge last_clk or negedge rst_n) begin
      if (!rst_n) begin
        last       <= Entries'(1);
        last_start <= '0;
        last_end   <= '0;
      end else begin
        if (fresh) begin
          last <= lowest_free;
        end
        if (accept) begin
          last_start <= write_start;
          last_end   <= write_end;
        end
      end
    end

    for (genvar entry = 0; entry < Entries; entry++) begin : gen_entry
      logic entry_clk;

      pbl_cg u_cg (
        .clk    (clk),
        .rst_n  (rst_n),
        .en     (load[entry]),
        .test_en(test_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          start[entry] <= '0;
          stop[entry]  <= '0;
        end else begin
          start[entry] <= write_start;
          stop[entry]  <= write_end;
        end
      end
    end
  end

  // LOOKUP AND COUNTS

  assign blank        = list_hit != '0;
  assign win_full_inc = 2'(list_full[0]) + 2'(list_full[1]);
  assign win_cut_inc  = 2'(list_cut[0]) + 2'(list_cut[1]);

  // The Mode S window is written at e_k + 8 and pair windows from e_k + 48,
  // which never meet.
  assert property (@(posedge clk) disable iff (!rst_n) !(pulse_valid && modes_valid));

endmodule
