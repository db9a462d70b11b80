// Echo source

  int pulse_next = 0;
  int pulses_driven = 0;

  // Set the sample for the coming rising edge of clk_echo, zero between pulses
  function automatic void echo_drive();
    int edge_index = echo_edge_index;
    while (pulse_next < pulse_edge.size() && edge_index >= pulse_edge[pulse_next] + pulse_length[pulse_next])
      pulse_next++;
    if (pulse_next < pulse_edge.size() && edge_index >= pulse_edge[pulse_next]) begin
      int k = edge_index - pulse_edge[pulse_next];
      echo_pulse = 1'b1;
      echo_data = sample_data[pulse_first[pulse_next] + k];
      if (k == 0) begin
        pulses_driven++;
        note($sformatf("echo pulse %0d: %0d samples from cycle %0d%s%s", pulse_next, pulse_length[pulse_next],
                       pulse_cycle[pulse_next],
                       pick(pulse_flags[pulse_next][0], ", not to be captured", ""),
                       pick(pulse_flags[pulse_next][1], ", cut by an echo reset", "")));
      end
    end else begin
      echo_pulse = 1'b0;
      echo_data = '0;
    end
  endfunction
