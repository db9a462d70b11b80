// Top-level testbench of rtg

`timescale 1ns/1ps

module rtg_tb;

  localparam int TARGETS = 4;
  localparam logic [7:0] RING_NODE = 8'h12;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 7.0;

  // The first reset ends just after core edge 20, so absolute cycle 0 starts at edge 22
  localparam int RELEASE_EDGE = 20;

  // Port signals
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [95:0] dac_data;
  logic        dac_frame;
  logic        dac_sync = 1'b0;
  logic        clk_echo = 1'b0;
  logic        rst_echo_n = 1'b1;
  logic [23:0] echo_data = '0;
  logic        echo_pulse = 1'b0;
  logic        clk_cal = 1'b0;
  logic        rst_cal_n = 1'b1;
  logic [71:0] cal_data = '0;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rtg dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .dac_data       (dac_data),
    .dac_frame      (dac_frame),
    .dac_sync       (dac_sync),
    .clk_echo       (clk_echo),
    .rst_echo_n     (rst_echo_n),
    .echo_data      (echo_data),
    .echo_pulse     (echo_pulse),
    .clk_cal        (clk_cal),
    .rst_cal_n      (rst_cal_n),
    .cal_data       (cal_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Counters used by every part of the bench
  int abs_cycle = -1;
  int core_cycle = -1;
  int micro = 0;
  int ring_cycle = -1;
  int ring_tick = 0;
  int echo_edge_index = 0;

  // Check bookkeeping
  int checks_run = 0;
  int checks_failed = 0;
  bit run_done = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.1f ns, cycle %0d", $realtime, abs_cycle);
  endfunction

  // Choose between strings here, because a conditional operator pads the shorter
  // literal with spaces in Verilator
  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", now_text(), text);
  endfunction

  function automatic void check(bit ok, string text);
    checks_run++;
    if (ok) begin
      $display("[%s] ok: %s", now_text(), text);
    end else begin
      checks_failed++;
      $display("BENCH FAIL [%s] %s", now_text(), text);
    end
  endfunction

  // Count a check that is summarised elsewhere, printing it only when it fails
  function automatic void check_quiet(bit ok, string text);
    checks_run++;
    if (!ok) begin
      checks_failed++;
      $display("BENCH FAIL [%s] %s", now_text(), text);
    end
  endfunction

  // Run and clock settings
  string test_name = "workload";
  real   core_period = 10.0;
  real   echo_period = 10.0;
  real   echo_phase = 5.0;
  real   cal_period = 10.0;
  real   cal_phase = 5.0;
  real   abs_zero_time = 0.0;
  bit    case_loaded = 1'b0;

  `include "tb/rtg_tb_case.svh"

  // Read the run's case before any clock starts
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.0;
    note($sformatf("run %s, clk_core period %0.3f ns", test_name, core_period));
    case_load();
    abs_zero_time = core_period / 2.0 + (RELEASE_EDGE + 2) * core_period;
    case_loaded = 1'b1;
  end

  // Clocks
  initial begin
    wait (case_loaded);
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // Place the echo and cal edges against the core edge that starts absolute cycle 0
  initial begin
    real first_edge;
    wait (case_loaded);
    first_edge = abs_zero_time + echo_phase;
    while (first_edge > 2.0 * echo_period) first_edge = first_edge - echo_period;
    echo_edge_index = -int'($floor((abs_zero_time + echo_phase - first_edge) / echo_period + 0.5));
    #(first_edge - echo_period / 2.0);
    forever begin
      clk_echo = 1'b0;
      echo_drive();
      #(echo_period / 2.0);
      clk_echo = 1'b1;
      #(echo_period / 2.0);
      echo_edge_index++;
    end
  end

  initial begin
    real first_edge;
    wait (case_loaded);
    first_edge = abs_zero_time + cal_phase;
    while (first_edge > 2.0 * cal_period) first_edge = first_edge - cal_period;
    #(first_edge - cal_period / 2.0);
    forever begin
      clk_cal = 1'b0;
      #(cal_period / 2.0 - 0.5);
      cal_drive();
      #0.5;
      clk_cal = 1'b1;
      #(cal_period / 2.0);
    end
  end

  initial begin
    #(RING_OFFSET);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Cycle counters
  // core_cycle numbers cycles as the interface does and is -1 while the core is held in
  // reset. abs_cycle, the count of the case files, starts with the first core cycle 0 and
  // runs on through later resets.
  int core_high_edges = 0;
  int micro_history [0:127];

  // The pin is registered before its edge is found, so an edge whose 1 is on the pin in
  // cycle n makes u 0 in cycle n + 2
  logic dac_sync_last = 1'b1;
  logic dac_sync_before = 1'b1;

  always @(posedge clk_core) begin
    if (abs_cycle >= 0) abs_cycle <= abs_cycle + 1;
    else if (rst_core_n && core_high_edges == 1) abs_cycle <= 0;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_high_edges <= 0;
      core_cycle <= -1;
      micro <= 0;
      dac_sync_last <= 1'b1;
      dac_sync_before <= 1'b1;
    end else if (core_cycle < 0) begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges == 1) begin
        core_cycle <= 0;
        micro <= 0;
        micro_history[0] <= 0;
      end
      dac_sync_last <= dac_sync;
      dac_sync_before <= dac_sync_last;
    end else begin
      core_cycle <= core_cycle + 1;
      dac_sync_last <= dac_sync;
      dac_sync_before <= dac_sync_last;
      if ((dac_sync_last && !dac_sync_before) || micro == 99) begin
        micro <= 0;
        micro_history[(core_cycle + 1) % 128] <= 0;
      end else begin
        micro <= micro + 1;
        micro_history[(core_cycle + 1) % 128] <= micro + 1;
      end
    end
  end

  // Count ring cycles by the same rule
  int ring_high_edges = 0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_high_edges <= 0;
      ring_cycle <= -1;
    end else if (ring_cycle < 0) begin
      ring_high_edges <= ring_high_edges + 1;
      if (ring_high_edges == 1) ring_cycle <= 0;
    end else begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  always @(posedge clk_ring) ring_tick <= ring_tick + 1;

  // Find the absolute cycle at a time from the core clock's fixed edges
  function automatic int cycle_at(real time_ns);
    return int'($floor((time_ns - abs_zero_time) / core_period));
  endfunction

  // Resets and dac_sync
  // Assert every reset with an edge at 1 ns, so that asynchronous resets act from any start state.
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_echo_n = 1'b0;
    rst_cal_n = 1'b0;
    rst_ring_n = 1'b0;
    wait (case_loaded);
    #(core_period / 2.0 + RELEASE_EDGE * core_period + 1.0 - $realtime);
    rst_core_n = 1'b1;
    rst_echo_n = 1'b1;
    rst_cal_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // Drive the case's pins just after the core edge that starts each cycle
  always @(posedge clk_core) begin
    #1;
    if (abs_cycle >= 0) begin
      case_drive_resets(abs_cycle);
      dac_sync = case_sync_level(abs_cycle);
    end
  end

  `include "tb/rtg_tb_ring.svh"
  `include "tb/rtg_tb_echo.svh"
  `include "tb/rtg_tb_dac.svh"
  `include "tb/rtg_tb_cal.svh"
  `include "tb/rtg_tb_runs.svh"

  // Watchdog
  // Allow the case, its tail of bench traffic and a fifth more before a run counts as hung.
  initial begin
    real limit;
    wait (case_loaded);
    limit = abs_zero_time + (case_length + 3000) * core_period * 1.2 + 400000.0;
    while ($realtime < limit) #(1000.0);
    if (!run_done) begin
      $display("BENCH FAIL [%s] watchdog: run %s did not finish by %0.0f ns", now_text(), test_name, limit);
      $display("BENCH FAIL: run hung");
      $finish;
    end
  end

  // Main sequence
  initial begin
    wait (case_loaded);
    if (!case_ok) begin
      $display("BENCH FAIL: the case of run %s could not be read", test_name);
      $finish;
    end
    run_start();
    while (abs_cycle < case_length) @(negedge clk_core);
    run_end();
    run_epilogue();

    // Close the run
    case_final_checks();
    dac_final_checks();
    ring_final_checks();
    run_done = 1'b1;
    $display("FIGURE cycles %0d", case_length);
    if (checks_failed == 0 && checks_run > 0) begin
      $display("%0d checks passed", checks_run);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", checks_failed, checks_run);
    end
    $finish;
  end

endmodule
