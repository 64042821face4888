// Self-checking testbench of pbl_top against the reference model's vectors.
module pbl_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_SMP = 49152;
  localparam int MAX_RING = 12288;
  localparam int MAX_REPORT = 12;

  localparam longint SMP_FIRST_PS = 10000;
  localparam longint SMP_PERIOD_PS = 8695;
  localparam longint RING_FIRST_PS = 13001;
  localparam longint RING_PERIOD_PS = 40000;
  localparam longint COMMON_PERIOD_PS = 69560000;  // 8,000 sample and 1,739 ring periods
  localparam longint DRIVE_PS = 2000;
  localparam longint SAMPLE_PS = 100;
  localparam longint WATCHDOG_PS = 1000000;

  // CLOCKS AND RESETS
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_ring_n = 1'b1;

  // PORTS
  logic [63:0] ddc = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_ts_reset = 1'b0;
  logic [3:0] scan_in = '0;

  logic [63:0] chn;
  logic [3:0] chn_blank;
  logic chn_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [3:0] scan_out;

  pbl_top dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ddc_s0_i       (ddc[7:0]),
    .ddc_s0_q       (ddc[15:8]),
    .ddc_s1_i       (ddc[23:16]),
    .ddc_s1_q       (ddc[31:24]),
    .ddc_s2_i       (ddc[39:32]),
    .ddc_s2_q       (ddc[47:40]),
    .ddc_s3_i       (ddc[55:48]),
    .ddc_s3_q       (ddc[63:56]),
    .chn_s0_i       (chn[7:0]),
    .chn_s0_q       (chn[15:8]),
    .chn_s1_i       (chn[23:16]),
    .chn_s1_q       (chn[31:24]),
    .chn_s2_i       (chn[39:32]),
    .chn_s2_q       (chn[47:40]),
    .chn_s3_i       (chn[55:48]),
    .chn_s3_q       (chn[63:56]),
    .chn_s0_blank   (chn_blank[0]),
    .chn_s1_blank   (chn_blank[1]),
    .chn_s2_blank   (chn_blank[2]),
    .chn_s3_blank   (chn_blank[3]),
    .chn_valid      (chn_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_ts_reset  (ring_ts_reset),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE FILES
  // Bit 64 of a stimulus line and bits 71:69 of an expected line are never
  // set by a case file, so the images are filled with them first and a file
  // that ends early is caught at its last line.
  logic [64:0] ddc_mem [0:MAX_SMP-1];
  logic [11:0] ring_mem [0:MAX_RING-1];
  logic [71:0] exp_smp_mem [0:MAX_SMP-1];
  logic [11:0] exp_ring_mem [0:MAX_RING-1];

  typedef struct {
    longint at_ps;
    bit ring;
    bit level;
  } reset_event_t;

  string case_names [$];
  string case_name = "";
  string case_dir;
  real period_ns;
  int smp_cycles;
  int ring_cycles;
  int marker_cycle;
  int steady_from;
  int steady_to;
  reset_event_t reset_events [$];

  longint case_start = 0;
  longint deadline = 0;

  int smp_errors;
  int ring_errors;
  string first_error;
  int valid_cycles;
  int latency;

  // The simulator ends the run only after the current time step, so a
  // failing process stops here and the verdict checks the flag first.
  bit failed = 1'b0;

  task automatic fail_now(input string why);
    if (!failed) begin
      if (case_name == "") $display("BENCH FAIL %s", why);
      else $display("BENCH FAIL %s: %s", case_name, why);
    end
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  function automatic string fields_of(input logic [68:0] diff);
    string text = "";
    for (int k = 0; k < 4; k++) begin
      if (diff[16*k +: 16] != 0) text = {text, $sformatf(" s%0d_data", k)};
      if (diff[64 + k]) text = {text, $sformatf(" s%0d_blank", k)};
    end
    if (diff[68]) text = {text, " valid"};
    return text;
  endfunction

  task automatic split_names(input string list);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != "+") continue;
      if (i == from) fail_now({"empty case name in +test=", list});
      case_names.push_back(list.substr(from, i - 1));
      from = i + 1;
    end
  endtask

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail_now({"cannot open ", path});
    $fclose(fd);
  endtask

  task automatic read_meta(input string path);
    int fd;
    int code;
    int value;
    logic [8*32-1:0] key;
    smp_cycles = 0;
    ring_cycles = 0;
    marker_cycle = -1;
    steady_from = -1;
    steady_to = -1;
    fd = $fopen(path, "r");
    if (fd == 0) fail_now({"cannot open ", path});
    while (!$feof(fd)) begin
      key = '0;
      code = $fscanf(fd, "%s %d\n", key, value);
      if (code == -1) break;
      if (code != 2) fail_now({"unparsed line in ", path});
      if (key == "smp_cycles") smp_cycles = value;
      else if (key == "ring_cycles") ring_cycles = value;
      else if (key == "latency_marker_cycle") marker_cycle = value;
      else if (key == "steady_from") steady_from = value;
      else if (key == "steady_to") steady_to = value;
    end
    $fclose(fd);
  endtask

  // Reset events are read ahead of the run. An event after the case's last
  // check would never be played, so it is refused.
  task automatic read_resets(input string path);
    int fd;
    int code;
    int level;
    longint at_ps;
    longint last_check_ps;
    logic [8*8-1:0] domain;
    last_check_ps = SMP_FIRST_PS + SMP_PERIOD_PS * (smp_cycles - 1) - SAMPLE_PS;
    if (RING_FIRST_PS + RING_PERIOD_PS * (ring_cycles - 1) - SAMPLE_PS > last_check_ps)
      last_check_ps = RING_FIRST_PS + RING_PERIOD_PS * (ring_cycles - 1) - SAMPLE_PS;

    reset_events.delete();
    at_ps = 1;
    fd = $fopen(path, "r");
    if (fd == 0) fail_now({"cannot open ", path});
    while (!$feof(fd)) begin
      reset_event_t next;
      domain = '0;
      code = $fscanf(fd, "%d %s %d\n", next.at_ps, domain, level);
      if (code == -1) break;
      if (code != 3) fail_now({"unparsed line in ", path});
      if (next.at_ps < at_ps) fail_now($sformatf("reset event at %0d ps out of order", next.at_ps));
      if (next.at_ps >= last_check_ps)
        fail_now($sformatf("reset event at %0d ps after the last check at %0d ps", next.at_ps, last_check_ps));
      if (domain == "smp") next.ring = 1'b0;
      else if (domain == "ring") next.ring = 1'b1;
      else fail_now($sformatf("unknown reset domain in event at %0d ps", next.at_ps));
      next.level = level[0];
      reset_events.push_back(next);
      at_ps = next.at_ps;
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    case_name = name;
    case_dir = {"tests/cases/vectors/", name, "/"};
    read_meta({case_dir, "meta.txt"});
    if (smp_cycles < 1 || smp_cycles > MAX_SMP)
      fail_now($sformatf("smp_cycles %0d out of range in %smeta.txt", smp_cycles, case_dir));
    if (ring_cycles < 1 || ring_cycles > MAX_RING)
      fail_now($sformatf("ring_cycles %0d out of range in %smeta.txt", ring_cycles, case_dir));
    need_file({case_dir, "ddc.hex"});
    need_file({case_dir, "exp_smp.hex"});
    need_file({case_dir, "ring.hex"});
    need_file({case_dir, "exp_ring.hex"});
    need_file({case_dir, "resets.txt"});

    for (int t = 0; t < MAX_SMP; t++) begin
      ddc_mem[t] = {1'b1, 64'h0};
      exp_smp_mem[t] = {3'b111, 69'h0};
    end
    for (int r = 0; r < MAX_RING; r++) begin
      ring_mem[r] = 12'hC00;
      exp_ring_mem[r] = 12'hE00;
    end
    $readmemh({case_dir, "ddc.hex"}, ddc_mem, 0, smp_cycles - 1);
    $readmemh({case_dir, "exp_smp.hex"}, exp_smp_mem, 0, smp_cycles - 1);
    $readmemh({case_dir, "ring.hex"}, ring_mem, 0, ring_cycles - 1);
    $readmemh({case_dir, "exp_ring.hex"}, exp_ring_mem, 0, ring_cycles - 1);
    if (ddc_mem[smp_cycles - 1][64] || exp_smp_mem[smp_cycles - 1][71:69] != 0)
      fail_now({"short sample file in ", case_dir});
    if (ring_mem[ring_cycles - 1][11:10] != 0 || exp_ring_mem[ring_cycles - 1][11:9] != 0)
      fail_now({"short ring file in ", case_dir});

    read_resets({case_dir, "resets.txt"});
  endtask

  // CLOCKS
  initial begin
    #(SMP_FIRST_PS);
    forever begin
      clk_smp = 1'b1;
      #4347;
      clk_smp = 1'b0;
      #4348;
    end
  end

  initial begin
    #(RING_FIRST_PS);
    forever begin
      clk_ring = 1'b1;
      #20000;
      clk_ring = 1'b0;
      #20000;
    end
  end

  // RESETS
  // Both resets fall 1 ps after time 0, so the asynchronous clear acts even
  // where the start state holds them low already. A later case finds them
  // low from the end of the case before.
  task automatic play_resets();
    if (case_start == 0) begin
      #1;
      rst_smp_n = 1'b0;
      rst_ring_n = 1'b0;
    end
    foreach (reset_events[i]) begin
      #(case_start + reset_events[i].at_ps - $time);
      if (reset_events[i].ring) rst_ring_n = reset_events[i].level;
      else rst_smp_n = reset_events[i].level;
    end
  endtask

  // STIMULUS
  task automatic drive_samples();
    if (case_start > $time) #(case_start - $time);
    ddc = ddc_mem[0][63:0];
    for (int t = 1; t < smp_cycles; t++) begin
      #(case_start + SMP_FIRST_PS + SMP_PERIOD_PS * (t - 1) + DRIVE_PS - $time);
      ddc = ddc_mem[t][63:0];
    end
  endtask

  task automatic drive_ring();
    if (case_start > $time) #(case_start - $time);
    {ring_ts_reset, ring_in_valid, ring_in_data} = ring_mem[0][9:0];
    for (int r = 1; r < ring_cycles; r++) begin
      #(case_start + RING_FIRST_PS + RING_PERIOD_PS * (r - 1) + DRIVE_PS - $time);
      {ring_ts_reset, ring_in_valid, ring_in_data} = ring_mem[r][9:0];
    end
  endtask

  // SAMPLE CHECK
  // Line 0 of each clock is sampled before that clock's first edge, where a
  // register cleared by the synchronized reset may still hold its start
  // state, so checking starts at line 1.
  task automatic check_samples();
    logic [68:0] got;
    logic [68:0] want;
    for (int t = 1; t < smp_cycles; t++) begin
      #(case_start + SMP_FIRST_PS + SMP_PERIOD_PS * t - SAMPLE_PS - $time);
      got = {chn_valid, chn_blank, chn};
      want = exp_smp_mem[t][68:0];
      if (got !== want) begin
        smp_errors++;
        if (first_error == "")
          first_error = $sformatf("smp cycle %0d expected %018h got %018h", t, want, got);
        if (smp_errors <= MAX_REPORT)
          $display("MISMATCH smp cycle %0d expected %018h got %018h (%s )",
                   t, want, got, fields_of(got ^ want));
      end

      if (t >= steady_from && t < steady_to && chn_valid) valid_cycles++;
      if (marker_cycle >= 0 && latency < 0 && t > marker_cycle && chn_valid && !chn_blank[0]
          && chn[15:0] == ddc_mem[marker_cycle][15:0])
        latency = t - marker_cycle;
    end
  endtask

  // RING CHECK
  task automatic check_ring();
    logic [8:0] got;
    logic [8:0] want;
    for (int r = 1; r < ring_cycles; r++) begin
      #(case_start + RING_FIRST_PS + RING_PERIOD_PS * r - SAMPLE_PS - $time);
      got = {ring_out_valid, ring_out_data};
      want = exp_ring_mem[r][8:0];
      if (got !== want) begin
        ring_errors++;
        if (first_error == "")
          first_error = $sformatf("ring cycle %0d expected %03h got %03h", r, want, got);
        if (ring_errors <= MAX_REPORT)
          $display("MISMATCH ring cycle %0d expected %03h got %03h", r, want, got);
      end
    end
  endtask

  // VERDICT
  task automatic judge_case();
    real per_cycle;
    $display("checked %0d sample cycles and %0d ring cycles of %s", smp_cycles, ring_cycles, case_name);

    if (steady_to > steady_from && steady_from >= 0) begin
      per_cycle = 4.0 * valid_cycles / (steady_to - steady_from);
      $display("FIGURE samples_per_cycle %0.3f", per_cycle);
      if (per_cycle < 4.0) fail_now($sformatf("samples_per_cycle %0.3f below 4", per_cycle));
    end
    if (marker_cycle >= 0) begin
      if (latency < 0) fail_now($sformatf("marker of cycle %0d never reached chn_s0", marker_cycle));
      $display("FIGURE latency_cycles %0d", latency);
    end

    if (smp_errors != 0 || ring_errors != 0)
      fail_now($sformatf("%0d sample and %0d ring mismatches, first at %s",
                         smp_errors, ring_errors, first_error));
  endtask

  // CASES
  // Case k starts at a multiple of the common period of both clocks, so every
  // time in its files falls on the clock phases that it has when run alone.
  // Both resets are asserted as soon as the case before has been checked and
  // stay low until the case's own events release them.
  initial begin
    string list;
    longint smp_end_ps;
    longint ring_end_ps;
    if (!$value$plusargs("test=%s", list)) fail_now("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns)) fail_now("no +period_ns given");
    if (period_ns < 8.6945 || period_ns > 8.6955)
      fail_now($sformatf("+period_ns=%0f, the vectors are built for 8.695", period_ns));
    split_names(list);

    // Every case is read before the run, last to first, so the first case
    // is already loaded when it starts.
    for (int k = case_names.size() - 1; k >= 0; k--) load_case(case_names[k]);

    foreach (case_names[k]) begin
      if (k > 0) begin
        rst_smp_n = 1'b0;
        rst_ring_n = 1'b0;
        case_start = ($time / COMMON_PERIOD_PS + 1) * COMMON_PERIOD_PS;
        load_case(case_names[k]);
      end
      smp_errors = 0;
      ring_errors = 0;
      first_error = "";
      valid_cycles = 0;
      latency = -1;

      smp_end_ps = SMP_FIRST_PS + SMP_PERIOD_PS * smp_cycles;
      ring_end_ps = RING_FIRST_PS + RING_PERIOD_PS * ring_cycles;
      deadline = case_start + (smp_end_ps > ring_end_ps ? smp_end_ps : ring_end_ps) + WATCHDOG_PS;

      fork
        play_resets();
        drive_samples();
        drive_ring();
        check_samples();
        check_ring();
      join
      judge_case();
    end

    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (deadline > 0);
    while ($time < deadline) #(deadline - $time);
    fail_now("watchdog: the checks did not finish");
  end

endmodule
