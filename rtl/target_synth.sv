// Target channel synthesis

module target_synth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rotated_i,
  input  logic [15:0] rotated_q,
  input  logic        rotated_valid,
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
  logic               send_6;
  logic               send_7;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [12:0] gain;
  logic signed [11:0] azimuth_ratio_i_signed;
  logic signed [11:0] azimuth_ratio_q_signed;
  logic signed [11:0] elevation_ratio_i_signed;
  logic signed [11:0] elevation_ratio_q_signed;

  logic signed [16:0] product_sum_i;
  logic signed [16:0] product_sum_q;
  logic signed [27:0] product_azimuth_ii;
  logic signed [27:0] product_azimuth_qq;
  logic signed [27:0] product_azimuth_iq;
  logic signed [27:0] product_azimuth_qi;
  logic signed [27:0] product_elevation_ii;
  logic signed [27:0] product_elevation_qq;
  logic signed [27:0] product_elevation_iq;
  logic signed [27:0] product_elevation_qi;

  logic signed [16:0] scaled_sum_i;
  logic signed [16:0] scaled_sum_q;
  logic signed [17:0] scaled_azimuth_i;
  logic signed [17:0] scaled_azimuth_q;
  logic signed [17:0] scaled_elevation_i;
  logic signed [17:0] scaled_elevation_q;

  // The low eleven bits fall off in the scaling
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] sum_i_full;
  logic signed [27:0] sum_q_full;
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

  assign sample_i = rotated_i;
  assign sample_q = rotated_q;
  assign gain = {1'b0, sum_gain};
  assign azimuth_ratio_i_signed = azimuth_ratio_i;
  assign azimuth_ratio_q_signed = azimuth_ratio_q;
  assign elevation_ratio_i_signed = elevation_ratio_i;
  assign elevation_ratio_q_signed = elevation_ratio_q;

  // Multiply with the gains held in this cycle
  assign sum_i_full = sample_i * gain;
  assign sum_q_full = sample_q * gain;

  always_ff @(posedge clk) begin
    product_sum_i <= sum_i_full[27:11];
    product_sum_q <= sum_q_full[27:11];
    product_azimuth_ii <= sample_i * azimuth_ratio_i_signed;
    product_azimuth_qq <= sample_q * azimuth_ratio_q_signed;
    product_azimuth_iq <= sample_i * azimuth_ratio_q_signed;
    product_azimuth_qi <= sample_q * azimuth_ratio_i_signed;
    product_elevation_ii <= sample_i * elevation_ratio_i_signed;
    product_elevation_qq <= sample_q * elevation_ratio_q_signed;
    product_elevation_iq <= sample_i * elevation_ratio_q_signed;
    product_elevation_qi <= sample_q * elevation_ratio_i_signed;
  end

  // Combine and scale
  assign azimuth_i_full = 29'(product_azimuth_ii) - 29'(product_azimuth_qq);
  assign azimuth_q_full = 29'(product_azimuth_iq) + 29'(product_azimuth_qi);
  assign elevation_i_full = 29'(product_elevation_ii) - 29'(product_elevation_qq);
  assign elevation_q_full = 29'(product_elevation_iq) + 29'(product_elevation_qi);

  always_ff @(posedge clk) begin
    scaled_sum_i <= product_sum_i;
    scaled_sum_q <= product_sum_q;
    scaled_azimuth_i <= azimuth_i_full[28:11];
    scaled_azimuth_q <= azimuth_q_full[28:11];
    scaled_elevation_i <= elevation_i_full[28:11];
    scaled_elevation_q <= elevation_q_full[28:11];
  end

  // Carry valid and blanking alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      send_6 <= 1'b0;
      send_7 <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      valid_6 <= rotated_valid;
      valid_7 <= valid_6;
      send_6 <= rotated_valid & ~blanked;
      send_7 <= send_6;
      output_valid <= valid_7;
    end
  end

  // Saturate, or send zero with no sample or when blanked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      azimuth_i <= '0;
      azimuth_q <= '0;
      elevation_i <= '0;
      elevation_q <= '0;
    end else if (send_7) begin
      sum_i <= saturate(18'(scaled_sum_i));
      sum_q <= saturate(18'(scaled_sum_q));
      azimuth_i <= saturate(scaled_azimuth_i);
      azimuth_q <= saturate(scaled_azimuth_q);
      elevation_i <= saturate(scaled_elevation_i);
      elevation_q <= saturate(scaled_elevation_q);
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
