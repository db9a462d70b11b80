// Per-channel target summation

module channel_sum #(
  parameter int TARGETS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [TARGETS-1:0][95:0] target_channels,
  output logic [95:0]              summed
);

  localparam int PAIRS = (TARGETS + 1) / 2;

  logic [2*PAIRS-1:0][95:0]     padded;
  logic [5:0][PAIRS-1:0][16:0]  pair_sum;
  logic [5:0][18:0]             total;

  function automatic logic [15:0] saturate16(input logic [18:0] value);
    if (value[18] && !(&value[17:15])) begin
      return 16'h8000;
    end else if (!value[18] && (|value[17:15])) begin
      return 16'h7FFF;
    end
    return value[15:0];
  endfunction

  function automatic logic [16:0] extend17(input logic [15:0] value);
    return {value[15], value};
  endfunction

  // Pad an odd target count with a silent target
  assign padded = (2 * PAIRS * 96)'(target_channels);

  // Add targets in pairs. The targets send zero in reset, so these sums are zero by the
  // time the reset synchronizer lets go and need no reset of their own.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 6; part++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum[part][pair] <= extend17(padded[2 * pair][16 * part +: 16])
                              + extend17(padded[2 * pair + 1][16 * part +: 16]);
      end
    end
  end

  // Add the pairs and saturate once
  always_comb begin
    for (int part = 0; part < 6; part++) begin
      total[part] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        total[part] = total[part] + {{2{pair_sum[part][pair][16]}}, pair_sum[part][pair]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed <= '0;
    end else begin
      for (int part = 0; part < 6; part++) begin
        summed[16 * part +: 16] <= saturate16(total[part]);
      end
    end
  end

endmodule
