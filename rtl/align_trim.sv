// Channel alignment trim

module align_trim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] summed,
  input  logic [47:0] sum_trim,
  input  logic [47:0] azimuth_trim,
  input  logic [47:0] elevation_trim,
  output logic [95:0] trimmed
);

  logic [2:0][47:0] trim;

  function automatic logic [15:0] saturate16(input logic [18:0] value);
    if (value[18] && !(&value[17:15])) begin
      return 16'h8000;
    end else if (!value[18] && (|value[17:15])) begin
      return 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // Multiply by the upper and the lower byte of K apart, because a whole 16 by 16
  // product does not fit the cycle once placed
  function automatic logic signed [23:0] upper_product(input logic signed [15:0] sample,
                                                       input logic signed [7:0] upper);
    return sample * upper;
  endfunction

  function automatic logic signed [23:0] lower_product(input logic signed [15:0] sample,
                                                       input logic [7:0] lower);
    logic signed [8:0] positive;
    positive = {1'b0, lower};
    return 24'(sample * positive);
  endfunction

  assign trim = {elevation_trim, azimuth_trim, sum_trim};

  // Products ii, qq, iq and qi name the sample part, then the coefficient part
  for (genvar channel = 0; channel < 3; channel++) begin : u_channel
    logic signed [15:0] sample_ii;
    logic signed [15:0] sample_qq;
    logic signed [15:0] sample_iq;
    logic signed [15:0] sample_qi;
    logic signed [15:0] factor_ii;
    logic signed [15:0] factor_qq;
    logic signed [15:0] factor_iq;
    logic signed [15:0] factor_qi;
    logic signed [23:0] upper_ii;
    logic signed [23:0] upper_qq;
    logic signed [23:0] upper_iq;
    logic signed [23:0] upper_qi;
    logic signed [23:0] lower_ii;
    logic signed [23:0] lower_qq;
    logic signed [23:0] lower_iq;
    logic signed [23:0] lower_qi;
    // The low 14 bits fall below the >>> 14 scaling
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] wide_i;
    logic signed [32:0] wide_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        out_i;
    logic [15:0]        out_q;

    // Take the sample into this unit, one register for each product, so that each
    // register sits by its multiplier
    always_ff @(posedge clk) begin
      sample_ii <= summed[32 * channel +: 16];
      sample_qq <= summed[32 * channel + 16 +: 16];
      sample_iq <= summed[32 * channel +: 16];
      sample_qi <= summed[32 * channel + 16 +: 16];
    end

    // Copy K = k >>> 8 for each product, a cycle behind, in step with the sample
    always_ff @(posedge clk) begin
      factor_ii <= trim[channel][23:8];
      factor_qq <= trim[channel][47:32];
      factor_iq <= trim[channel][47:32];
      factor_qi <= trim[channel][23:8];
    end

    // Multiply
    always_ff @(posedge clk) begin
      upper_ii <= upper_product(sample_ii, factor_ii[15:8]);
      upper_qq <= upper_product(sample_qq, factor_qq[15:8]);
      upper_iq <= upper_product(sample_iq, factor_iq[15:8]);
      upper_qi <= upper_product(sample_qi, factor_qi[15:8]);
      lower_ii <= lower_product(sample_ii, factor_ii[7:0]);
      lower_qq <= lower_product(sample_qq, factor_qq[7:0]);
      lower_iq <= lower_product(sample_iq, factor_iq[7:0]);
      lower_qi <= lower_product(sample_qi, factor_qi[7:0]);
    end

    // Join the halves, combine, scale and saturate
    assign wide_i = (33'(upper_ii) <<< 8) + 33'(lower_ii) - (33'(upper_qq) <<< 8) - 33'(lower_qq);
    assign wide_q = (33'(upper_iq) <<< 8) + 33'(lower_iq) + (33'(upper_qi) <<< 8) + 33'(lower_qi);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_i <= '0;
        out_q <= '0;
      end else begin
        out_i <= saturate16(wide_i[32:14]);
        out_q <= saturate16(wide_q[32:14]);
      end
    end

    assign trimmed[32 * channel +: 16] = out_i;
    assign trimmed[32 * channel + 16 +: 16] = out_q;
  end

endmodule
