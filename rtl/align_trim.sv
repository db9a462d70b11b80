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

  assign trim = {elevation_trim, azimuth_trim, sum_trim};

  for (genvar channel = 0; channel < 3; channel++) begin : u_channel
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [15:0] factor_i;
    logic signed [15:0] factor_q;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;
    // The low 14 bits fall below the >>> 14 scaling
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] wide_i;
    logic signed [32:0] wide_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        out_i;
    logic [15:0]        out_q;

    // Use K = k >>> 8 of the coefficient held as the sample enters
    assign sample_i = summed[32 * channel +: 16];
    assign sample_q = summed[32 * channel + 16 +: 16];
    assign factor_i = trim[channel][23:8];
    assign factor_q = trim[channel][47:32];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_ii <= '0;
        product_qq <= '0;
        product_iq <= '0;
        product_qi <= '0;
        wide_i <= '0;
        wide_q <= '0;
        out_i <= '0;
        out_q <= '0;
      end else begin
        product_ii <= sample_i * factor_i;
        product_qq <= sample_q * factor_q;
        product_iq <= sample_i * factor_q;
        product_qi <= sample_q * factor_i;
        wide_i <= product_ii - product_qq;
        wide_q <= product_iq + product_qi;
        out_i <= saturate16(wide_i[32:14]);
        out_q <= saturate16(wide_q[32:14]);
      end
    end

    assign trimmed[32 * channel +: 16] = out_i;
    assign trimmed[32 * channel + 16 +: 16] = out_q;
  end

endmodule
