// Ring master and ring monitor

  // Driver queue, one entry per ring cycle
  bit       ring_queue_valid [$];
  bit [7:0] ring_queue_data [$];
  int       ring_queue_request [$];

  // Requests by number
  int        ring_request_count = 0;
  int        ring_request_expect [int];
  bit        ring_request_write [int];
  bit [15:0] ring_request_address [int];
  bit [31:0] ring_request_data [int];
  int        ring_request_tolerance [int];
  string     ring_request_label [int];
  bit        ring_request_sent [int];
  bit        ring_request_done [int];
  bit        ring_request_cut [int];
  bit        ring_request_accepted [int];
  bit [31:0] ring_request_read [int];
  int        ring_request_of_tick [int];
  int        ring_request_done_cycle [int];

  // Drive one queue entry a nanosecond after each ring edge
  always @(posedge clk_ring) begin
    int request;
    #1;
    if (ring_queue_valid.size() > 0) begin
      ring_in_valid = ring_queue_valid.pop_front();
      ring_in_data = ring_queue_data.pop_front();
      request = ring_queue_request.pop_front();
      if (request >= 0) begin
        ring_request_sent[request] = 1'b1;
        ring_request_of_tick[ring_tick] = request;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(ring_tick * 37 + 11);
    end
  end

  // A ring reset empties the node, so requests still waiting for their reply get none
  always @(negedge rst_ring_n) begin
    foreach (ring_request_sent[request])
      if (ring_request_sent[request] && !ring_request_done[request]) ring_request_cut[request] = 1'b1;
  end

  // Input history, by ring tick
  bit       ring_history_valid [0:255];
  bit [7:0] ring_history_data [0:255];
  int       ring_history_position [0:255];
  int       ring_history_start [0:255];

  // Framing of the input side, as the node must see it
  bit        ring_previous_valid = 1'b0;
  int        ring_position = 0;
  int        ring_frame_start = 0;
  bit [63:0] ring_frame_word = '0;
  bit [63:0] ring_node_frames [int];

  // Replies of frames for this node
  bit        ring_reply_accepted [int];
  bit [31:0] ring_reply_read [int];
  bit        ring_frame_error [int];

  int ring_mismatches = 0;
  int ring_frames_passed = 0;
  int ring_node_replies = 0;

  function automatic void ring_fail(string text);
    ring_mismatches++;
    if (ring_mismatches <= 20) check_quiet(1'b0, text);
    else begin
      checks_run++;
      checks_failed++;
    end
  endfunction

  // Close a reply and hold it against its request
  function automatic void ring_close_reply(int start);
    bit [63:0] frame = ring_node_frames[start];
    bit        write = frame[48];
    bit [15:0] address = frame[47:32];
    bit        accepted = ring_reply_accepted[start];
    bit [31:0] value = ring_reply_read[start];
    int        request = ring_request_of_tick.exists(start) ? ring_request_of_tick[start] : -1;
    string     text;
    ring_node_replies++;
    if (write) text = $sformatf("ring write 0x%04x <= 0x%08x", address, frame[31:0]);
    else if (accepted) text = $sformatf("ring read 0x%04x = 0x%08x", address, value);
    else text = $sformatf("ring read 0x%04x", address);
    text = {text, pick(accepted, " accepted", " not accepted")};
    if (request < 0) begin
      note($sformatf("%s (frame without a request)", text));
      return;
    end
    if (ring_request_label[request] != "") text = {ring_request_label[request], ": ", text};
    ring_request_accepted[request] = accepted;
    ring_request_read[request] = value;
    ring_request_done[request] = 1'b1;
    ring_request_done_cycle[request] = abs_cycle;
    if (ring_request_expect[request] < 0) begin
      note(text);
    end else if (accepted != ring_request_expect[request][0]) begin
      check(1'b0, $sformatf("%s, expected %s", text, pick(ring_request_expect[request] == 1, "accepted", "not accepted")));
    end else if (!write && accepted && ring_request_tolerance[request] >= 0) begin
      int difference;
      if (ring_request_tolerance[request] == 0) begin
        check(value == ring_request_data[request], $sformatf("%s, expected 0x%08x", text, ring_request_data[request]));
      end else begin
        difference = int'($signed(value)) - int'($signed(ring_request_data[request]));
        if (difference < 0) difference = -difference;
        check(difference <= ring_request_tolerance[request],
              $sformatf("%s, expected %0d within %0d", text, $signed(ring_request_data[request]),
                        ring_request_tolerance[request]));
      end
    end else begin
      check(1'b1, text);
    end
  endfunction

  // Record inputs and compare outputs at mid-cycle
  always @(negedge clk_ring) begin
    int  tick;
    int  slot;
    int  source;
    bit  taken;
    bit  expect_valid;
    int  position;
    int  start;
    bit [7:0] input_byte;
    bit  last_of_frame;
    tick = ring_tick;
    slot = tick % 256;
    taken = ring_cycle >= 0;

    // Record the input side and find its frames
    ring_history_valid[slot] = taken && ring_in_valid;
    ring_history_data[slot] = ring_in_data;
    ring_history_position[slot] = 0;
    ring_history_start[slot] = tick;
    if (taken && ring_in_valid) begin
      if (!ring_previous_valid || ring_position == 8) begin
        ring_position = 0;
        ring_frame_start = tick;
        ring_frame_word = '0;
      end
      ring_history_position[slot] = ring_position;
      ring_history_start[slot] = ring_frame_start;
      ring_frame_word[63 - 8 * ring_position -: 8] = ring_in_data;
      ring_position++;
      if (ring_position == 8 && ring_frame_word[63:56] == RING_NODE) begin
        ring_node_frames[ring_frame_start] = ring_frame_word;
        ring_reply_accepted[ring_frame_start] = 1'b0;
        ring_reply_read[ring_frame_start] = '0;
      end
    end
    ring_previous_valid = taken && ring_in_valid;
    if (!taken) ring_position = 0;

    // Check the output side
    if (ring_cycle < 24) begin
      if (ring_out_valid !== 1'b0)
        ring_fail($sformatf("ring_out_valid is %b in ring cycle %0d, within 24 ring cycles of the ring reset",
                            ring_out_valid, ring_cycle));
    end else begin
      source = (tick - 24) % 256;
      expect_valid = ring_history_valid[source];
      if (ring_out_valid !== expect_valid) begin
        ring_fail($sformatf("ring_out_valid is %b, the input 24 ring cycles earlier had valid %b",
                            ring_out_valid, expect_valid));
      end else if (expect_valid) begin
        position = ring_history_position[source];
        start = ring_history_start[source];
        input_byte = ring_history_data[source];
        last_of_frame = !ring_history_valid[(source + 1) % 256] || ring_history_position[(source + 1) % 256] == 0;
        if (!ring_frame_error.exists(start)) ring_frame_error[start] = 1'b0;
        if (ring_node_frames.exists(start)) begin
          bit write;
          write = ring_node_frames[start][48];
          if (position == 1) begin
            ring_reply_accepted[start] = ring_out_data[7];
            if (ring_out_data[6:0] !== input_byte[6:0]) begin
              ring_frame_error[start] = 1'b1;
              ring_fail($sformatf("ring reply byte 1 is 0x%02x, the request had 0x%02x", ring_out_data, input_byte));
            end
          end else if (position >= 4 && ring_reply_accepted[start] && !write) begin
            ring_reply_read[start][31 - 8 * (position - 4) -: 8] = ring_out_data;
          end else if (ring_out_data !== input_byte) begin
            ring_frame_error[start] = 1'b1;
            ring_fail($sformatf("ring reply byte %0d is 0x%02x, the request had 0x%02x", position, ring_out_data, input_byte));
          end
          if (position == 7) ring_close_reply(start);
        end else begin
          if (ring_out_data !== input_byte) begin
            ring_frame_error[start] = 1'b1;
            ring_fail($sformatf("byte %0d of a passing frame left as 0x%02x, it arrived as 0x%02x",
                                position, ring_out_data, input_byte));
          end
          if (last_of_frame) begin
            ring_frames_passed++;
            check(!ring_frame_error[start],
                  $sformatf("ring frame of %0d bytes for node 0x%02x passed unchanged in 24 ring cycles",
                            position + 1, ring_history_data[start % 256]));
          end
        end
      end
    end
  end

  // Queue one byte, with a request number on the first byte of a frame for this node
  function automatic void ring_push_byte(bit valid, bit [7:0] data, int request);
    ring_queue_valid.push_back(valid);
    ring_queue_data.push_back(data);
    ring_queue_request.push_back(request);
  endfunction

  function automatic int ring_new_request(bit write, bit [15:0] address, bit [31:0] data, int expect_accept,
                                          int tolerance, string label);
    int request = ring_request_count++;
    ring_request_expect[request] = expect_accept;
    ring_request_write[request] = write;
    ring_request_address[request] = address;
    ring_request_data[request] = data;
    ring_request_tolerance[request] = tolerance;
    ring_request_label[request] = label;
    ring_request_sent[request] = 1'b0;
    ring_request_done[request] = 1'b0;
    ring_request_cut[request] = 1'b0;
    ring_request_accepted[request] = 1'b0;
    ring_request_read[request] = '0;
    return request;
  endfunction

  // Wait for a reply, which a request cut by a ring reset never gets
  task automatic ring_wait(input int request);
    int limit = ring_tick + 200 + ring_queue_valid.size();
    while (!ring_request_done[request] && !ring_request_cut[request] && ring_tick < limit) @(negedge clk_ring);
    if (!ring_request_done[request] && !ring_request_cut[request] && ring_request_expect[request] != -2)
      check(1'b0, $sformatf("%s: ring access to 0x%04x got no reply", ring_request_label[request],
                            ring_request_address[request]));
  endtask

  // Queue a frame for this node with four idle cycles behind it
  function automatic int ring_post(bit write, bit [15:0] address, bit [31:0] data, int expect_accept,
                                   int tolerance, string label);
    int request = ring_new_request(write, address, data, expect_accept, tolerance, label);
    bit [63:0] frame = {RING_NODE, 7'b0, write, address, write ? data : 32'h5a0f_c3a5};
    for (int i = 0; i < 8; i++) ring_push_byte(1'b1, frame[63 - 8 * i -: 8], i == 0 ? request : -1);
    for (int i = 0; i < 4; i++) ring_push_byte(1'b0, 8'h00, -1);
    return request;
  endfunction

  // Passing traffic
  // No byte equals the node address, so no framing can turn it into an access.
  int ring_passing_seed = 7;

  function automatic bit [7:0] ring_passing_byte();
    bit [7:0] value;
    ring_passing_seed = ring_passing_seed * 1103515245 + 12345;
    value = 8'(ring_passing_seed >>> 16);
    if (value == RING_NODE) value = value ^ 8'h40;
    return value;
  endfunction

  function automatic void ring_push_passing(bit [7:0] node, int bytes, int idle_after);
    for (int i = 0; i < bytes; i++) ring_push_byte(1'b1, i == 0 ? node : ring_passing_byte(), -1);
    for (int i = 0; i < idle_after; i++) ring_push_byte(1'b0, 8'h00, -1);
  endfunction

  // Scheduler
  // Case accesses land in their microsecond, extra reads take free microseconds, and
  // passing frames fill the gaps.
  int        access_next = 0;
  bit        ring_hold = 1'b0;
  bit        ring_passing_enable = 1'b1;
  int        ring_passing_kind = 0;
  int        ring_passing_last = -1000;
  int        extra_earliest [$];
  int        extra_latest [$];
  bit [15:0] extra_address [$];
  bit [31:0] extra_expected [$];
  int        extra_expect_accept [$];
  int        extra_tolerance [$];
  string     extra_label [$];

  // Queue a read that the bench adds in a microsecond with no case access, between two
  // cycles. A tolerance of -1 leaves the value unchecked.
  function automatic void extra_read(int earliest, int latest, bit [15:0] address, bit [31:0] expected,
                                     int expect_accept, int tolerance, string label);
    int position = 0;
    while (position < extra_earliest.size() && extra_earliest[position] <= earliest) position++;
    extra_earliest.insert(position, earliest);
    extra_latest.insert(position, latest);
    extra_address.insert(position, address);
    extra_expected.insert(position, expected);
    extra_expect_accept.insert(position, expect_accept);
    extra_tolerance.insert(position, tolerance);
    extra_label.insert(position, label);
  endfunction

  function automatic void extra_pop();
    void'(extra_earliest.pop_front());
    void'(extra_latest.pop_front());
    void'(extra_address.pop_front());
    void'(extra_expected.pop_front());
    void'(extra_expect_accept.pop_front());
    void'(extra_tolerance.pop_front());
    void'(extra_label.pop_front());
  endfunction


  always @(posedge clk_ring) begin
    int now_cycle;
    int arrival;
    int arrival_u;
    int next_access;
    int request;
    now_cycle = cycle_at($realtime);
    arrival = cycle_at($realtime + 8.0 * RING_PERIOD);
    next_access = access_next < access_micro.size() ? access_micro[access_next] + 20 : 32'h7fff_ffff;
    arrival_u = core_cycle >= 0 ? (micro + arrival - now_cycle) % 100 : -1;
    while (extra_earliest.size() > 0 && extra_latest[0] < arrival) begin
      check(1'b0, $sformatf("%s: the read of 0x%04x found no free microsecond by cycle %0d", extra_label[0],
                            extra_address[0], extra_latest[0]));
      extra_pop();
    end
    if (case_ok && abs_cycle >= 0 && !ring_hold && ring_queue_valid.size() == 0) begin
      if (arrival >= next_access) begin
        // Case access, byte 7 in cycles 20 to 23 of its microsecond
        if (arrival > next_access + 40)
          check(1'b0, $sformatf("case access to 0x%04x in the microsecond from cycle %0d could not be sent in time",
                                access_address[access_next], access_micro[access_next]));
        request = ring_post(access_write[access_next], access_address[access_next], access_data[access_next], 1,
                            access_tolerance[access_next],
                            pick(access_trim_read[access_next] >= 0, "trim read-back", "case"));
        if (access_trim_read[access_next] >= 0) trim_read_request[access_trim_read[access_next]] = request;
        access_next++;
      end else if (extra_earliest.size() > 0 && extra_earliest[0] <= arrival && arrival_u >= 20 && arrival_u < 24 &&
                   arrival + 28 <= next_access - 20) begin
        request = ring_post(1'b0, extra_address[0], extra_expected[0], extra_expect_accept[0], extra_tolerance[0],
                            extra_label[0]);
        extra_pop();
      end else if (ring_passing_enable && now_cycle - ring_passing_last >= 300 &&
                   cycle_at($realtime + 20.0 * RING_PERIOD) < next_access - 40) begin
        ring_passing_last = now_cycle;
        case (ring_passing_kind % 4)
          0: ring_push_passing(8'h13, 8, 1);
          1: ring_push_passing(8'h92, 8, 0);
          2: begin
            // A frame for this node cut after five bytes passes unchanged and does nothing
            ring_push_byte(1'b1, RING_NODE, -1);
            ring_push_byte(1'b1, 8'h01, -1);
            ring_push_byte(1'b1, 8'h00, -1);
            ring_push_byte(1'b1, 8'h03, -1);
            ring_push_byte(1'b1, 8'h7f, -1);
            ring_push_byte(1'b0, 8'h00, -1);
          end
          default: begin
            ring_push_passing(8'h02, 8, 0);
            ring_push_passing(8'h1a, 8, 1);
          end
        endcase
        ring_passing_kind++;
      end
    end
  end

  // Check that every case access and extra read was sent and answered
  function automatic void ring_final_checks();
    int unanswered = 0;
    check(access_next == access_micro.size(),
          $sformatf("all %0d case accesses were sent (%0d sent)", access_micro.size(), access_next));
    foreach (ring_request_done[request])
      if (ring_request_expect[request] >= 0 && !ring_request_done[request] && !ring_request_cut[request]) begin
        unanswered++;
        if (unanswered <= 5)
          check_quiet(1'b0, $sformatf("ring %s of 0x%04x got no reply", pick(ring_request_write[request], "write", "read"),
                                      ring_request_address[request]));
      end
    check(unanswered == 0, $sformatf("every ring request was answered (%0d of %0d without a reply)", unanswered, ring_request_count));
    check(extra_earliest.size() == 0, $sformatf("every extra read was sent (%0d left)", extra_earliest.size()));
  endfunction
