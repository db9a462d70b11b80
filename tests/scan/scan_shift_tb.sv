// Scan shift testbench of the rtg netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 20.0;
  localparam int WINDOW = 64;

  // Shift mode stimulus
  logic        shift_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [95:0] dac_data;
  wire         dac_frame;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  rtg dut (
    .clk_core       (shift_clock),
    .rst_core_n     (1'b1),
    .dac_data       (dac_data),
    .dac_frame      (dac_frame),
    .dac_sync       (1'b0),
    .clk_echo       (shift_clock),
    .rst_echo_n     (1'b1),
    .echo_data      (24'd0),
    .echo_pulse     (1'b0),
    .clk_cal        (shift_clock),
    .rst_cal_n      (1'b1),
    .cal_data       (72'd0),
    .clk_ring       (shift_clock),
    .rst_ring_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Give each chain its own pseudo-random stream, to show a wrong length or input
  function automatic logic pattern(int chain, int index);
    logic [31:0] value;
    value = (index + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  int   shifts;
  logic seen [CHAINS][];

  // Count the shifts at which a chain's output equals a stream delayed by some shifts
  function automatic int stream_matches(int chain, int source, int delay);
    int count = 0;
    for (int shift = shifts - WINDOW + 1; shift <= shifts; shift++)
      if (shift - delay >= 0 && seen[chain][shift] === pattern(source, shift - delay)) count++;
    return count;
  endfunction

  function automatic string known_text(int first_known);
    return first_known < 0 ? "never known" : $sformatf("known from shift %0d", first_known);
  endfunction

  initial begin
    automatic int passed = 0;
    if (CHAINS != $bits(scan_in)) begin
      $display("scan: FAIL: the table has %0d chains, the block %0d scan inputs", CHAINS, $bits(scan_in));
      $display("SCAN FAIL");
      $fatal(1, "chain table does not fit the block");
    end
    shifts = longest_chain() + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) seen[chain] = new[shifts + 1];
    $display("scan: %0d chains, shifting %0d times at %0.1f ns", CHAINS, shifts, PERIOD);

    // Drive a new bit while the clock is low and look at the outputs just before the next edge
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, shift);
      #(PERIOD / 2.0) shift_clock = 1'b1;
      #(PERIOD / 2.0) shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][shift + 1] = scan_out[chain];
      if ((shift + 1) % 200 == 0) $display("scan: %0d shifts", shift + 1);
    end

    // Judge each output over the last window, where every chain is full of its stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int first_known = -1;
      automatic int good = 0;
      automatic int compared = 0;
      for (int shift = 1; shift <= shifts; shift++)
        if (first_known < 0 && !$isunknown(seen[chain][shift])) first_known = shift;
      for (int shift = length; shift <= shifts; shift++) begin
        compared++;
        if (seen[chain][shift] === pattern(chain, shift - length)) good++;
      end
      if (good == compared) begin
        passed++;
        $display("scan: chain %0d (%s, %0d flops) passed, %0d of %0d bits after %0d shifts, %s",
                 chain, CHAIN_DOMAIN[chain], length, good, compared, length, known_text(first_known));
      end else begin
        $display("scan: FAIL: chain %0d (%s, %0d flops): %0d of %0d bits after %0d shifts, %s",
                 chain, CHAIN_DOMAIN[chain], length, good, compared, length, known_text(first_known));

        // Look for the stream and delay that the output does show
        for (int source = 0; source < CHAINS; source++)
          for (int delay = 1; delay <= shifts - WINDOW; delay++)
            if (stream_matches(chain, source, delay) == WINDOW)
              $display("scan:   scan_out[%0d] shows the stream of scan_in[%0d] after %0d shifts", chain, source, delay);
      end
    end

    $display("scan: %0d of %0d chains passed", passed, CHAINS);
    if (passed == CHAINS) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan chains failed", CHAINS - passed);
    end
    $finish;
  end

endmodule
