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
  localparam longint DRIVE_PS = 2000;
  localparam longint SAMPLE_PS = 100;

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

  string test_name;
  string case_dir;
  real period_ns;
  int smp_cycles = 0;
  int ring_cycles = 0;
  int marker_cycle = -1;
  int steady_from = -1;
  int steady_to = -1;
  bit loaded = 1'b0;

  int smp_errors = 0;
  int ring_errors = 0;
  bit smp_done = 1'b0;
  bit ring_done = 1'b0;
  string first_error = "";

  // The simulator ends the run only after the current time step, so a
  // failing process stops here and the verdict checks the flag first.
  bit failed = 1'b0;

  task automatic fail_now(input string why);
    if (!failed) $display("BENCH FAIL %s", why);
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

  task automatic read_meta(input string path);
    int fd;
    int code;
    int value;
    logic [8*32-1:0] key;
    fd = $fopen(path, "r");
    if (fd == 0) fail_now({"cannot open ", path});
    while (!$feof(fd)) begin
      key = '0;
      code = $fscanf(fd, "%s %d\n", key, value);
      if (code != 2) break;
      if (key == "smp_cycles") smp_cycles = value;
      else if (key == "ring_cycles") ring_cycles = value;
      else if (key == "latency_marker_cycle") marker_cycle = value;
      else if (key == "steady_from") steady_from = value;
      else if (key == "steady_to") steady_to = value;
    end
    $fclose(fd);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns)) fail_now("no +period_ns given");
    if (period_ns < 8.6945 || period_ns > 8.6955)
      fail_now($sformatf("+period_ns=%0f, the vectors are built for 8.695", period_ns));
    case_dir = {"tests/cases/vectors/", test_name, "/"};

    read_meta({case_dir, "meta.txt"});
    if (smp_cycles < 1 || smp_cycles > MAX_SMP)
      fail_now($sformatf("smp_cycles %0d out of range in %smeta.txt", smp_cycles, case_dir));
    if (ring_cycles < 1 || ring_cycles > MAX_RING)
      fail_now($sformatf("ring_cycles %0d out of range in %smeta.txt", ring_cycles, case_dir));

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
    if (!failed) loaded = 1'b1;
  end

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
  // where the start state holds them low already.
  initial begin
    int fd;
    int code;
    longint at_ps;
    int level;
    logic [8*8-1:0] domain;
    #1;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    wait (loaded);
    fd = $fopen({case_dir, "resets.txt"}, "r");
    if (fd == 0) fail_now({"cannot open ", case_dir, "resets.txt"});
    while (!$feof(fd)) begin
      domain = '0;
      code = $fscanf(fd, "%d %s %d\n", at_ps, domain, level);
      if (code != 3) break;
      if (at_ps < $time) fail_now($sformatf("reset event at %0d ps out of order", at_ps));
      #(at_ps - $time);
      if (domain == "smp") rst_smp_n = level[0];
      else if (domain == "ring") rst_ring_n = level[0];
      else fail_now($sformatf("unknown reset domain in event at %0d ps", at_ps));
    end
    $fclose(fd);
  end

  // STIMULUS
  initial begin
    wait (loaded);
    ddc = ddc_mem[0][63:0];
    for (int t = 1; t < smp_cycles; t++) begin
      @(posedge clk_smp);
      #(DRIVE_PS);
      ddc = ddc_mem[t][63:0];
    end
  end

  initial begin
    wait (loaded);
    {ring_ts_reset, ring_in_valid, ring_in_data} = ring_mem[0][9:0];
    for (int r = 1; r < ring_cycles; r++) begin
      @(posedge clk_ring);
      #(DRIVE_PS);
      {ring_ts_reset, ring_in_valid, ring_in_data} = ring_mem[r][9:0];
    end
  end

  // SAMPLE CHECK
  // Line 0 of each clock is sampled before that clock's first edge, where a
  // register cleared by the synchronized reset may still hold its start
  // state, so checking starts at line 1.
  int valid_cycles = 0;
  int latency = -1;

  initial begin
    logic [68:0] got;
    logic [68:0] want;
    wait (loaded);
    for (int t = 1; t < smp_cycles; t++) begin
      #(SMP_FIRST_PS + SMP_PERIOD_PS * t - SAMPLE_PS - $time);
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
    smp_done = 1'b1;
  end

  // RING CHECK
  initial begin
    logic [8:0] got;
    logic [8:0] want;
    wait (loaded);
    for (int r = 1; r < ring_cycles; r++) begin
      #(RING_FIRST_PS + RING_PERIOD_PS * r - SAMPLE_PS - $time);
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
    ring_done = 1'b1;
  end

  // VERDICT
  initial begin
    real per_cycle;
    wait (loaded);
    wait (smp_done && ring_done);
    $display("checked %0d sample cycles and %0d ring cycles of %s", smp_cycles, ring_cycles, test_name);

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
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    longint deadline;
    wait (loaded);
    deadline = SMP_FIRST_PS + SMP_PERIOD_PS * smp_cycles;
    if (RING_FIRST_PS + RING_PERIOD_PS * ring_cycles > deadline)
      deadline = RING_FIRST_PS + RING_PERIOD_PS * ring_cycles;
    #(deadline + 1000000 - $time);
    fail_now("watchdog: the checks did not finish");
  end

endmodule
