// Checks that the bench adds to every case

  localparam logic [31:0] ID_VALUE = 32'h52544700 + TARGETS;

  // Default of a writable register after a core reset (the tables are memories and have none)
  function automatic bit register_default(bit [15:0] address, output bit [31:0] value);
    value = '0;
    if (address == 16'h0005) value = 32'h8c;
    if (address == 16'h0006) value = 32'h1000;
    if (address == 16'h0008 || address == 16'h000a || address == 16'h000c) value = 32'h400000;
    if (address >= 16'h0002 && address <= 16'h000d && address != 16'h0007) return 1'b1;
    if (address >= 16'h0100 && address < 16'h0100 + 16 * TARGETS && (address - 16'h0100) % 16 < 8) return 1'b1;
    return 1'b0;
  endfunction

  // The first case access to an address after a cycle, or a large number
  function automatic int next_case_access(bit [15:0] address, int cycle);
    for (int i = 0; i < access_micro.size(); i++)
      if (access_micro[i] > cycle && access_address[i] == address && access_write[i]) return access_micro[i];
    return 32'h7fff_ffff;
  endfunction

  // Whether a case frame occupies the ring at any time between two times
  function automatic bit case_ring_busy(real from_ns, real to_ns);
    for (int i = 0; i < access_micro.size(); i++) begin
      real first = abs_zero_time + (access_micro[i] + 20) * core_period - 9.0 * RING_PERIOD;
      real last = abs_zero_time + (access_micro[i] + 24) * core_period + 5.0 * RING_PERIOD;
      if (first <= to_ns && last >= from_ns) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Whether any reset pin changes or is low between two cycles
  function automatic bit resets_near(int first, int last, int domain = -1);
    for (int i = 0; i < reset_domain.size(); i++)
      if ((domain < 0 || reset_domain[i] == domain) && reset_low[i] <= last && reset_high[i] >= first) return 1'b1;
    return 1'b0;
  endfunction

  function automatic real cycle_time(int cycle);
    return abs_zero_time + cycle * core_period;
  endfunction

  // First ring edge after a time
  function automatic real ring_edge_after(real time_ns);
    return RING_OFFSET + RING_PERIOD * ($floor((time_ns - RING_OFFSET) / RING_PERIOD) + 1.0);
  endfunction

  // Hold the ring for the bench's own frames until a time, unless a case access needs it
  // before then. Frames and passing traffic already queued drain during the wait.
  task automatic ring_claim(input real until_ns, input string label, output bit granted);
    granted = !case_ring_busy($realtime, until_ns);
    if (!granted) check(1'b0, $sformatf("%s: the ring is free of case accesses for the bench's own frames", label));
    else ring_hold = 1'b1;
  endtask

  // Send a frame for this node whose byte 7 is taken at the ring edge edge7
  task automatic ring_send_at(input real edge7, input bit write, input bit [15:0] address, input bit [31:0] data,
                              input int expect_accept, input string label, output int request);
    real push_time = edge7 - 8.0 * RING_PERIOD - 1.0;
    request = -1;
    if ($realtime > push_time) begin
      check(1'b0, $sformatf("%s: the bench reached the ring too late for the frame", label));
      return;
    end
    #(push_time - $realtime);
    if (ring_queue_valid.size() != 0)
      check(1'b0, $sformatf("%s: the ring was still busy when the frame had to start", label));
    request = ring_post(write, address, data, expect_accept, -1, label);
  endtask

  // Release the ring once the bench's own frames have left the queue
  task automatic ring_release();
    while (ring_queue_valid.size() > 0) @(posedge clk_ring);
    ring_hold = 1'b0;
  endtask

  // Frames taken while the core is held, or right after it, are not accepted, and no
  // access from before a core reset comes back after it.
  task automatic probe_core_reset(input int low, input int high);
    int request;
    bit granted;
    int last_write = -1;
    bit [31:0] default_value;
    real release_time = cycle_time(high) + 1.0;
    real first_edge = ring_edge_after(release_time);
    real held_edge7 = ring_edge_after(cycle_time(low) + 2.0 * RING_PERIOD);
    bit held_read = high - low >= 40 && held_edge7 + 4.0 * RING_PERIOD < first_edge - 8.0 * RING_PERIOD;
    real claim_time = (held_read ? held_edge7 : first_edge) - 28.0 * RING_PERIOD;

    for (int i = 0; i < access_micro.size(); i++)
      if (access_write[i] && access_micro[i] + 100 <= low) last_write = i;

    // Claim the ring 20 ring cycles before the first frame must start, so that traffic
    // already queued drains, and no earlier, so that a case write just before a short
    // reset keeps its place.
    if ($realtime < claim_time) #(claim_time - $realtime);

    // A frame taken while the core is held, and a write whose byte 7 is taken at the first
    // ring edge after rst_core_n rises
    ring_claim(first_edge + 10.0 * RING_PERIOD, "frames around the core reset", granted);
    if (granted) begin
      if (held_read) ring_send_at(held_edge7, 1'b0, 16'h0000, '0, 0, "read during the core reset", request);
      if (next_case_access(16'h0003, low) > high + 4000) begin
        ring_send_at(first_edge, 1'b1, 16'h0003, 32'h0000_7777, 0, "write at the first ring edge after the core reset", request);
        extra_read(high + 100, high + 3500, 16'h0003, 32'h0, 1, 0, "after the core reset, the refused write left BLANK_THRESHOLD at 0");
      end
      ring_release();
    end

    // Registers at their defaults, with no access repeated after the reset
    extra_read(high + 100, high + 3500, 16'h0000, ID_VALUE, 1, 0, "ID after the core reset");
    if (last_write >= 0 && register_default(access_address[last_write], default_value) &&
        next_case_access(access_address[last_write], high) > high + 4000) begin
      extra_read(high + 100, high + 3500, access_address[last_write], default_value, 1, 0,
                 $sformatf("after the core reset, the last write before it (0x%04x) is not repeated", access_address[last_write]));
    end
  endtask

  // Passing bytes run through the release of the ring reset, so the first byte taken and
  // the idle cycles before it leaves are checked exactly. A frame whose byte 7 falls on
  // the first ring edge after the release does nothing and gets no reply.
  task automatic probe_ring_reset(input int low, input int high);
    real release_time = cycle_time(high) + 1.0;
    real first_edge = ring_edge_after(release_time);
    int lead_bytes = 12;
    int tail_bytes = 12;
    real start_edge = first_edge - (lead_bytes + 8) * RING_PERIOD;
    real end_edge = first_edge + (tail_bytes + 2) * RING_PERIOD;
    int request;
    int landing = next_case_access(16'h0003, low);
    bit [31:0] blank_value;

    if (case_ring_busy(start_edge - 20.0 * RING_PERIOD, end_edge + 2.0 * RING_PERIOD)) begin
      check(1'b0, "the ring is free of case accesses around the ring reset, for the bench's own traffic");
      return;
    end
    if ($realtime > start_edge - 20.0 * RING_PERIOD) begin
      check(1'b0, "the bench reached the ring reset in time for its own traffic");
      return;
    end
    #(start_edge - 20.0 * RING_PERIOD - $realtime);
    ring_hold = 1'b1;
    #(start_edge - 1.0 - $realtime);
    if (ring_queue_valid.size() != 0)
      check(1'b0, "the ring was still busy when the traffic around the ring reset had to start");
    for (int i = 0; i < lead_bytes; i++) ring_push_byte(1'b1, i == 0 ? 8'h21 : ring_passing_byte(), -1);
    request = ring_new_request(1'b1, 16'h0003, 32'h0000_7777, -2, -1, "write whose byte 7 comes at the first ring edge after the ring reset");
    begin
      bit [63:0] frame = {RING_NODE, 8'h01, 16'h0003, 32'h0000_7777};
      for (int i = 0; i < 8; i++) ring_push_byte(1'b1, frame[63 - 8 * i -: 8], i == 0 ? request : -1);
    end
    for (int i = 0; i < tail_bytes; i++) ring_push_byte(1'b1, ring_passing_byte(), -1);
    ring_push_byte(1'b0, 8'h00, -1);
    #(end_edge - $realtime);
    ring_hold = 1'b0;
    #(30.0 * RING_PERIOD);
    check(!ring_request_done[request], "the write whose byte 7 came at the first ring edge after the ring reset got no reply");
    if (register_default(16'h0003, blank_value) && landing > high + 4000)
      extra_read(high + 100, high + 3500, 16'h0003, 32'h0, 1, 0, "after the ring reset, the cut write left BLANK_THRESHOLD at 0");
  endtask

  // Link status while a reset of the echo or cal domain is held, and after it
  task automatic probe_link_reset(input int domain, input int low, input int high);
    bit [31:0] expected = domain == 1 ? 32'h2 : 32'h1;
    if (high - low >= 120 && !resets_near(low - 300, high, domain == 1 ? 2 : 1) && !resets_near(low - 300, high, 0))
      extra_read(low + 40, high - 40, 16'h0001, expected, 1, 0,
                 $sformatf("STATUS while rst_%s_n is held", pick(domain == 1, "echo", "cal")));
    if (!resets_near(high + 1, high + 1600))
      extra_read(high + 150, high + 1500, 16'h0001, 32'h3, 1, 0,
                 $sformatf("STATUS after rst_%s_n", pick(domain == 1, "echo", "cal")));
  endtask

  int slip_cycles = 0;

  // Read the slip counters, which stay at 0 with equal clocks and count one kind at 200 ppm
  function automatic void schedule_slip_reads();
    int up_from = 0;
    int read_at = case_length - 1200;
    for (int i = 0; i < reset_domain.size(); i++)
      if ((reset_domain[i] == 0 || reset_domain[i] == 2) && reset_high[i] > up_from) up_from = reset_high[i];
    if (read_at < up_from + 200) return;
    if (echo_period == core_period) begin
      extra_read(read_at, case_length - 150, 16'h0010, 32'h0, 1, 0, "CAL_DROPS with equal clocks");
      extra_read(read_at, case_length - 150, 16'h0011, 32'h0, 1, 0, "CAL_REPEATS with equal clocks");
    end else begin
      slip_cycles = read_at - up_from;
      extra_read(read_at, case_length - 150, 16'h0010, 32'h0, 1, cal_period < core_period ? -1 : 0,
                 pick(cal_period < core_period, "CAL_DROPS with clk_cal fast", "CAL_DROPS with clk_cal slow"));
      extra_read(read_at, case_length - 150, 16'h0011, 32'h0, 1, cal_period < core_period ? 0 : -1,
                 pick(cal_period < core_period, "CAL_REPEATS with clk_cal fast", "CAL_REPEATS with clk_cal slow"));
    end
  endfunction

  task automatic run_start();
    // STATUS once every link is up, before any later reset
    begin
      int quiet_end = case_length - 300;
      for (int i = 0; i < reset_domain.size(); i++)
        if (reset_low[i] - 200 < quiet_end) quiet_end = reset_low[i] - 200;
      if (quiet_end > 600) extra_read(300, quiet_end, 16'h0001, 32'h3, 1, 0, "STATUS with every link up");
      extra_read(300, case_length - 300, 16'h0000, ID_VALUE, 1, 0, "ID");
      extra_read(300, case_length - 300, 16'h0020, 32'h0, 1, 0, "unused address 0x0020");
      extra_read(300, case_length - 300, 16'h2000, 32'h0, 1, 0, "unused address 0x2000");
    end
    schedule_slip_reads();
    for (int i = 0; i < reset_domain.size(); i++) begin
      int domain = reset_domain[i];
      int low = reset_low[i];
      int high = reset_high[i];
      fork
        begin
          while (abs_cycle < low - 200) @(negedge clk_core);
          case (domain)
            0: probe_core_reset(low, high);
            1, 2: probe_link_reset(domain, low, high);
            3: probe_ring_reset(low, high);
            default: ;
          endcase
        end
      join_none
    end
  endtask

  // Crossing slips at 200 ppm: the first 5,000 to 15,000 cycles after the link comes up,
  // then one in every 5,000, with one slip of margin either way
  function automatic void check_slips();
    foreach (ring_request_done[request]) begin
      string label = ring_request_label[request];
      if (ring_request_done[request] && (label == "CAL_DROPS with clk_cal fast" || label == "CAL_REPEATS with clk_cal slow")) begin
        int up = slip_cycles + ring_request_done_cycle[request] - (case_length - 1200);
        int least = up >= 15000 ? (up - 15000) / 5000 : 0;
        int most = up >= 5000 ? (up - 5000) / 5000 + 2 : 1;
        check(ring_request_read[request] >= least && ring_request_read[request] <= most,
              $sformatf("%s is %0d about %0d cycles after the cal link came up (%0d to %0d)", label,
                        ring_request_read[request], up, least, most));
      end
    end
  endfunction

  task automatic run_end();
    int limit = case_length + 3000;
    while ((extra_earliest.size() > 0 || ring_queue_valid.size() > 0) && abs_cycle < limit) @(negedge clk_core);
    repeat (40) @(negedge clk_ring);
    check_slips();
    if (test_name == "workload") begin
      int percent = total_compared > 0 ? (100 * total_matched) / total_compared : 0;
      check(total_compared > 0, $sformatf("the workload compared %0d DAC cycles with the model", total_compared));
      $display("FIGURE samples_per_cycle_pct %0d", percent);
      if (window_start.size() > 0) begin
        $display("FIGURE measure_start_ns %0d", int'(cycle_time(window_start[0])));
        $display("FIGURE measure_end_ns %0d",
                 int'(cycle_time(window_start[window_start.size() - 1] + window_length[window_start.size() - 1])));
      end
    end
  endtask

  // Hold each flagged trim read-back against the one before it
  function automatic void trim_set_checks();
    for (int set = 1; set < trim_set_micro.size(); set++) begin
      bit complete = 1'b1;
      bit same = 1'b1;
      bit [31:0] updates_before;
      bit [31:0] updates_now;
      if (trim_set_flags[set] == 0) continue;
      for (int key = TRIM_READS * (set - 1); key < TRIM_READS * (set + 1); key++)
        if (!trim_read_request.exists(key) || !ring_request_done[trim_read_request[key]] ||
            !ring_request_accepted[trim_read_request[key]]) complete = 1'b0;
      if (!complete) begin
        check(1'b0, $sformatf("the trim read-backs from cycles %0d and %0d were answered and accepted",
                              trim_set_micro[set - 1], trim_set_micro[set]));
        continue;
      end
      for (int p = 0; p < TRIM_READS; p++)
        if (ring_request_read[trim_read_request[TRIM_READS * (set - 1) + p]] !=
            ring_request_read[trim_read_request[TRIM_READS * set + p]]) same = 1'b0;
      updates_before = ring_request_read[trim_read_request[TRIM_READS * set - 1]];
      updates_now = ring_request_read[trim_read_request[TRIM_READS * set + TRIM_READS - 1]];
      if (trim_set_flags[set] & TRIM_HOLD)
        check(same, $sformatf("the trims and LOOP_UPDATES read from cycle %0d equal those read from cycle %0d (LOOP_UPDATES %0d and %0d)",
                              trim_set_micro[set], trim_set_micro[set - 1], updates_before, updates_now));
      if (trim_set_flags[set] & TRIM_GROWN)
        check(updates_now > updates_before, $sformatf("LOOP_UPDATES grew from %0d, read from cycle %0d, to %0d, read from cycle %0d",
                                                      updates_before, trim_set_micro[set - 1], updates_now, trim_set_micro[set]));
    end
  endfunction

  function automatic void case_final_checks();
    int due = 0;
    for (int i = 0; i < pulse_cycle.size(); i++) if (pulse_cycle[i] < abs_cycle - 1) due++;
    check(pulses_driven == due, $sformatf("all %0d echo pulses due by now were driven (%0d)", due, pulses_driven));
    trim_set_checks();
  endfunction

  // Bench traffic after the case, where the model no longer predicts the core

  // The last value a case write gave a register, or -1
  function automatic longint case_last_write(bit [15:0] address);
    longint value = -1;
    for (int i = 0; i < access_micro.size(); i++)
      if (access_write[i] && access_address[i] == address) value = access_data[i];
    return value;
  endfunction

  // Loop window length and step from the case's LOOP_CONFIG write
  function automatic int loop_window();
    longint config_word = case_last_write(16'h0005);
    int n = config_word < 0 ? 12 : int'(config_word[3:0]);
    if (n < 10) n = 10;
    return 1 << n;
  endfunction

  function automatic int loop_step();
    longint config_word = case_last_write(16'h0005);
    return 1 << (config_word < 0 ? 8 : int'(config_word[7:4]));
  endfunction

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data, input int expect_accept,
                            input int tolerance, input string label, output bit [31:0] value);
    int request = ring_post(write, address, data, expect_accept, tolerance, label);
    ring_wait(request);
    value = ring_request_read[request];
  endtask

  task automatic reg_write_now(input bit [15:0] address, input bit [31:0] data, input string label);
    bit [31:0] value;
    reg_access(1'b1, address, data, 1, -1, label, value);
  endtask

  task automatic reg_read_now(input bit [15:0] address, input string label, output bit [31:0] value);
    reg_access(1'b0, address, '0, 1, -1, label, value);
  endtask

  task automatic reg_expect_now(input bit [15:0] address, input bit [31:0] expected, input string label);
    bit [31:0] value;
    reg_access(1'b0, address, expected, 1, 0, label, value);
  endtask

  // The six trims and LOOP_UPDATES
  task automatic read_loop_state(input string label, output int trims [6], output int updates);
    bit [31:0] value;
    for (int p = 0; p < 6; p++) begin
      reg_read_now(16'h0008 + 16'(p), label, value);
      trims[p] = int'($signed(value));
    end
    reg_read_now(16'h0007, label, value);
    updates = int'(value);
  endtask

  // Echo pulses added behind the case's, by default with the samples of its first pulse
  function automatic void echo_add_pulse(int cycle, int length, int first = 0);
    pulse_cycle.push_back(cycle);
    pulse_length.push_back(length);
    pulse_flags.push_back(0);
    pulse_first.push_back(first);
    pulse_edge.push_back(int'($floor((real'(cycle) * core_period - echo_phase) / echo_period)) + 1);
  endfunction

  task automatic wait_until(input int cycle);
    while (abs_cycle < cycle) @(negedge clk_core);
  endtask

  // Wait until dac_data has been zero for a number of cycles in a row
  task automatic wait_dac_quiet(input int cycles, input int limit);
    int quiet = 0;
    while (quiet < cycles && abs_cycle < limit) begin
      @(negedge clk_core);
      quiet = dac_data == '0 ? quiet + 1 : 0;
    end
    check(quiet >= cycles, $sformatf("dac_data fell quiet for %0d cycles", cycles));
  endtask

  // Pulse rst_core_n for 10 ns, shorter than a ring cycle, around accesses in flight. No
  // access may be repeated or made up afterwards.
  task automatic epilogue_short_core_reset();
    int request;
    real edge7;
    note("after the case: 10 ns pulses on rst_core_n");

    // Pulse while a write is in the bridge
    edge7 = ring_edge_after($realtime + 40.0 * RING_PERIOD);
    fork
      begin
        #(edge7 + 12.0 - $realtime);
        rst_core_n = 1'b0;
        #10.0;
        rst_core_n = 1'b1;
        note("10 ns pulse on rst_core_n, 12 ns after byte 7 of a write arrived");
      end
    join_none
    ring_hold = 1'b1;
    ring_send_at(edge7, 1'b1, 16'h0003, 32'h0000_1234, -1, "write cut by a 10 ns core reset", request);
    ring_release();
    if (request >= 0) ring_wait(request);
    #(4000.0);
    reg_expect_now(16'h0003, 32'h0, "BLANK_THRESHOLD after a 10 ns core reset during its write, not repeated");
    reg_expect_now(16'h0002, 32'h0, "CONTROL after a 10 ns core reset");
    reg_expect_now(16'h0005, 32'h8c, "LOOP_CONFIG after a 10 ns core reset");

    // Pulse while a read frame is arriving, with a register written before it
    reg_write_now(16'h0003, 32'h0000_4321, "write before a 10 ns core reset");
    reg_expect_now(16'h0003, 32'h0000_4321, "BLANK_THRESHOLD before the second 10 ns core reset");
    edge7 = ring_edge_after($realtime + 40.0 * RING_PERIOD);
    fork
      begin
        #(edge7 - 4.0 * RING_PERIOD + 3.0 - $realtime);
        rst_core_n = 1'b0;
        #10.0;
        rst_core_n = 1'b1;
        note("10 ns pulse on rst_core_n while a read frame arrives");
      end
    join_none
    ring_hold = 1'b1;
    ring_send_at(edge7, 1'b0, 16'h0000, '0, -1, "read arriving during a 10 ns core reset", request);
    ring_release();
    if (request >= 0) ring_wait(request);
    #(4000.0);
    reg_expect_now(16'h0003, 32'h0, "BLANK_THRESHOLD after the second 10 ns core reset");
    reg_write_now(16'h0003, 32'h0000_0055, "write after the 10 ns core resets");
    reg_expect_now(16'h0003, 32'h0000_0055, "BLANK_THRESHOLD written after the 10 ns core resets");
    reg_expect_now(16'h0000, ID_VALUE, "ID after the 10 ns core resets");
  endtask

  // Between pulses no window is valid, so the trims and LOOP_UPDATES hold exactly
  task automatic epilogue_hold_between_pulses();
    int first [6];
    int second [6];
    int updates_first;
    int updates_second;
    int window = loop_window();
    bit same = 1'b1;
    note("after the case: trims between pulses");
    wait_dac_quiet(window + 200, abs_cycle + 20000);
    read_loop_state("loop state once the pulses have stopped", first, updates_first);
    wait_until(abs_cycle + 4 * window);
    read_loop_state("loop state four windows later", second, updates_second);
    for (int p = 0; p < 6; p++) if (first[p] != second[p]) same = 1'b0;
    check(same && updates_first == updates_second,
          $sformatf("trims and LOOP_UPDATES held over four windows with no pulse (updates %0d and %0d)", updates_first, updates_second));
  endtask

  // A loop disabled in mid-window holds the trims, and enabled again it updates from fresh sums
  task automatic epilogue_loop_disabled();
    int first [6];
    int second [6];
    int third [6];
    int updates_first;
    int updates_second;
    int updates_third;
    int window = loop_window();
    int step = loop_step();
    longint control = case_last_write(16'h0002);
    bit same = 1'b1;
    int moved = 0;
    note("after the case: the loop disabled and enabled again with pulses running");
    for (int i = 0; i < 20; i++) echo_add_pulse(abs_cycle + 200 + 1000 * i, 700);
    wait_until(abs_cycle + window + window / 2);
    reg_write_now(16'h0002, 32'(control) & ~32'h100, "CONTROL with LOOP_ENABLE cleared in mid-window");
    read_loop_state("loop state just after the disable", first, updates_first);
    wait_until(abs_cycle + 4 * window);
    read_loop_state("loop state four windows later, pulses running", second, updates_second);
    for (int p = 0; p < 6; p++) if (first[p] != second[p]) same = 1'b0;
    check(same && updates_first == updates_second,
          $sformatf("trims and LOOP_UPDATES held while the loop was disabled (updates %0d and %0d)", updates_first, updates_second));
    wait_until(abs_cycle + window / 3);
    reg_write_now(16'h0002, 32'(control) | 32'h100, "CONTROL with LOOP_ENABLE set again");
    wait_until(abs_cycle + 4 * window);
    read_loop_state("loop state four windows after the enable", third, updates_third);
    check(updates_third - updates_second >= 2,
          $sformatf("the loop updated again once enabled (LOOP_UPDATES %0d to %0d)", updates_second, updates_third));
    for (int p = 0; p < 6; p++) begin
      int difference = third[p] - second[p];
      if (difference < 0) difference = -difference;
      if (difference > moved) moved = difference;
    end
    check(moved <= 3 * step, $sformatf("the converged trims moved by at most %0d units after the enable (limit %0d, three steps)",
                                       moved, 3 * step));
  endtask

  // A replay two cycles behind its capture sends the whole pulse at a clock offset of 200 ppm.
  // A pulse of zeros fills the store first, so a read that overtook a paused capture would
  // show as a zero in the replay.
  task automatic epilogue_trailing_replay();
    int zeros = sample_data.size();
    int ones;
    int length = 1000;
    int pulse_at;
    int first_seen = -1;
    int last_seen = -1;
    int seen = 0;
    int runs = 0;
    bit previous = 1'b0;
    note("after the case: a replay two cycles behind its capture");
    for (int k = 0; k < 1024; k++) sample_data.push_back('0);
    ones = sample_data.size();
    for (int k = 0; k < length; k++) sample_data.push_back({12'(k % 7 * 90 - 700), 12'(900 - k % 5 * 60)});
    reg_write_now(16'h0002, 32'h1, "CONTROL with target 0 alone and the loop off");
    reg_write_now(16'h0100, 32'h0001_0000, "RANGE of target 0 at 2 cycles");
    pulse_at = abs_cycle + 200;
    echo_add_pulse(pulse_at, 1024, zeros);
    pulse_at = pulse_at + 1100;
    echo_add_pulse(pulse_at, length, ones);
    wait_until(pulse_at);
    while (abs_cycle < pulse_at + 2 + length + 60) begin
      @(negedge clk_core);
      if (dac_data != '0) begin
        if (first_seen < 0) first_seen = abs_cycle;
        last_seen = abs_cycle;
        seen++;
        if (!previous) runs++;
      end
      previous = dac_data != '0;
    end
    check(first_seen >= pulse_at + 2 + 14 && first_seen <= pulse_at + 2 + 22,
          $sformatf("the first sample reached dac_data %0d cycles after its echo edge (R + 14 to R + 22, R = 2)",
                    first_seen - pulse_at));
    check(seen == length && runs == 1,
          $sformatf("the trailing replay sent all %0d samples without a gap (%0d nonzero cycles in %0d runs, cycles %0d to %0d)",
                    length, seen, runs, first_seen, last_seen));
  endtask

  task automatic run_epilogue();
    ring_passing_enable = 1'b1;
    case (test_name)
      "reset_core": epilogue_short_core_reset();
      "loopback": epilogue_hold_between_pulses();
      "loop_toggle": epilogue_loop_disabled();
      "ppm_fast", "ppm_slow": epilogue_trailing_replay();
      default: ;
    endcase
  endtask
