// Due-time queue depth watch on the top-level testbench

`timescale 1ns/1ps

module queue_tb;

  localparam int TARGETS = 4;
  localparam int LEAST_DEPTH = 5;
  localparam int WATCHED_TARGET = 1;

  rtg_tb bench ();

  int depth [TARGETS];
  int deepest_cycle [TARGETS];
  int unknown_cycles [TARGETS];

  // Sample each queue's occupied bits once a cycle, after the rising edge has loaded them
  for (genvar t = 0; t < TARGETS; t++) begin : u_watch
    initial begin
      depth[t] = 0;
      deepest_cycle[t] = -1;
      unknown_cycles[t] = 0;
    end

    always @(negedge bench.clk_core) begin
      if (bench.core_cycle >= 0) begin
        if ($isunknown(bench.dut.u_target[t].u_replay.waiting)) begin
          unknown_cycles[t]++;
        end else if ($countones(bench.dut.u_target[t].u_replay.waiting) > depth[t]) begin
          depth[t] = $countones(bench.dut.u_target[t].u_replay.waiting);
          deepest_cycle[t] = bench.core_cycle;
        end
      end
    end
  end

  initial begin
    if (bench.TARGETS != TARGETS) $display("queue: FAIL: the bench has %0d targets, the watch %0d", bench.TARGETS, TARGETS);
  end

  // Report each queue and judge the run
  final begin
    int faults;
    faults = 0;
    for (int t = 0; t < TARGETS; t++) begin
      if (deepest_cycle[t] < 0) $display("queue: target %0d held no replays waiting", t);
      else $display("queue: target %0d held at most %0d replays waiting, first in core cycle %0d", t, depth[t],
                    deepest_cycle[t]);
      if (unknown_cycles[t] > 0) begin
        faults++;
        $display("queue: FAIL: target %0d's waiting bits unknown in %0d cycles", t, unknown_cycles[t]);
      end
    end
    if (depth[WATCHED_TARGET] < LEAST_DEPTH) begin
      faults++;
      $display("queue: FAIL: target %0d never held %0d or more replays waiting", WATCHED_TARGET, LEAST_DEPTH);
    end
    if (faults == 0) $display("queue: PASS: target %0d held %0d replays waiting", WATCHED_TARGET, depth[WATCHED_TARGET]);
  end

endmodule
