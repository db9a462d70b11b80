// Four-state watch on the control outputs of the top-level testbench

`timescale 1ns/1ps

module four_state_tb;

  rtg_tb bench ();

  int dac_samples = 0;
  int ring_samples = 0;
  int unknown_samples = 0;
  int idle_unknown_data = 0;

  function automatic void unknown(string text);
    unknown_samples++;
    if (unknown_samples <= 10) $error("four_state: %s at %0.1f ns", text, $realtime);
  endfunction

  always @(negedge bench.clk_core) begin
    if (bench.core_cycle >= 0) begin
      dac_samples++;
      if ($isunknown(bench.dac_frame)) unknown($sformatf("dac_frame is %b in core cycle %0d", bench.dac_frame,
                                                         bench.core_cycle));
    end
  end

  // Watch ring_out_data while ring_out_valid is 1. Bytes without valid are X until the
  // unreset pipeline fills, which the interface allows, so they are only counted.
  always @(negedge bench.clk_ring) begin
    if (bench.ring_cycle >= 0) begin
      ring_samples++;
      if ($isunknown(bench.ring_out_valid) || (bench.ring_out_valid && $isunknown(bench.ring_out_data)))
        unknown($sformatf("ring_out_valid is %b, ring_out_data %b in ring cycle %0d", bench.ring_out_valid,
                          bench.ring_out_data, bench.ring_cycle));
      else if ($isunknown(bench.ring_out_data))
        idle_unknown_data++;
    end
  end

  final begin
    $display("four_state: %0d core and %0d ring cycles out of reset watched, %0d with X or Z on a control output",
             dac_samples, ring_samples, unknown_samples);
    $display("four_state: ring_out_data had X or Z bits in %0d ring cycles without ring_out_valid", idle_unknown_data);
    if (dac_samples == 0 || ring_samples == 0) $display("four_state: FAIL: a domain never left reset");
    else if (unknown_samples > 0) $display("four_state: FAIL");
    else $display("four_state: PASS");
  end

endmodule
