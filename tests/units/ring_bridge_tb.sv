// Ring bridge unit testbench

`timescale 1ns/1ps

module ring_bridge_tb;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int ACCESS_LIMIT = 12;
  localparam int READY_LIMIT = 8;
  localparam int LINK_DOWN_CORE_CYCLES = 3;
  localparam int LINK_UP_CORE_CYCLES = 4;

  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        link_up_ring = 1'b0;
  logic        issue = 1'b0;
  logic        issue_write = 1'b0;
  logic [15:0] issue_address = '0;
  logic [31:0] issue_write_data = '0;
  logic        reply_hold = 1'b0;
  logic        ready;
  logic        done;
  logic [31:0] read_data;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        link_up_core = 1'b0;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done = 1'b0;
  logic [31:0] access_read_data = '0;

  ring_bridge u_bridge (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .link_up_ring      (link_up_ring),
    .issue             (issue),
    .issue_write       (issue_write),
    .issue_address     (issue_address),
    .issue_write_data  (issue_write_data),
    .reply_hold        (reply_hold),
    .ready             (ready),
    .done              (done),
    .read_data         (read_data),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .link_up_core      (link_up_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Start the two clocks out of phase
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #3.0;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  int checks = 0;
  int failures = 0;

  function automatic void check(bit ok, string text);
    checks++;
    if (ok) begin
      $display("units: ring_bridge: ok: %s", text);
    end else begin
      failures++;
      $display("units: ring_bridge: FAIL: %s", text);
    end
  endfunction

  // Serve accesses as the core's registers
  // Each access completes core_wait cycles after access_valid, and the read data stay on
  // access_read_data until the next access completes.
  logic [31:0] registers [int];
  int          core_wait = 3;
  int          core_accesses = 0;
  int          core_countdown = 0;
  bit          core_serving = 1'b0;
  bit          served_write;
  logic [15:0] served_address;
  logic [31:0] served_data;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_done <= 1'b0;
      core_serving = 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid === 1'b1) begin
        if (core_serving) $display("units: ring_bridge: FAIL: access_valid while the core was busy");
        core_serving = 1'b1;
        core_countdown = core_wait;
        core_accesses++;
        served_write = access_write;
        served_address = access_address;
        served_data = access_write_data;
      end else if (core_serving) begin
        core_countdown--;
        if (core_countdown <= 0) begin
          core_serving = 1'b0;
          access_done <= 1'b1;
          if (served_write) begin
            registers[served_address] = served_data;
          end else begin
            access_read_data <= registers.exists(served_address) ? registers[served_address] : 32'h0;
          end
        end
      end
    end
  end

  // Count the bridge's done pulses
  int done_count = 0;
  int unknown_done = 0;

  always @(posedge clk_ring) begin
    if (done === 1'b1) done_count++;
    else if (done !== 1'b0 && rst_ring_n === 1'b1) unknown_done++;
  end

  // Wait for ready at the falling edges of clk_ring, and set ok if it came within the limit
  task automatic wait_ready(int limit, string text, output bit ok);
    int cycles = 0;
    while (ready !== 1'b1 && cycles < limit) begin
      @(negedge clk_ring);
      cycles++;
    end
    ok = ready === 1'b1;
    check(ok, $sformatf("%s (ready after %0d ring cycles, limit %0d)", text, cycles, limit));
  endtask

  // Hand one access to the bridge for one ring cycle
  task automatic issue_access(bit write, logic [15:0] address, logic [31:0] data);
    $display("units: ring_bridge: issue %s of %h%s", write ? "write" : "read", address,
             write ? $sformatf(", data %h", data) : "");
    issue = 1'b1;
    issue_write = write;
    issue_address = address;
    issue_write_data = data;
    @(negedge clk_ring);
    issue = 1'b0;
    issue_write_data = ~data;
  endtask

  // Run one access to its done and check it at both ends
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, logic [31:0] expected);
    int  start_done;
    int  start_core;
    int  cycles = 0;
    bit  ok;
    string name;
    name = $sformatf("%s of %h", write ? "write" : "read", address);
    wait_ready(READY_LIMIT, $sformatf("ready for the %s", name), ok);
    if (!ok) return;
    start_done = done_count;
    start_core = core_accesses;
    issue_access(write, address, data);
    while (done_count == start_done && cycles < ACCESS_LIMIT) begin
      @(negedge clk_ring);
      cycles++;
    end
    check(done_count == start_done + 1,
          $sformatf("one done for the %s within %0d ring cycles (%0d after %0d)", name, ACCESS_LIMIT,
                    done_count - start_done, cycles));
    check(core_accesses == start_core + 1 && served_write == write && served_address == address
          && (!write || served_data == data),
          $sformatf("the core executed the %s (%0d new, last a %s of %h%s)", name,
                    core_accesses - start_core, served_write ? "write" : "read", served_address,
                    served_write ? $sformatf(", data %h", served_data) : ""));
    if (!write) begin
      check(read_data === expected, $sformatf("read data %h, expected %h", read_data, expected));
    end
  endtask

  // Reset the ring side. Its link drops with the reset, and the core side's a few core
  // cycles later, as the link handshake passes the reset on.
  task automatic ring_reset(int cycles);
    $display("units: ring_bridge: rst_ring_n low for %0d ring cycles", cycles);
    rst_ring_n = 1'b0;
    link_up_ring = 1'b0;
    fork
      begin
        repeat (LINK_DOWN_CORE_CYCLES) @(posedge clk_core);
        link_up_core = 1'b0;
      end
    join_none
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // Raise the link on the ring side, then on the core side
  task automatic link_up(int ring_cycles);
    repeat (ring_cycles) @(negedge clk_ring);
    link_up_ring = 1'b1;
    repeat (LINK_UP_CORE_CYCLES) @(posedge clk_core);
    #1.0;
    link_up_core = 1'b1;
    @(negedge clk_ring);
  endtask

  // Judge the run
  task automatic finish_bench();
    check(unknown_done == 0, $sformatf("done never unknown out of reset (%0d cycles)", unknown_done));
    if (failures == 0 && checks > 0) begin
      $display("units: ring_bridge PASS, %0d checks", checks);
    end else begin
      $display("units: ring_bridge FAIL, %0d of %0d checks failed", failures, checks);
    end
    $finish;
  endtask

  // Stop a hung run
  initial begin
    #(100_000.0);
    $display("units: ring_bridge FAIL, the bench did not finish by 100 us");
    $finish;
  end

  initial begin
    bit ok;
    int abandoned_done;
    int abandoned_core;

    // Release both domains from the power-up reset
    $display("units: ring_bridge: power-up reset of both domains");
    registers[16'h0040] = 32'h1357_9BDF;
    repeat (5) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    link_up(4);
    wait_ready(READY_LIMIT, "ready after the power-up reset", ok);
    if (!ok) finish_bench();

    // Write and read with both links up
    access(1'b1, 16'h0123, 32'hCAFE_0001, 'x);
    access(1'b0, 16'h0040, 32'h0, 32'h1357_9BDF);
    access(1'b0, 16'h0123, 32'h0, 32'hCAFE_0001);

    // Reset the ring side during a write that the core holds
    // Keep reply_hold high across the release, so that only the reset can clear the
    // abandoned access before the link returns. In the block the ring node drops reply_hold
    // with the same reset, and the bridge then clears a stale pending flag by itself.
    $display("units: ring_bridge: ring reset while the core holds a write");
    wait_ready(READY_LIMIT, "ready for the write that the reset abandons", ok);
    reply_hold = 1'b1;
    core_wait = 16;
    abandoned_done = done_count;
    abandoned_core = core_accesses;
    issue_access(1'b1, 16'h0200, 32'h5A5A_1234);
    fork
      wait (core_accesses != abandoned_core);
      repeat (ACCESS_LIMIT) @(negedge clk_ring);
    join_any
    disable fork;
    check(core_accesses == abandoned_core + 1 && core_serving,
          "the write reached the core and is still in progress");
    @(negedge clk_ring);
    ring_reset(3);
    link_up(6);
    wait_ready(READY_LIMIT, "ready again after the ring reset, with reply_hold still high", ok);
    repeat (4) @(negedge clk_ring);
    reply_hold = 1'b0;
    repeat (2) @(negedge clk_ring);
    check(done_count == abandoned_done, $sformatf("no done for the abandoned write (%0d seen)",
                                                  done_count - abandoned_done));
    check(registers.exists(16'h0200) && registers[16'h0200] == 32'h5A5A_1234,
          "the abandoned write finished in the core");

    // Write and read after the reset
    core_wait = 3;
    access(1'b1, 16'h0300, 32'h89AB_CDEF, 'x);
    access(1'b0, 16'h0200, 32'h0, 32'h5A5A_1234);
    access(1'b0, 16'h0300, 32'h0, 32'h89AB_CDEF);
    finish_bench();
  end

endmodule
