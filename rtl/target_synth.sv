// Target channel synthesis

module target_synth (
  input  logic        clk,
  input  logic        ungated_clk,
  input  logic        rst_n,
  input  logic [15:0] rotated_i,
  input  logic [15:0] rotated_q,
  input  logic        rotated_valid,
  input  logic        coefficient_load,
  input  logic [11:0] sum_gain,
  input  logic [11:0] azimuth_ratio_i,
  input  logic [11:0] azimuth_ratio_q,
  input  logic [11:0] elevation_ratio_i,
  input  logic [11:0] elevation_ratio_q,
  input  logic        blanked,
  output logic [15:0] sum_i,
  output logic [15:0] sum_q,
  output logic [15:0] azimuth_i,
  output logic [15:0] azimuth_q,
  output logic [15:0] elevation_i,
  output logic [15:0] elevation_q,
  output logic        busy
);

  logic               valid_6;
  logic               valid_7;
  logic               output_valid;
  logic               send_7;
  logic signed [15:0] sum_sample_i;
  logic signed [15:0] sum_sample_q;
  logic signed [15:0] azimuth_sample_i;
  logic signed [15:0] azimuth_sample_q;
  logic signed [15:0] elevation_sample_i;
  logic signed [15:0] elevation_sample_q;
  logic [11:0]        gain_i;
  logic [11:0]        gain_q;
  logic signed [12:0] gain_i_signed;
  logic signed [12:0] gain_q_signed;
  logic signed [11:0] azimuth_factor_ii;
  logic signed [11:0] azimuth_factor_qq;
  logic signed [11:0] azimuth_factor_iq;
  logic signed [11:0] azimuth_factor_qi;
  logic signed [11:0] elevation_factor_ii;
  logic signed [11:0] elevation_factor_qq;
  logic signed [11:0] elevation_factor_iq;
  logic signed [11:0] elevation_factor_qi;
  logic               blanked_copy;

  logic signed [27:0] product_azimuth_ii;
  logic signed [27:0] product_azimuth_qq;
  logic signed [27:0] product_azimuth_iq;
  logic signed [27:0] product_azimuth_qi;
  logic signed [27:0] product_elevation_ii;
  logic signed [27:0] product_elevation_qq;
  logic signed [27:0] product_elevation_iq;
  logic signed [27:0] product_elevation_qi;

  // The low eleven bits fall off in the scaling
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] product_sum_i;
  logic signed [27:0] product_sum_q;
  logic signed [28:0] azimuth_i_full;
  logic signed [28:0] azimuth_q_full;
  logic signed [28:0] elevation_i_full;
  logic signed [28:0] elevation_q_full;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Copy the coefficients on the ungated clock, one copy for each product, so that each
  // register sits by its multiplier. They load in the cycle where u is 16 and hold the new
  // values from the next, when the sample that left the rotator in that cycle meets them.
  // Only the blanking copy needs a reset, because it keeps the output at zero until the
  // first load.
  always_ff @(posedge ungated_clk or negedge rst_n) begin
    if (!rst_n) begin
      blanked_copy <= 1'b1;
    end else if (coefficient_load) begin
      blanked_copy <= blanked;
    end
  end

  always_ff @(posedge ungated_clk) begin
    if (coefficient_load) begin
      gain_i <= sum_gain;
      gain_q <= sum_gain;
      azimuth_factor_ii <= azimuth_ratio_i;
      azimuth_factor_qq <= azimuth_ratio_q;
      azimuth_factor_iq <= azimuth_ratio_q;
      azimuth_factor_qi <= azimuth_ratio_i;
      elevation_factor_ii <= elevation_ratio_i;
      elevation_factor_qq <= elevation_ratio_q;
      elevation_factor_iq <= elevation_ratio_q;
      elevation_factor_qi <= elevation_ratio_i;
    end
  end

  // Take the rotated sample into this unit, one copy for each channel
  always_ff @(posedge clk) begin
    sum_sample_i <= rotated_i;
    sum_sample_q <= rotated_q;
    azimuth_sample_i <= rotated_i;
    azimuth_sample_q <= rotated_q;
    elevation_sample_i <= rotated_i;
    elevation_sample_q <= rotated_q;
  end

  // Multiply
  assign gain_i_signed = {1'b0, gain_i};
  assign gain_q_signed = {1'b0, gain_q};

  always_ff @(posedge clk) begin
    product_sum_i <= sum_sample_i * gain_i_signed;
    product_sum_q <= sum_sample_q * gain_q_signed;
    product_azimuth_ii <= azimuth_sample_i * azimuth_factor_ii;
    product_azimuth_qq <= azimuth_sample_q * azimuth_factor_qq;
    product_azimuth_iq <= azimuth_sample_i * azimuth_factor_iq;
    product_azimuth_qi <= azimuth_sample_q * azimuth_factor_qi;
    product_elevation_ii <= elevation_sample_i * elevation_factor_ii;
    product_elevation_qq <= elevation_sample_q * elevation_factor_qq;
    product_elevation_iq <= elevation_sample_i * elevation_factor_iq;
    product_elevation_qi <= elevation_sample_q * elevation_factor_qi;
  end

  // Combine
  assign azimuth_i_full = 29'(product_azimuth_ii) - 29'(product_azimuth_qq);
  assign azimuth_q_full = 29'(product_azimuth_iq) + 29'(product_azimuth_qi);
  assign elevation_i_full = 29'(product_elevation_ii) - 29'(product_elevation_qq);
  assign elevation_q_full = 29'(product_elevation_iq) + 29'(product_elevation_qi);

  // Carry valid and blanking alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      send_7 <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      valid_6 <= rotated_valid;
      valid_7 <= valid_6;
      send_7 <= valid_6 & ~blanked_copy;
      output_valid <= valid_7;
    end
  end

  // Scale and saturate, or send zero with no sample or when blanked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      azimuth_i <= '0;
      azimuth_q <= '0;
      elevation_i <= '0;
      elevation_q <= '0;
    end else if (send_7) begin
      sum_i <= saturate({product_sum_i[27], product_sum_i[27:11]});
      sum_q <= saturate({product_sum_q[27], product_sum_q[27:11]});
      azimuth_i <= saturate(azimuth_i_full[28:11]);
      azimuth_q <= saturate(azimuth_q_full[28:11]);
      elevation_i <= saturate(elevation_i_full[28:11]);
      elevation_q <= saturate(elevation_q_full[28:11]);
    end else begin
      sum_i <= '0;
      sum_q <= '0;
      azimuth_i <= '0;
      azimuth_q <= '0;
      elevation_i <= '0;
      elevation_q <= '0;
    end
  end

  // Hold the gate open until the output has returned to zero
  assign busy = valid_6 | valid_7 | output_valid;

endmodule
