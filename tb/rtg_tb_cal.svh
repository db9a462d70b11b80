// Calibration loopback

  // Return of one channel, with the gain in units of 2^-14 and rounding to 12 bits
  function automatic bit [23:0] loop_return(bit [31:0] word, int channel);
    longint d_i = longint'($signed(word[15:0]));
    longint d_q = longint'($signed(word[31:16]));
    longint g_i = loop_gain_i[channel];
    longint g_q = loop_gain_q[channel];
    int t_i = saturate12((g_i * d_i - g_q * d_q + (longint'(1) << 17)) >>> 18);
    int t_q = saturate12((g_i * d_q + g_q * d_i + (longint'(1) << 17)) >>> 18);
    return {12'(t_q), 12'(t_i)};
  endfunction

  function automatic int saturate12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  // Set cal_data for the coming clk_cal edge from the DAC word of cycle n - delay,
  // where n is the core cycle in which that edge falls
  function automatic void cal_drive();
    int edge_cycle = cycle_at($realtime + 0.5);
    bit [71:0] value = '0;
    for (int channel = 0; channel < 3; channel++) begin
      int source = edge_cycle - loop_delay[channel];
      bit [95:0] word;
      if (source < 0 || source < edge_cycle - 1000) word = '0;
      else if (source == abs_cycle) word = dac_data;
      else word = dac_log[source % 1024];
      value[24 * channel +: 24] = loop_return(word[32 * channel +: 32], channel);
    end
    cal_data = value;
  endfunction
