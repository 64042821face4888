// Pending-pulse list with the pair test, blanking decision and record sequencing.
module pbl_ppl #(
  parameter int PPL_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [15:0]     in_count,       // counter of the sample in the partition input register
  input  logic            cand_valid,     // high after edge e_k + 28
  input  logic [15:0]     cand_tc,
  input  logic [15:0]     cand_amp,
  input  logic [6:0]      cand_channel,   // read after edge e_k + 44
  input  logic [127:0]    map_active,     // local copy of the active-channel map
  input  logic [15:0]     t_high,
  input  logic [6:0]      tol,
  input  logic [8:0]      guard,
  input  logic [7:0][9:0] ext,
  output logic            win_valid,      // loaded at e_k + 47 + i
  output logic [15:0]     win_start,
  output logic [15:0]     win_end,
  output logic            rec_valid,      // loaded at e_k + 47 + i
  output logic [6:0]      rec_channel,
  output logic [11:0]     rec_amp,
  output logic [2:0]      rec_mode,
  output logic            ovf             // one cycle per overwritten valid entry
);

  localparam int IndexWidth = (PPL_DEPTH > 1) ? $clog2(PPL_DEPTH) : 1;

  localparam logic [15:0] Spacing1 = 16'd1380;
  localparam logic [15:0] Spacing2 = 16'd3450;
  localparam logic [15:0] Spacing3 = 16'd4140;
  localparam logic [15:0] Lifetime = 16'd4800;

  // Steps count edges after the candidate's capture at e_k + 29.
  localparam logic [4:0] StepChannel  = 5'd16;
  localparam logic [4:0] StepNearest  = 5'd17;
  localparam logic [4:0] StepDecide   = 5'd18;

  typedef logic [IndexWidth-1:0] index_t;

  typedef struct packed {
    logic   found;
    index_t index;
    logic   blanked;
    logic   recorded;
  } winner_t;

  // Keeps the members whose distance bit is clear, unless there are none.
  function automatic logic [PPL_DEPTH-1:0] narrow(logic [PPL_DEPTH-1:0] set, logic [PPL_DEPTH-1:0] ones);
    logic [PPL_DEPTH-1:0] zeros;
    zeros = set & ~ones;
    return zeros != '0 ? zeros : set;
  endfunction

  function automatic logic [2:0] octave(logic [11:0] amp);
    for (int bit_index = 11; bit_index >= 5; bit_index--) begin
      if (amp[bit_index]) begin
        return 3'(bit_index - 4);
      end
    end
    return 3'd0;
  endfunction

  function automatic logic [2:0] lowest(logic [2:0] set);
    return set & (~set + 3'd1);
  endfunction

  // Callers pass the two lower spacings of a non-empty set.
  function automatic logic [1:0] first_of(logic [1:0] set);
    if (set[0]) begin
      return 2'd0;
    end
    if (set[1]) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // LIST STATE

  logic [PPL_DEPTH-1:0]        valid;
  logic [PPL_DEPTH-1:0][15:0]  entry_tc;
  logic [PPL_DEPTH-1:0][6:0]   entry_channel;
  logic [PPL_DEPTH-1:0][11:0]  entry_amp;       // a >> 4
  logic [PPL_DEPTH-1:0]        entry_blanked;
  logic [PPL_DEPTH-1:0]        entry_recorded;
  index_t                      write_index;

  // CANDIDATE

  logic [4:0]  step;
  logic [15:0] source_tc;       // tc of the window next in line, P's until the decision
  logic [2:0]  source_octave;
  logic [11:0] pulse_amp;
  logic        pulse_high;
  logic [6:0]  pulse_channel;
  logic [15:0] probe;           // P's tc minus the spacing under test

  logic        decide;
  logic [15:0] probe_base;
  logic [15:0] probe_spacing;

  assign decide = step == StepDecide;

  always_comb begin
    probe_base    = source_tc;
    probe_spacing = step == 5'd1 ? Spacing2 : Spacing3;
    if (cand_valid) begin
      probe_base    = cand_tc;
      probe_spacing = Spacing1;
    end
  end

  logic step_clk;
  logic pulse_clk;
  logic probe_clk;
  logic channel_clk;

  pbl_cg u_cg_step (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (cand_valid || step != '0),
    .test_en(scan_en),
    .gclk   (step_clk)
  );

  pbl_cg u_cg_pulse (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (cand_valid),
    .test_en(scan_en),
    .gclk   (pulse_clk)
  );

  pbl_cg u_cg_probe (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (cand_valid || step == 5'd1 || step == 5'd2),
    .test_en(scan_en),
    .gclk   (probe_clk)
  );

  pbl_cg u_cg_channel (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (step == StepChannel),
    .test_en(scan_en),
    .gclk   (channel_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (cand_valid) begin
      step <= 5'd1;
    end else if (decide) begin
      step <= '0;
    end else begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_amp  <= '0;
      pulse_high <= 1'b0;
    end else begin
      pulse_amp  <= cand_amp[15:4];
      pulse_high <= cand_amp > t_high;
    end
  end

  always_ff @(posedge probe_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe <= '0;
    end else begin
      probe <= probe_base - probe_spacing;
    end
  end

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_channel <= '0;
    end else begin
      pulse_channel <= cand_channel;
    end
  end

  // SPACING TEST

  // One spacing per edge at steps 1 to 3. An entry is within TOL of the
  // spacing when probe - tc fits in eight signed bits and its magnitude is at
  // most TOL. No entry can match two spacings.
  logic                       result_clk;
  logic [PPL_DEPTH-1:0][1:0]  match_code;       // spacing 1 to 3, 0 for none
  logic [PPL_DEPTH-1:0][6:0]  match_distance;   // |d - S|
  logic [PPL_DEPTH-1:0][15:0] deviation;
  logic [PPL_DEPTH-1:0][7:0]  magnitude;
  logic [PPL_DEPTH-1:0]       in_window;

  always_comb begin
    for (int entry = 0; entry < PPL_DEPTH; entry++) begin
      deviation[entry] = probe - entry_tc[entry];
      magnitude[entry] = deviation[entry][7] ? 8'(-deviation[entry][7:0]) : deviation[entry][7:0];
      in_window[entry] = (deviation[entry][15:7] == '0 || deviation[entry][15:7] == '1)
                         && magnitude[entry] <= {1'b0, tol};
    end
  end

  pbl_cg u_cg_result (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (step != '0 && step <= 5'd3),
    .test_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_code     <= '0;
      match_distance <= '0;
    end else begin
      for (int entry = 0; entry < PPL_DEPTH; entry++) begin
        if (step == 5'd1 || in_window[entry]) begin
          match_code[entry]     <= in_window[entry] ? step[1:0] : 2'd0;
          match_distance[entry] <= magnitude[entry][6:0];
        end
      end
    end
  end

  // NEAREST MATCH

  // A search from the top distance bit down narrows the same-channel entries
  // of each spacing to the nearest ones, and the lowest index among them wins.
  // Bits 6 to 4 are taken before the register, bits 3 to 0 after it.
  logic                            survivor_clk;
  logic                            winner_clk;
  logic [6:0][PPL_DEPTH-1:0]       distance_bits;
  logic [2:0][PPL_DEPTH-1:0]       survivor;
  logic [2:0][PPL_DEPTH-1:0]       survivor_next;
  logic [2:0][PPL_DEPTH-1:0]       nearest;
  logic [2:0][PPL_DEPTH-1:0]       chosen;
  winner_t [2:0]                   winner;
  winner_t [2:0]                   winner_next;

  always_comb begin
    for (int entry = 0; entry < PPL_DEPTH; entry++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        distance_bits[bit_index][entry] = match_distance[entry][bit_index];
      end
    end
    for (int spacing = 0; spacing < 3; spacing++) begin
      for (int entry = 0; entry < PPL_DEPTH; entry++) begin
        survivor_next[spacing][entry] = valid[entry] && match_code[entry] == 2'(spacing + 1)
                                        && entry_channel[entry] == cand_channel;
      end
      for (int bit_index = 6; bit_index >= 4; bit_index--) begin
        survivor_next[spacing] = narrow(survivor_next[spacing], distance_bits[bit_index]);
      end
    end
  end

  always_comb begin
    for (int spacing = 0; spacing < 3; spacing++) begin
      nearest[spacing] = survivor[spacing];
      for (int bit_index = 3; bit_index >= 0; bit_index--) begin
        nearest[spacing] = narrow(nearest[spacing], distance_bits[bit_index]);
      end
      chosen[spacing]               = nearest[spacing] & (~nearest[spacing] + 1'b1);
      winner_next[spacing].found    = nearest[spacing] != '0;
      winner_next[spacing].index    = '0;
      winner_next[spacing].blanked  = |(chosen[spacing] & entry_blanked);
      winner_next[spacing].recorded = |(chosen[spacing] & entry_recorded);
      for (int entry = 0; entry < PPL_DEPTH; entry++) begin
        if (chosen[spacing][entry]) begin
          winner_next[spacing].index = winner_next[spacing].index | index_t'(entry);
        end
      end
    end
  end

  pbl_cg u_cg_survivor (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (step == StepChannel),
    .test_en(scan_en),
    .gclk   (survivor_clk)
  );

  pbl_cg u_cg_winner (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (step == StepNearest),
    .test_en(scan_en),
    .gclk   (winner_clk)
  );

  always_ff @(posedge survivor_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor <= '0;
    end else begin
      survivor <= survivor_next;
    end
  end

  always_ff @(posedge winner_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner <= '0;
    end else begin
      winner <= winner_next;
    end
  end

  // DECISION

  logic [2:0] found;
  logic       matched;
  logic       active;
  logic       insert;
  logic       blank_single;
  logic [2:0] need_window;
  logic [2:0] need_record;

  always_comb begin
    for (int spacing = 0; spacing < 3; spacing++) begin
      found[spacing]       = winner[spacing].found;
      need_window[spacing] = winner[spacing].found && !winner[spacing].blanked;
      need_record[spacing] = winner[spacing].found && !winner[spacing].recorded;
    end
    matched      = |found;
    active       = map_active[pulse_channel];
    insert       = decide && !matched;
    blank_single = pulse_high || active;
  end

  // ENTRIES

  // An entry expires at the edge that loads the sample 4,800 past its tc, one
  // past in_count. Entries are written about 390 samples after their tc, so
  // the low 13 bits first match at the lifetime.
  logic [12:0]          horizon;
  logic [PPL_DEPTH-1:0] expiring;
  logic                 valid_clk;

  assign horizon = 13'(in_count + 16'd1 - Lifetime);

  always_comb begin
    for (int entry = 0; entry < PPL_DEPTH; entry++) begin
      expiring[entry] = entry_tc[entry][12:0] == horizon;
    end
  end

  // The valid bits are one word behind one gate. An expiry opens it only for
  // a bit that is still set.
  pbl_cg u_cg_valid (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (insert || decide || (valid & expiring) != '0),
    .test_en(scan_en),
    .gclk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int entry = 0; entry < PPL_DEPTH; entry++) begin
        if (expiring[entry]) begin
          valid[entry] <= 1'b0;
        end
      end
      for (int spacing = 0; spacing < 3; spacing++) begin
        if (decide && found[spacing]) begin
          valid[winner[spacing].index] <= 1'b0;
        end
      end
      if (insert) begin
        valid[write_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      ovf         <= 1'b0;
    end else begin
      if (insert) begin
        write_index <= write_index == index_t'(PPL_DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      ovf <= insert && valid[write_index];
    end
  end

  for (genvar entry = 0; entry < PPL_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [15:0] tc;
    logic [6:0]  channel;
    logic [11:0] amp;
    logic        blanked;
    logic        recorded;

    pbl_cg u_cg (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (insert && write_index == index_t'(entry)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        tc       <= '0;
        channel  <= '0;
        amp      <= '0;
        blanked  <= 1'b0;
        recorded <= 1'b0;
      end else begin
        tc       <= source_tc;
        channel  <= pulse_channel;
        amp      <= pulse_amp;
        blanked  <= blank_single;
        recorded <= pulse_high;
      end
    end

    assign entry_tc[entry]       = tc;
    assign entry_channel[entry]  = channel;
    assign entry_amp[entry]      = amp;
    assign entry_blanked[entry]  = blanked;
    assign entry_recorded[entry] = recorded;
  end

  // WINDOW SEQUENCE

  // The window register takes the source at the decision and at every edge
  // after it while matched entries wait. The source then moves on to the next
  // waiting entry in spacing order.
  logic [2:0]  window_pending;
  logic [2:0]  window_next;
  logic        window_load;
  index_t      window_index;
  logic [10:0] reach;

  always_comb begin
    window_next  = decide ? need_window : window_pending & ~lowest(window_pending);
    window_load  = decide || window_pending != '0;
    window_index = winner[first_of(window_next[1:0])].index;
    reach        = 11'(ext[source_octave]) + 11'(guard);
  end

  logic source_clk;
  logic window_clk;

  pbl_cg u_cg_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (cand_valid || (window_load && window_next != '0)),
    .test_en(scan_en),
    .gclk   (source_clk)
  );

  pbl_cg u_cg_window (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (window_load),
    .test_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_tc     <= '0;
      source_octave <= '0;
    end else if (cand_valid) begin
      source_tc     <= cand_tc;
      source_octave <= octave(cand_amp[15:4]);
    end else begin
      source_tc     <= entry_tc[window_index];
      source_octave <= octave(entry_amp[window_index]);
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= '0;
      win_start      <= '0;
      win_end        <= '0;
    end else begin
      window_pending <= window_next;
      win_start      <= source_tc - 16'(reach);
      win_end        <= source_tc + 16'(reach);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= decide ? matched || blank_single : window_pending != '0;
    end
  end

  // RECORD SEQUENCE

  logic [2:0] record_pending;
  logic [1:0] record_spacing;

  assign record_spacing = first_of(record_pending[1:0]);

  logic record_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (decide) begin
      rec_valid <= matched || pulse_high;
    end else begin
      rec_valid <= record_pending != '0;
    end
  end

  pbl_cg u_cg_record (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (decide || record_pending != '0),
    .test_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= '0;
      rec_channel    <= '0;
      rec_amp        <= '0;
      rec_mode       <= '0;
    end else if (decide) begin
      record_pending <= need_record;
      rec_channel    <= pulse_channel;
      rec_amp        <= pulse_amp;
      rec_mode       <= matched ? 3'(first_of(found[1:0])) + 3'd1 : 3'd0;
    end else begin
      record_pending <= record_pending & ~lowest(record_pending);
      rec_amp        <= entry_amp[winner[record_spacing].index];
      rec_mode       <= 3'(record_spacing) + 3'd1;
    end
  end

  // CHECKS

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(cand_valid && (step != '0 || window_pending != '0 || record_pending != '0)));

  for (genvar first = 0; first < 3; first++) begin : g_distinct
    for (genvar second = first + 1; second < 3; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(winner[first].found && winner[second].found && winner[first].index == winner[second].index));
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
