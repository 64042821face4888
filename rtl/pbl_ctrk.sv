// Channel tracker: record queues, three-edge entry updates, the ageing sweep and probes.
module pbl_ctrk (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       rec_valid,
  input  logic [3:0][6:0]  rec_channel,
  input  logic [3:0][11:0] rec_amp,
  input  logic [3:0][2:0]  rec_mode,
  input  logic [47:10]     tsc,
  input  logic             stamp_clear,
  input  logic             flushing,
  input  logic [7:0]       act_count,
  input  logic [19:0]      age_limit,
  input  logic             probe_pending,  // TRK_SEL pending bit
  input  logic [7:0]       probe_channel,
  output logic [3:0]       queue_drop,     // record met a full queue
  output logic [3:0]       abandon_drop,   // record lost to a time-stamp reset
  output logic             map_write,
  output logic [7:0]       map_index,      // global channel
  output logic             map_bit,
  output logic [14:0]      map_word,       // third edge follows on channels 16w to 16w + 15
  output logic [1:0]       map_band,       // third edge follows in the sub-band
  output logic             probe_done,     // third edge of a probe follows
  output logic [63:0]      probe_entry
);

  localparam int Channels = 115;
  localparam int Entries  = 2 * Channels;
  localparam int Words    = (Entries + 15) / 16;

  // RECORD QUEUES

  logic [3:0][3:0][7:0]  queue_index;
  logic [3:0][3:0][11:0] queue_amp;
  logic [3:0][3:0][2:0]  queue_mode;
  logic [3:0][1:0]       queue_head;
  logic [3:0][1:0]       queue_tail;
  logic [3:0][2:0]       queue_count;
  logic [3:0]            queue_ready;
  logic [3:0]            queue_push;
  logic [3:0]            queue_pop;

  logic       start;
  logic       start_record;
  logic       start_probe;
  logic [1:0] pick;

  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      queue_ready[queue] = queue_count[queue] != 3'd0;
      queue_drop[queue]  = rec_valid[queue] && queue_count[queue] == 3'd4;
      queue_push[queue]  = rec_valid[queue] && queue_count[queue] != 3'd4;
      queue_pop[queue]   = start_record && pick == 2'(queue);
    end
  end

  // Streams 2 and 3 carry the upper sub-band.
  for (genvar queue = 0; queue < 4; queue++) begin : gen_queue
    for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
      logic        slot_clk;
      logic [7:0]  index;
      logic [11:0] amp;
      logic [2:0]  mode;

      pbl_cg u_cg_queue (
        .clk    (clk),
        .rst_n  (rst_n),
        .en     (queue_push[queue] && queue_tail[queue] == 2'(slot)),
        .test_en(scan_en),
        .gclk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          index <= '0;
          amp   <= '0;
          mode  <= '0;
        end else begin
          index <= {1'b0, rec_channel[queue]} + (queue >= 2 ? 8'(Channels) : 8'd0);
          amp   <= rec_amp[queue];
          mode  <= rec_mode[queue];
        end
      end

      assign queue_index[queue][slot] = index;
      assign queue_amp[queue][slot]   = amp;
      assign queue_mode[queue][slot]  = mode;
    end
  end

  // QUEUE POINTERS

  logic       tail_clk;
  logic       head_clk;
  logic       count_clk;
  logic [1:0] last_served;

  pbl_cg u_cg_queue_tail (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (|queue_push),
    .test_en(scan_en),
    .gclk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else begin
      for (int queue = 0; queue < 4; queue++) begin
        queue_tail[queue] <= queue_tail[queue] + 2'(queue_push[queue]);
      end
    end
  end

  pbl_cg u_cg_queue_head (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (start_record),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      last_served <= 2'd3;
    end else begin
      for (int queue = 0; queue < 4; queue++) begin
        queue_head[queue] <= queue_head[queue] + 2'(queue_pop[queue]);
      end
      last_served <= pick;
    end
  end

  pbl_cg u_cg_queue_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (|queue_push || start_record),
    .test_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      for (int queue = 0; queue < 4; queue++) begin
        queue_count[queue] <= queue_count[queue] + 3'(queue_push[queue]) - 3'(queue_pop[queue]);
      end
    end
  end

  // OPERATION START

  logic       reading;     // between the first and second edge
  logic       updating;    // between the second and third edge
  logic       start_ageing;
  logic [7:0] sweep;
  logic [7:0] start_index;

  assign start        = !reading && !updating && !stamp_clear && !flushing;
  assign start_record = start && |queue_ready;
  assign start_probe  = start && !(|queue_ready) && probe_pending;
  assign start_ageing = start && !(|queue_ready) && !probe_pending;

  // Round robin from the queue after the one served last
  always_comb begin
    pick = last_served;
    for (int step = 4; step >= 1; step--) begin
      if (queue_ready[2'(last_served + 2'(step))]) begin
        pick = 2'(last_served + 2'(step));
      end
    end
  end

  logic [7:0] idle_index;

  assign idle_index  = probe_pending ? probe_channel : sweep;
  assign start_index = start_record ? queue_index[pick][queue_head[pick]] : idle_index;

  logic sweep_clk;

  pbl_cg u_cg_sweep (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (start_ageing),
    .test_en(scan_en),
    .gclk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= sweep == 8'(Entries - 1) ? 8'd0 : sweep + 8'd1;
    end
  end

  // OPERATION REGISTERS

  logic [Entries-1:0] entry_valid;
  logic [255:0]       entry_valid_read;    // defined beyond the last channel
  logic               op_record;
  logic               op_probe;
  logic [1:0]         op_queue;
  logic [7:0]         op_index;
  logic [11:0]        op_amp;
  logic [2:0]         op_mode;
  logic               op_entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      updating <= 1'b0;
    end else if (stamp_clear) begin
      reading  <= 1'b0;
      updating <= 1'b0;
    end else begin
      reading  <= start;
      updating <= reading;
    end
  end

  assign entry_valid_read = 256'(entry_valid);

  logic op_clk;

  pbl_cg u_cg_op (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (start),
    .test_en(scan_en),
    .gclk   (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_record      <= 1'b0;
      op_probe       <= 1'b0;
      op_queue       <= '0;
      op_index       <= '0;
      op_amp         <= '0;
      op_mode        <= '0;
      op_entry_valid <= 1'b0;
    end else begin
      op_record      <= start_record;
      op_probe       <= start_probe;
      op_queue       <= pick;
      op_index       <= start_index;
      op_amp         <= queue_amp[pick][queue_head[pick]];
      op_mode        <= queue_mode[pick][queue_head[pick]];
      op_entry_valid <= entry_valid_read[start_index];
    end
  end

  // ENTRY MEMORY

  logic [63:0] ram_rdata;
  logic [63:0] ram_wdata;
  logic [63:0] entry;
  logic        ram_write;

  assign ram_write = updating && op_record && !stamp_clear;

  pbl_trk_ram u_ram (
    .clk  (clk),
    .read (start),
    .write(ram_write),
    .addr (updating ? op_index : start_index),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  logic entry_clk;

  pbl_cg u_cg_entry (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (reading),
    .test_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= ram_rdata;
    end
  end

  // ENTRY UPDATE

  logic [37:0] arrival;
  logic [9:0]  mean_step;
  logic [10:0] count;
  logic [11:0] mean;

  assign arrival   = tsc[47:10];
  assign mean_step = 10'(({1'b0, op_amp} - {1'b0, entry[14:3]}) >> 3);

  // AGEING TEST

  // (arrival now - arrival stored) mod 2^38 > AGE_LIMIT is split at bit 20, so
  // that no 38-bit subtraction follows the entry register. The high part must
  // equal the borrow of the low part, and the low part is compared with the
  // limit through one three-input sum.
  logic [19:0] stamp_low;
  logic [17:0] stamp_high;
  logic [19:0] stored_low;
  logic [17:0] stored_high;
  logic        borrow;
  logic [1:0]  margin;           // sign bits of stamp_low - stored_low - AGE_LIMIT - 1
  logic        low_over;
  logic        high_over;
  logic        expired;

  assign stamp_low   = arrival[19:0];
  assign stamp_high  = arrival[37:20];
  assign stored_low  = entry[45:26];
  assign stored_high = entry[63:46];
  assign borrow      = stored_low > stamp_low;
  assign margin      = 2'(({2'b00, stamp_low} - {2'b00, stored_low} - {2'b00, age_limit} - 22'd1) >> 20);
  assign low_over    = borrow ? !margin[1] || margin[0] : !margin[1];
  assign high_over   = borrow ? stored_high != 18'(stamp_high - 18'd1) : stored_high != stamp_high;
  assign expired     = op_entry_valid && !op_probe && (high_over || low_over);

  always_comb begin
    if (!op_entry_valid) begin
      count = 11'd1;
      mean  = op_amp;
    end else begin
      count = entry[25:15] == 11'd2047 ? 11'd2047 : entry[25:15] + 11'd1;
      mean  = entry[14:3] + {{2{mean_step[9]}}, mean_step};
    end
  end

  assign ram_wdata = {arrival, count, mean, op_mode};

  // ENTRY VALID AND MAP

  assign map_write = updating && !stamp_clear && (op_record || expired);
  assign map_index = op_index;
  assign map_bit   = op_record && count >= 11'(act_count);

  // The word and sub-band enables are decoded from op_index. A register copy
  // of them could disagree with op_index after power-up, and the gates could
  // then no longer be proved to act as the tracker's own load enables.
  always_comb begin
    for (int word = 0; word < Words; word++) begin
      map_word[word] = updating && op_index[7:4] == 4'(word);
    end
  end

  assign map_band = {updating && op_index >= 8'(Channels), updating && op_index < 8'(Channels)};

  // Whether an ageing step clears its bit is only known from the entry read at
  // the second edge, so a word's gate opens at every third edge on that word
  // and the write itself still selects the bit.
  logic [Entries-1:0] entry_valid_next;

  always_comb begin
    entry_valid_next = entry_valid;
    if (stamp_clear) begin
      entry_valid_next = '0;
    end else if (map_write) begin
      entry_valid_next[op_index] = op_record;
    end
  end

  for (genvar word = 0; word < Words; word++) begin : gen_valid
    localparam int Low  = 16 * word;
    localparam int High = Low + 15 < Entries ? Low + 15 : Entries - 1;

    logic              word_clk;
    logic [High-Low:0] bits;

    pbl_cg u_cg_entry_valid (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (stamp_clear || map_word[word]),
      .test_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= entry_valid_next[High:Low];
      end
    end

    assign entry_valid[High:Low] = bits;
  end

  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      abandon_drop[queue] = stamp_clear && (reading || updating) && op_record && op_queue == 2'(queue);
    end
  end

  // PROBE

  // Never-written rows read unknown, so an empty entry is returned as zero.
  assign probe_done  = updating && op_probe && !stamp_clear && op_index == probe_channel;
  assign probe_entry = op_entry_valid ? entry : 64'd0;

  // ASSERTIONS

  always_ff @(posedge clk) begin
    ram_single_access : assert (!(start && ram_write));
  end

endmodule
