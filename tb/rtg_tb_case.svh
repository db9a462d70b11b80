// Case files of the reference model

  localparam logic [31:0] CASE_FORMAT = 32'h52544303;
  localparam int TRIM_READS = 7;

  bit    case_ok = 1'b0;
  string case_dir = "";
  int    case_length = 0;
  int    case_count [8];
  bit    case_has_loop = 1'b0;
  int    case_trim_sets = 0;

  // Register accesses, writes and reads merged in order of their microsecond
  int        access_micro [$];
  bit        access_write [$];
  bit [15:0] access_address [$];
  bit [31:0] access_data [$];
  int        access_tolerance [$];
  int        access_trim_read [$];

  // Echo pulses and their samples
  int        pulse_cycle [$];
  int        pulse_length [$];
  int        pulse_flags [$];
  int        pulse_first [$];
  int        pulse_edge [$];
  bit [23:0] sample_data [$];

  // dac_sync edges and resets
  int sync_cycle [$];
  int reset_domain [$];
  int reset_low [$];
  int reset_high [$];

  // DAC windows and the expected words
  localparam int WINDOW_MAY_STOP = 1;
  int        window_start [$];
  int        window_length [$];
  int        window_flags [$];
  int        window_offset [$];
  bit [96:0] dac_expect [$];

  // Looped-back path, and the read-backs of the trims and LOOP_UPDATES
  localparam int TRIM_HOLD = 1;
  localparam int TRIM_GROWN = 2;
  int loop_gain_i [3];
  int loop_gain_q [3];
  int loop_delay [3];
  int loop_tolerance = 0;
  int trim_set_micro [$];
  int trim_set_flags [$];
  int trim_read_request [int];

  // Read one hex file, skipping comments and blank lines
  function automatic bit case_read(string name, int entries, ref bit [127:0] words [$]);
    int fd;
    int got;
    string line;
    bit [127:0] value;
    string path = {case_dir, "/", name};
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(1'b0, $sformatf("case file %s can be opened", path));
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      got = $sscanf(line, "%h", value);
      if (got == 1) words.push_back(value);
    end
    $fclose(fd);
    if (entries >= 0 && words.size() != (entries == 0 ? 1 : entries)) begin
      check(1'b0, $sformatf("case file %s holds %0d words, the header gives %0d entries", path, words.size(), entries));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Find the cases beside the bench's own sources, so that a patched copy reads its own
  function automatic string case_root();
    string file = `__FILE__;
    string tail = "tb/rtg_tb_case.svh";
    if (file.len() >= tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail)
      return {file.substr(0, file.len() - tail.len() - 1), "tests/cases"};
    return "tests/cases";
  endfunction

  function automatic void case_load();
    bit [127:0] words [$];
    bit ok = 1'b1;
    int write_index = 0;
    int read_index = 0;
    int writes_micro [$];
    bit [15:0] writes_address [$];
    bit [31:0] writes_data [$];
    int reads_micro [$];
    bit [15:0] reads_address [$];
    bit [31:0] reads_data [$];

    if (!$value$plusargs("cases=%s", case_dir)) case_dir = case_root();
    case_dir = {case_dir, "/", test_name};
    if (!case_read("header.hex", -1, words)) return;
    if (words.size() < 16 || words[0][31:0] != CASE_FORMAT) begin
      check(1'b0, $sformatf("%s/header.hex starts with format 0x%08x and holds 16 fields", case_dir, words[0][31:0]));
      return;
    end
    if (words[1][31:0] != TARGETS) begin
      check(1'b0, $sformatf("case %s is for %0d targets, the design has %0d", test_name, words[1][31:0], TARGETS));
      return;
    end
    case_length = int'(words[2][31:0]);
    for (int i = 0; i < 8; i++) case_count[i] = int'(words[3 + i][31:0]);
    case_trim_sets = int'(words[11][31:0]);
    case_has_loop = case_trim_sets > 0;
    echo_period = core_period * real'(words[12][31:0]) / 10000.0;
    echo_phase = core_period * real'(words[13][31:0]) / 10000.0;
    cal_period = core_period * real'(words[14][31:0]) / 10000.0;
    cal_phase = core_period * real'(words[15][31:0]) / 10000.0;

    // Writes and reads
    ok &= case_read("writes.hex", case_count[0], words);
    for (int i = 0; i < case_count[0]; i++) begin
      writes_micro.push_back(int'(words[i][79:48]));
      writes_address.push_back(words[i][47:32]);
      writes_data.push_back(words[i][31:0]);
    end
    ok &= case_read("reads.hex", case_count[1], words);
    for (int i = 0; i < case_count[1]; i++) begin
      reads_micro.push_back(int'(words[i][79:48]));
      reads_address.push_back(words[i][47:32]);
      reads_data.push_back(words[i][31:0]);
    end
    while (write_index < writes_micro.size() || read_index < reads_micro.size()) begin
      if (read_index >= reads_micro.size() ||
          (write_index < writes_micro.size() && writes_micro[write_index] <= reads_micro[read_index])) begin
        access_micro.push_back(writes_micro[write_index]);
        access_write.push_back(1'b1);
        access_address.push_back(writes_address[write_index]);
        access_data.push_back(writes_data[write_index]);
        access_tolerance.push_back(-1);
        access_trim_read.push_back(-1);
        write_index++;
      end else begin
        access_micro.push_back(reads_micro[read_index]);
        access_write.push_back(1'b0);
        access_address.push_back(reads_address[read_index]);
        access_data.push_back(reads_data[read_index]);
        access_tolerance.push_back(0);
        access_trim_read.push_back(-1);
        read_index++;
      end
    end

    // Pulses, each placed on the first echo edge after the core edge that starts its cycle
    ok &= case_read("pulses.hex", case_count[2], words);
    for (int i = 0; i < case_count[2]; i++) begin
      pulse_cycle.push_back(int'(words[i][95:64]));
      pulse_length.push_back(int'(words[i][63:48]));
      pulse_flags.push_back(int'(words[i][47:32]));
      pulse_first.push_back(int'(words[i][31:0]));
      pulse_edge.push_back(int'($floor((real'(words[i][95:64]) * core_period - echo_phase) / echo_period)) + 1);
    end
    ok &= case_read("samples.hex", case_count[3], words);
    for (int i = 0; i < case_count[3]; i++) sample_data.push_back(words[i][23:0]);

    ok &= case_read("sync.hex", case_count[4], words);
    for (int i = 0; i < case_count[4]; i++) sync_cycle.push_back(int'(words[i][31:0]));
    ok &= case_read("resets.hex", case_count[5], words);
    for (int i = 0; i < case_count[5]; i++) begin
      reset_domain.push_back(int'(words[i][71:64]));
      reset_low.push_back(int'(words[i][63:32]));
      reset_high.push_back(int'(words[i][31:0]));
    end

    ok &= case_read("windows.hex", case_count[6], words);
    for (int i = 0; i < case_count[6]; i++) begin
      window_offset.push_back(i == 0 ? 0 : window_offset[i - 1] + window_length[i - 1]);
      window_start.push_back(int'(words[i][63:32]));
      window_length.push_back(int'(words[i][31:0]));
      window_flags.push_back(int'(words[i][95:64]));
    end
    ok &= case_read("dac.hex", case_count[7], words);
    for (int i = 0; i < case_count[7]; i++) dac_expect.push_back(words[i][96:0]);

    // Add the trim read-backs, one register a microsecond, LOOP_UPDATES last
    if (case_has_loop) begin
      ok &= case_read("loop.hex", 10 + (2 + 6) * case_trim_sets, words);
      if (ok) begin
        for (int c = 0; c < 3; c++) begin
          loop_gain_i[c] = int'($signed(words[3 * c][31:0]));
          loop_gain_q[c] = int'($signed(words[3 * c + 1][31:0]));
          loop_delay[c] = int'(words[3 * c + 2][31:0]);
        end
        loop_tolerance = int'(words[9][31:0]);
        for (int set = 0; set < case_trim_sets; set++) begin
          int base = 10 + 8 * set;
          trim_set_micro.push_back(int'(words[base][31:0]));
          trim_set_flags.push_back(int'(words[base + 1][31:0]));
          for (int p = 0; p < TRIM_READS; p++) begin
            int position = 0;
            int micro_start = trim_set_micro[set] + 100 * p;
            while (position < access_micro.size() && access_micro[position] <= micro_start) position++;
            access_micro.insert(position, micro_start);
            access_write.insert(position, 1'b0);
            access_address.insert(position, p < 6 ? 16'h0008 + 16'(p) : 16'h0007);
            access_data.insert(position, p < 6 ? words[base + 2 + p][31:0] : 32'h0);
            access_tolerance.insert(position, p < 6 ? loop_tolerance : -1);
            access_trim_read.insert(position, TRIM_READS * set + p);
          end
        end
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        loop_gain_i[c] = 16384;
        loop_gain_q[c] = 0;
        loop_delay[c] = 1;
      end
    end

    if (ok && dac_expect.size() < (case_count[7] == 0 ? 1 : case_count[7])) ok = 1'b0;
    case_ok = ok;
    if (ok)
      note($sformatf("case %s: %0d cycles, %0d writes, %0d reads, %0d pulses, %0d resets, %0d sync edges, %0d DAC windows (%0d cycles)%s",
                     case_dir, case_length, case_count[0], case_count[1], case_count[2], case_count[5], case_count[4],
                     case_count[6], case_count[7], pick(case_has_loop, $sformatf(", looped-back path, %0d trim read-backs", case_trim_sets), "")));
  endfunction

  function automatic string reset_name(int domain);
    case (domain)
      0: return "rst_core_n";
      1: return "rst_echo_n";
      2: return "rst_cal_n";
      default: return "rst_ring_n";
    endcase
  endfunction

  // Reset pins by absolute cycle
  function automatic void case_drive_resets(int cycle);
    for (int i = 0; i < reset_domain.size(); i++) begin
      if (reset_low[i] == cycle || reset_high[i] == cycle) begin
        bit level = reset_high[i] == cycle;
        case (reset_domain[i])
          0: rst_core_n = level;
          1: rst_echo_n = level;
          2: rst_cal_n = level;
          3: rst_ring_n = level;
          default: check(1'b0, $sformatf("resets.hex names domain %0d", reset_domain[i]));
        endcase
        note($sformatf("%s %s", reset_name(reset_domain[i]), pick(level, "released", "asserted")));
      end
    end
  endfunction

  function automatic bit case_sync_level(int cycle);
    for (int i = 0; i < sync_cycle.size(); i++)
      if (cycle >= sync_cycle[i] && cycle <= sync_cycle[i] + 3) return 1'b1;
    return 1'b0;
  endfunction
