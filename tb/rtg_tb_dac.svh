// DAC monitor

  // DAC words by absolute cycle, for the looped-back path
  bit [95:0] dac_log [0:1023];

  // Window comparison
  // Windows may overlap, and each has words of its own.
  int window_compared [int];
  int window_matched [int];
  int window_frame_matched [int];
  int window_samples [int];
  int window_stopped [int];
  int windows_done = 0;
  int words_compared = 0;
  int total_compared = 0;
  int total_matched = 0;
  int dac_mismatches_shown = 0;

  // Per-cycle checks outside the windows
  int dac_frame_errors = 0;
  int dac_reset_errors = 0;
  int dac_unknown_errors = 0;

  function automatic string dac_text(bit [95:0] value);
    return $sformatf("sum %0d,%0d az %0d,%0d el %0d,%0d",
                     $signed(value[15:0]), $signed(value[31:16]), $signed(value[47:32]),
                     $signed(value[63:48]), $signed(value[79:64]), $signed(value[95:80]));
  endfunction

  function automatic void dac_window_cycle(int cycle);
    bit counted = 1'b0;
    bit all_ok = 1'b1;
    for (int w = 0; w < window_start.size(); w++) begin
      bit [96:0] expected;
      bit data_ok;
      bit frame_ok;
      int index;
      if (cycle < window_start[w] || cycle >= window_start[w] + window_length[w]) continue;
      if (cycle == window_start[w]) begin
        window_compared[w] = 0;
        window_matched[w] = 0;
        window_frame_matched[w] = 0;
        window_samples[w] = 0;
        window_stopped[w] = -1;
      end
      index = window_offset[w] + cycle - window_start[w];
      expected = index < dac_expect.size() ? dac_expect[index] : '0;

      // A window that may stop early follows the model until dac_data first differs, and
      // from that cycle on dac_data must stay zero
      if (window_flags[w] & WINDOW_MAY_STOP) begin
        if (window_stopped[w] < 0 && dac_data !== expected[95:0] && dac_data === '0) begin
          window_stopped[w] = cycle;
          note($sformatf("dac_data stops in cycle %0d of the window from cycle %0d, which may stop early",
                         cycle, window_start[w]));
        end
        if (window_stopped[w] >= 0) expected[95:0] = '0;
      end
      data_ok = dac_data === expected[95:0];
      frame_ok = dac_frame === expected[96];
      words_compared++;
      window_compared[w]++;
      if (expected[95:0] != '0) window_samples[w]++;
      if (data_ok) window_matched[w]++;
      if (frame_ok) window_frame_matched[w]++;
      if (!counted) begin
        counted = 1'b1;
        total_compared++;
        if (data_ok) total_matched++;
      end
      if (!(data_ok && frame_ok) && all_ok) begin
        all_ok = 1'b0;
        dac_mismatches_shown++;
        if (dac_mismatches_shown <= 12)
          $display("BENCH FAIL [%s] dac_data %s frame %b, the model gives %s frame %b", now_text(),
                   dac_text(dac_data), dac_frame, dac_text(expected[95:0]), expected[96]);
        else if (dac_mismatches_shown == 13)
          $display("BENCH FAIL [%s] further DAC mismatches are counted without detail", now_text());
      end
      if (cycle == window_start[w] + window_length[w] - 1) begin
        windows_done++;
        check(window_matched[w] == window_compared[w] && window_frame_matched[w] == window_compared[w],
              $sformatf("DAC window %0d, cycles %0d to %0d: dac_data matched the model in %0d and dac_frame in %0d of %0d cycles (%0d with samples)%s",
                        w, window_start[w], cycle, window_matched[w], window_frame_matched[w],
                        window_compared[w], window_samples[w],
                        pick(window_stopped[w] >= 0, $sformatf(", stopping early in cycle %0d", window_stopped[w]), "")));
      end
    end
  endfunction

  // Intervals of nonzero DAC output, printed with +activity for diagnosis
  bit show_activity = 1'b0;
  bit activity_on = 1'b0;
  int activity_start = 0;

  initial show_activity = $test$plusargs("activity");

  always @(negedge clk_core) begin
    if (show_activity && abs_cycle >= 0 && (dac_data != '0) != activity_on) begin
      if (activity_on) note($sformatf("dac_data nonzero in cycles %0d to %0d", activity_start, abs_cycle - 1));
      activity_on = dac_data != '0;
      activity_start = abs_cycle;
    end
    if (abs_cycle >= 0) dac_log[abs_cycle % 1024] = dac_data;
    if (abs_cycle >= 0 && case_ok) dac_window_cycle(abs_cycle);

    if (core_cycle >= 0) begin
      // Outputs never unknown once the core is out of reset
      if ($isunknown({dac_data, dac_frame})) begin
        dac_unknown_errors++;
        if (dac_unknown_errors <= 5)
          check_quiet(1'b0, $sformatf("unknown bits on dac_data or dac_frame (frame %b)", dac_frame));
      end

      // Frame marker, 13 cycles after u was 0
      if (dac_frame !== (core_cycle >= 13 && micro_history[(core_cycle - 13) % 128] == 0)) begin
        dac_frame_errors++;
        if (dac_frame_errors <= 5)
          check_quiet(1'b0, $sformatf("dac_frame is %b in core cycle %0d, u 13 cycles earlier was %0d", dac_frame,
                                      core_cycle, core_cycle >= 13 ? micro_history[(core_cycle - 13) % 128] : -1));
      end
    end else if (rst_core_n === 1'b0 && (dac_data !== '0 || dac_frame !== 1'b0)) begin
      dac_reset_errors++;
      if (dac_reset_errors <= 5)
        check_quiet(1'b0, $sformatf("dac_data or dac_frame not 0 during the core reset (%s, frame %b)",
                                    dac_text(dac_data), dac_frame));
    end

    if (ring_cycle >= 0 && $isunknown(ring_out_valid)) begin
      dac_unknown_errors++;
      if (dac_unknown_errors <= 5) check_quiet(1'b0, "ring_out_valid is unknown");
    end
  end

  function automatic void dac_final_checks();
    check(windows_done == window_start.size() && words_compared == case_count[7],
          $sformatf("every DAC window was compared (%0d of %0d windows, %0d of %0d words)", windows_done,
                    window_start.size(), words_compared, case_count[7]));
    check(total_matched == total_compared,
          $sformatf("dac_data matched the model in %0d of %0d window cycles", total_matched, total_compared));
    check(dac_frame_errors == 0,
          $sformatf("dac_frame marked u = 0 with a 13-cycle delay in every core cycle (%0d errors)", dac_frame_errors));
    check(dac_reset_errors == 0,
          $sformatf("dac_data and dac_frame were 0 throughout every core reset (%0d errors)", dac_reset_errors));
    check(dac_unknown_errors == 0,
          $sformatf("no output bit was unknown out of reset (%0d cycles with unknown bits)", dac_unknown_errors));
  endfunction
