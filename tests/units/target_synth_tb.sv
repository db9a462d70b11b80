// Target synthesizer unit testbench

`timescale 1ns/1ps

module target_synth_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int LATENCY = 3;
  localparam real PI = 3.141592653589793;
  localparam int LIMIT_HIGH = 32767;
  localparam int LIMIT_LOW = -32768;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] rotated_i = '0;
  logic [15:0] rotated_q = '0;
  logic        rotated_valid = 1'b0;
  logic        coefficient_load = 1'b0;
  logic [11:0] sum_gain = '0;
  logic [11:0] azimuth_ratio_i = '0;
  logic [11:0] azimuth_ratio_q = '0;
  logic [11:0] elevation_ratio_i = '0;
  logic [11:0] elevation_ratio_q = '0;
  logic        blanked = 1'b0;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] azimuth_i;
  logic [15:0] azimuth_q;
  logic [15:0] elevation_i;
  logic [15:0] elevation_q;
  logic        busy;

  target_synth u_synth (
    .clk               (clk),
    .ungated_clk       (clk),
    .rst_n             (rst_n),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .rotated_valid     (rotated_valid),
    .coefficient_load  (coefficient_load),
    .sum_gain          (sum_gain),
    .azimuth_ratio_i   (azimuth_ratio_i),
    .azimuth_ratio_q   (azimuth_ratio_q),
    .elevation_ratio_i (elevation_ratio_i),
    .elevation_ratio_q (elevation_ratio_q),
    .blanked           (blanked),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .azimuth_i         (azimuth_i),
    .azimuth_q         (azimuth_q),
    .elevation_i       (elevation_i),
    .elevation_q       (elevation_q),
    .busy              (busy)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Track the held coefficients
  int  gain;
  int  azimuth_ratio [2];
  int  elevation_ratio [2];
  bit  target_blanked = 1'b1;

  // Queue the expected outputs, one entry a cycle
  typedef struct {
    bit    check;
    string label;
    int    value [6];
  } expected_t;

  expected_t in_flight [$];
  string     channel_name [6] = '{"sum.I", "sum.Q", "az.I", "az.Q", "el.I", "el.Q"};
  int        checks = 0;
  int        failures = 0;
  int        sample_count = 0;
  int        azimuth_low_seen = 0;
  int        azimuth_high_seen = 0;
  int        azimuth_inside_seen = 0;

  function automatic int sat16(longint value);
    if (value > LIMIT_HIGH) return LIMIT_HIGH;
    if (value < LIMIT_LOW) return LIMIT_LOW;
    return int'(value);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Rotate a stored sample by phase index i of 1,024
  function automatic void rotate(input int x_i, input int x_q, input int index,
                                 output int r_i, output int r_q);
    real    angle;
    longint cosine;
    longint sine;
    angle = 2.0 * PI * index / 1024.0;
    cosine = longint'($floor(2047.0 * $cos(angle) + 0.5));
    sine = longint'($floor(2047.0 * $sin(angle) + 0.5));
    r_i = int'((x_i * cosine - x_q * sine) >>> 8);
    r_q = int'((x_i * sine + x_q * cosine) >>> 8);
  endfunction

  // Form the sum and difference channels of one rotated sample
  function automatic expected_t channels(int r_i, int r_q);
    expected_t result;
    longint    ri = r_i;
    longint    rq = r_q;
    result.check = 1'b1;
    result.value[0] = sat16((ri * gain) >>> 11);
    result.value[1] = sat16((rq * gain) >>> 11);
    result.value[2] = sat16((ri * azimuth_ratio[0] - rq * azimuth_ratio[1]) >>> 11);
    result.value[3] = sat16((ri * azimuth_ratio[1] + rq * azimuth_ratio[0]) >>> 11);
    result.value[4] = sat16((ri * elevation_ratio[0] - rq * elevation_ratio[1]) >>> 11);
    result.value[5] = sat16((ri * elevation_ratio[1] + rq * elevation_ratio[0]) >>> 11);
    if (target_blanked) result.value = '{0, 0, 0, 0, 0, 0};
    return result;
  endfunction

  // Compare the outputs with the entry that entered LATENCY cycles ago
  function automatic void compare(expected_t expected);
    int actual [6];
    actual = '{signed16(sum_i), signed16(sum_q), signed16(azimuth_i), signed16(azimuth_q),
               signed16(elevation_i), signed16(elevation_q)};
    for (int channel = 0; channel < 6; channel++) begin
      checks++;
      if ($isunknown({sum_i, sum_q, azimuth_i, azimuth_q, elevation_i, elevation_q})
          || actual[channel] != expected.value[channel]) begin
        failures++;
        $display("units: target_synth: FAIL: %s of %s is %h (%0d), expected %h (%0d)",
                 channel_name[channel], expected.label, 16'(actual[channel]), actual[channel],
                 16'(expected.value[channel]), expected.value[channel]);
      end
    end
  endfunction

  // Close the oldest entry, then start a cycle with one sample or none
  task automatic step(bit valid, int r_i, int r_q, string label);
    expected_t expected;
    @(negedge clk);
    if (in_flight.size() == LATENCY) begin
      expected = in_flight.pop_front();
      if (expected.check) compare(expected);
    end
    rotated_valid = valid;
    rotated_i = 16'(r_i);
    rotated_q = 16'(r_q);
    if (valid) begin
      expected = channels(r_i, r_q);
      expected.label = $sformatf("sample %0d (%s, r = %0d, %0d)", sample_count, label, r_i, r_q);
      sample_count++;
      if (!target_blanked) begin
        if (expected.value[2] == LIMIT_LOW) azimuth_low_seen++;
        else if (expected.value[2] == LIMIT_HIGH) azimuth_high_seen++;
        else if (expected.value[2] != 0) azimuth_inside_seen++;
      end
    end else begin
      expected.check = 1'b1;
      expected.label = "an empty cycle";
      expected.value = '{0, 0, 0, 0, 0, 0};
    end
    in_flight.push_back(expected);
  endtask

  task automatic send(int r_i, int r_q, string label);
    step(1'b1, r_i, r_q, label);
  endtask

  task automatic send_rotated(int x_i, int x_q, int index);
    int r_i;
    int r_q;
    rotate(x_i, x_q, index, r_i, r_q);
    step(1'b1, r_i, r_q, $sformatf("x = %0d, %0d at phase %0d", x_i, x_q, index));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 0, 0, "");
  endtask

  // Load new coefficients with the pipeline empty on both sides of the load
  task automatic load(int sum_value, int azimuth_i_value, int azimuth_q_value,
                      int elevation_i_value, int elevation_q_value, bit blank);
    idle(LATENCY);
    $display("units: target_synth: load cs %0d, ca (%0d, %0d), ce (%0d, %0d)%s", sum_value,
             azimuth_i_value, azimuth_q_value, elevation_i_value, elevation_q_value,
             blank ? ", blanked" : "");
    @(negedge clk);
    coefficient_load = 1'b1;
    sum_gain = 12'(sum_value);
    azimuth_ratio_i = 12'(azimuth_i_value);
    azimuth_ratio_q = 12'(azimuth_q_value);
    elevation_ratio_i = 12'(elevation_i_value);
    elevation_ratio_q = 12'(elevation_q_value);
    blanked = blank;
    @(negedge clk);
    coefficient_load = 1'b0;
    gain = sum_value;
    azimuth_ratio = '{azimuth_i_value, azimuth_q_value};
    elevation_ratio = '{elevation_i_value, elevation_q_value};
    target_blanked = blank;
    idle(2);
  endtask

  // Stop a hung run
  initial begin
    #(100_000.0);
    $display("units: target_synth FAIL, the bench did not finish by 100 us");
    $finish;
  end

  initial begin
    // Reset and send samples before the first load
    $display("units: target_synth: reset, then samples before the first load");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    send(12000, -9000, "before the first load");
    send(-32768, 32767, "before the first load");
    send(500, 500, "before the first load");

    // Drive both limits and mid-scale values
    // The rotator keeps r within about +-23,200, which cannot reach either limit through
    // sat12 ratios, so the limit cases drive full-scale samples straight into the port.
    load(2032, 2047, 2047, -2048, 1024, 1'b0);
    send(-32768, 32767, "full scale");
    send(32767, -32768, "full scale");
    send(-32768, -32768, "full scale");
    send(32767, 32767, "full scale");
    send(1000, -2000, "mid-scale");
    send(-12345, 23456, "mid-scale");
    send_rotated(-1500, 700, 77);
    send_rotated(2047, -2048, 900);
    idle(1);
    send(-20000, 19000, "mid-scale after an empty cycle");

    // Send to a blanked target
    load(1024, -1024, 512, 300, -700, 1'b1);
    send(-32768, 32767, "blanked");
    send(4000, -4000, "blanked");

    // Change the ratios' signs
    load(1500, -2048, -2048, 2047, -2048, 1'b0);
    send(30000, -30000, "full scale");
    send(-30000, 30000, "full scale");
    send(-17000, -16000, "mid-scale");
    send_rotated(1800, 1900, 333);
    send_rotated(-2048, -2048, 512);
    send(16384, 0, "mid-scale");
    idle(LATENCY + 1);

    // Judge the run
    if (azimuth_low_seen == 0 || azimuth_high_seen == 0 || azimuth_inside_seen == 0) begin
      failures++;
      $display("units: target_synth: FAIL: az.I met the low limit %0d times, the high limit %0d times and neither %0d times",
               azimuth_low_seen, azimuth_high_seen, azimuth_inside_seen);
    end
    $display("units: target_synth: %0d samples, az.I at -32768 in %0d, at 32767 in %0d, inside in %0d",
             sample_count, azimuth_low_seen, azimuth_high_seen, azimuth_inside_seen);
    if (failures == 0 && checks > 0) begin
      $display("units: target_synth PASS, %0d checks", checks);
    end else begin
      $display("units: target_synth FAIL, %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
