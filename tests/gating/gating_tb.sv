// Clock gate watch on the top-level testbench

`timescale 1ns/1ps

// Judge one gate in every clk_core cycle against the accesses that should open it. A macro
// port's gate (TRAILING) also opens in the cycle after each access and in core reset.
module gating_watch #(
  parameter string NAME = "",
  parameter bit    TRAILING = 1'b0
) (
  input  logic clk,
  input  logic core_reset_n,
  input  logic test_mode,
  input  int   cycle,
  input  logic access,
  input  logic gated_clk,
  input  logic pin,
  output int   cycles,
  output int   open_cycles,
  output int   accesses,
  output int   test_cycles,
  output int   faults
);

  localparam int SHOWN = 5;

  int   gated_edges = 0;
  int   pin_edges = 0;
  int   gated_counted = 0;
  int   pin_counted = 0;
  logic access_at_edge;
  logic test_at_edge;
  logic last_access = 1'b0;
  logic last_at_edge;
  logic reset_since_edge = 1'b0;
  logic reset_at_edge;
  bit   started = 1'b0;

  initial begin
    cycles = 0;
    open_cycles = 0;
    accesses = 0;
    test_cycles = 0;
    faults = 0;
  end

  int   shown [string];

  // Show the first few faults of each kind
  function automatic void fault(string kind, string where);
    faults++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= SHOWN) $display("gating: FAIL: %s: %s, %s", NAME, kind, where);
    if (shown[kind] == SHOWN) $display("gating: FAIL: %s: %s, further cases only counted", NAME, kind);
  endfunction

  always @(posedge gated_clk) gated_edges++;
  always @(posedge pin) pin_edges++;

  // Note a core reset between edges, which sets the last-select flip-flop at once
  always @(negedge core_reset_n) reset_since_edge = 1'b1;

  // Sample the access as the rising edge sees it, before that edge's loads settle
  always @(posedge clk) begin
    access_at_edge = access;
    test_at_edge = test_mode;
    reset_at_edge = reset_since_edge || core_reset_n !== 1'b1;
    last_at_edge = last_access;
    last_access = access;
    reset_since_edge = core_reset_n !== 1'b1;
    started = 1'b1;
  end

  // Judge the cycle at its falling edge, by which the gated edge has passed and the bench
  // shows the cycle's number
  always @(negedge clk) begin
    int gated_rises;
    int pin_rises;
    string where;
    gated_rises = gated_edges - gated_counted;
    pin_rises = pin_edges - pin_counted;
    gated_counted = gated_edges;
    pin_counted = pin_edges;
    where = cycle >= 0 ? $sformatf("core cycle %0d", cycle) : $sformatf("at %0.1f ns, before core cycle 0", $realtime);
    if (started) begin
      if (pin_rises != gated_rises) fault("clock pin not driven by the gate", where);
      if (gated_rises > 1) fault("more than one edge in a cycle", where);

      if (test_at_edge === 1'b1) begin
        test_cycles++;
        if (gated_rises == 0) fault("closed with test_mode at 1", where);
      end else if (test_at_edge !== 1'b0) begin
        fault("test_mode unknown", where);
      end else if ($isunknown(access_at_edge)) begin
        fault("access unknown", where);
      end else begin
        if (access_at_edge && gated_rises == 0)
          fault("access without a clock edge", where);
        else if (TRAILING && reset_at_edge && gated_rises == 0)
          fault("closed in core reset", where);
        else if (TRAILING && last_at_edge === 1'b1 && gated_rises == 0)
          fault("no closing edge after an access", where);
        if (TRAILING && !(access_at_edge || last_at_edge || reset_at_edge) && gated_rises > 0)
          fault("clock edge without an access in this or the last cycle", where);
        if (!TRAILING && !access_at_edge && gated_rises > 0)
          fault("clock edge without an access", where);
        if (cycle >= 0) begin
          cycles++;
          if (gated_rises > 0) open_cycles++;
          if (access_at_edge) accesses++;
        end
      end
    end
  end

endmodule

module gating_tb;

  localparam int TARGETS = 4;
  localparam int STORE_GATES = 4 * TARGETS;
  localparam int GATES = STORE_GATES + TARGETS + 4;

  rtg_tb bench ();

  string names [GATES];
  int    cycles [GATES];
  int    open_cycles [GATES];
  int    accesses [GATES];
  int    test_cycles [GATES];
  int    faults [GATES];

  // Watch one macro port's gate and name it in the report. Arguments: the watch's instance,
  // the gate's name, the memory wrapper, its gate, the macro's select and clock pin, and the
  // gate's slot in the report.
  `define GATING_PORT_WATCH(W_INST, W_LABEL, W_WRAPPER, W_GATE, W_SELECT, W_PIN, W_SLOT) \
  gating_watch #(.NAME(W_LABEL), .TRAILING(1'b1)) W_INST ( \
    .clk          (bench.clk_core), \
    .core_reset_n (bench.dut.u_core_reset.rst_out_n), \
    .test_mode    (bench.dut.test_mode), \
    .cycle        (bench.core_cycle), \
    .access       (!W_WRAPPER.u_macro.W_SELECT), \
    .gated_clk    (W_WRAPPER.W_GATE.gated_clk), \
    .pin          (W_WRAPPER.u_macro.W_PIN), \
    .cycles       (cycles[W_SLOT]), \
    .open_cycles  (open_cycles[W_SLOT]), \
    .accesses     (accesses[W_SLOT]), \
    .test_cycles  (test_cycles[W_SLOT]), \
    .faults       (faults[W_SLOT]) \
  ); \
  initial names[W_SLOT] = W_LABEL;

  // Store ports, judged at the macro's selects
  for (genvar t = 0; t < TARGETS; t++) begin : u_store
    localparam string PATH = $sformatf("u_target[%0d].u_replay", t);

    `GATING_PORT_WATCH(u_low_write, $sformatf("%s.u_store_low.u_write_gate", PATH),
                       bench.dut.u_target[t].u_replay.u_store_low, u_write_gate, csb0, clk0, 4 * t)
    `GATING_PORT_WATCH(u_low_read, $sformatf("%s.u_store_low.u_read_gate", PATH),
                       bench.dut.u_target[t].u_replay.u_store_low, u_read_gate, csb1, clk1, 4 * t + 1)
    `GATING_PORT_WATCH(u_high_write, $sformatf("%s.u_store_high.u_write_gate", PATH),
                       bench.dut.u_target[t].u_replay.u_store_high, u_write_gate, csb0, clk0, 4 * t + 2)
    `GATING_PORT_WATCH(u_high_read, $sformatf("%s.u_store_high.u_read_gate", PATH),
                       bench.dut.u_target[t].u_replay.u_store_high, u_read_gate, csb1, clk1, 4 * t + 3)
  end

  // Due-time queues, judged at the gate's output
  for (genvar t = 0; t < TARGETS; t++) begin : u_registers
    gating_watch #(.NAME($sformatf("u_target[%0d].u_replay.u_due_gate", t))) u_due (
      .clk          (bench.clk_core),
      .core_reset_n (bench.dut.u_core_reset.rst_out_n),
      .test_mode    (bench.dut.test_mode),
      .cycle        (bench.core_cycle),
      .access       (bench.dut.u_target[t].u_replay.push),
      .gated_clk    (bench.dut.u_target[t].u_replay.u_due_gate.gated_clk),
      .pin          (bench.dut.u_target[t].u_replay.u_due_gate.gated_clk),
      .cycles       (cycles[STORE_GATES + t]),
      .open_cycles  (open_cycles[STORE_GATES + t]),
      .accesses     (accesses[STORE_GATES + t]),
      .test_cycles  (test_cycles[STORE_GATES + t]),
      .faults       (faults[STORE_GATES + t])
    );

    initial begin
      names[STORE_GATES + t] = $sformatf("u_target[%0d].u_replay.u_due_gate", t);
    end
  end

  // Table ports, judged at the macro's selects
  localparam int TABLE_BASE = STORE_GATES + TARGETS;

  `GATING_PORT_WATCH(u_azimuth_port0, "u_angle_tables.u_azimuth.u_port0_gate",
                     bench.dut.u_angle_tables.u_azimuth, u_port0_gate, csb0, clk0, TABLE_BASE)
  `GATING_PORT_WATCH(u_azimuth_port1, "u_angle_tables.u_azimuth.u_port1_gate",
                     bench.dut.u_angle_tables.u_azimuth, u_port1_gate, csb1, clk1, TABLE_BASE + 1)
  `GATING_PORT_WATCH(u_elevation_port0, "u_angle_tables.u_elevation.u_port0_gate",
                     bench.dut.u_angle_tables.u_elevation, u_port0_gate, csb0, clk0, TABLE_BASE + 2)
  `GATING_PORT_WATCH(u_elevation_port1, "u_angle_tables.u_elevation.u_port1_gate",
                     bench.dut.u_angle_tables.u_elevation, u_port1_gate, csb1, clk1, TABLE_BASE + 3)
  `undef GATING_PORT_WATCH

  // Hold test_mode at 1 for a window of core cycles, then end the run a little later.
  // The bench's own checks are not meant for test_mode, so such a run has no bench verdict.
  int test_from = -1;
  int test_length = 0;
  int stop_cycle = -1;

  initial begin
    void'($value$plusargs("gating_test_from=%d", test_from));
    void'($value$plusargs("gating_test_cycles=%d", test_length));
    void'($value$plusargs("gating_stop=%d", stop_cycle));
    if (bench.TARGETS != TARGETS) $display("gating: FAIL: the bench has %0d targets, the watch %0d", bench.TARGETS, TARGETS);
  end

  always @(negedge bench.clk_core) begin
    if (test_length > 0 && bench.core_cycle == test_from - 1) begin
      force bench.dut.test_mode = 1'b1;
      $display("gating: test_mode held at 1 from core cycle %0d for %0d cycles", test_from, test_length);
    end
    if (test_length > 0 && bench.core_cycle == test_from + test_length - 1) begin
      release bench.dut.test_mode;
    end
    if (stop_cycle >= 0 && bench.core_cycle == stop_cycle) begin
      $display("gating: run stopped at core cycle %0d", stop_cycle);
      $finish;
    end
  end

  // Report each gate and judge the run
  final begin
    int total_faults;
    int short_tests;
    total_faults = 0;
    short_tests = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      string name;
      real share;
      name = names[gate];
      while (name.len() < 46) name = {name, " "};
      share = cycles[gate] > 0 ? 100.0 * open_cycles[gate] / cycles[gate] : 0.0;
      $display("gating: %s open %6d of %6d cycles (%5.1f %%), %6d accesses, %0d faults", name, open_cycles[gate],
               cycles[gate], share, accesses[gate], faults[gate]);
      total_faults += faults[gate];
      if (test_length > 0) begin
        if (test_cycles[gate] != test_length) begin
          short_tests++;
          $display("gating: FAIL: %s: %0d of %0d cycles watched with test_mode at 1", names[gate], test_cycles[gate],
                   test_length);
        end
      end else if (test_cycles[gate] != 0) begin
        short_tests++;
        $display("gating: FAIL: %s: test_mode at 1 in %0d cycles of a functional run", names[gate], test_cycles[gate]);
      end
    end
    if (test_length > 0)
      $display("gating: test_mode window: %0d cycles, every gate open in each unless a fault is listed", test_length);
    if (cycles[0] == 0) $display("gating: FAIL: the core never left reset");
    else if (total_faults > 0 || short_tests > 0)
      $display("gating: FAIL: %0d faults over %0d gates", total_faults, GATES);
    else $display("gating: PASS: %0d gates over %0d core cycles", GATES, cycles[0]);
  end

endmodule
