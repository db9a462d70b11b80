// Alignment loop correlator

module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        loop_enable,
  input  logic [3:0]  window_order,
  input  logic [9:0]  loop_delay,
  // The low four bits of each transmitted part are dropped by the >>> 4
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] transmitted,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [71:0] returned,
  input  logic        link_up,
  output logic        window_done,
  output logic        window_link_up,
  output logic [39:0] transmitted_power,
  output logic [79:0] transmitted_azimuth,
  output logic [79:0] transmitted_elevation,
  output logic [39:0] returned_power,
  output logic [79:0] returned_azimuth,
  output logic [79:0] returned_elevation
);

  // The first window opens four cycles after the enable, and each sample
  // passes the input and product registers before it is summed.
  localparam logic [15:0] PIPELINE_OFFSET = 16'd5;

  logic                  gated_clk;
  logic                  enable_seen;
  logic                  start;
  logic [14:0]           window_mask;
  logic [14:0]           mask_next;
  logic [1:0][71:0]      set_input;
  logic [1:0][15:0]      timer;
  logic [1:0][15:0]      timer_next;
  logic [1:0]            first;
  logic [1:0]            last;
  logic [1:0][4:0][39:0] total;
  logic [4:0][39:0]      transmitted_hold;
  logic [4:0][39:0]      transmitted_result;
  logic [4:0][39:0]      returned_result;
  logic [1:0]            link_stage;
  logic                  link_good;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Find the first enabled cycle on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= loop_enable;
    end
  end

  assign start = loop_enable && !enable_seen;

  // Take the transmitted set as y >>> 4 and the returned set as it comes
  assign set_input[0] = {transmitted[95:84], transmitted[79:68], transmitted[63:52],
                         transmitted[47:36], transmitted[31:20], transmitted[15:4]};
  assign set_input[1] = returned;

  // Restart both window timers when the gate opens, so no sum survives a
  // disable, and hold N and L for as long as the loop stays enabled
  always_comb begin
    if (start) begin
      mask_next = 15'((17'd1 << window_order) - 17'd1);
      timer_next[0] = 16'd0 - PIPELINE_OFFSET;
      timer_next[1] = 16'd0 - PIPELINE_OFFSET - {6'd0, loop_delay};
    end else begin
      mask_next = window_mask;
      for (int set = 0; set < 2; set++) begin
        timer_next[set] = last[set] ? 16'd0 : timer[set] + 16'd1;
      end
    end
  end

  // Decode the first and last cycle of each window into registers, because
  // they steer every accumulator
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_mask <= '0;
      timer <= '0;
      first <= '1;
      last <= '1;
    end else begin
      window_mask <= mask_next;
      timer <= timer_next;
      for (int set = 0; set < 2; set++) begin
        first[set] <= (timer_next[set] == 16'd0);
        last[set] <= !timer_next[set][15] && ((timer_next[set][14:0] | ~mask_next) == 15'h7FFF);
      end
    end
  end

  // Per set: input registers, products, accumulators
  for (genvar set = 0; set < 2; set++) begin : u_set
    logic signed [11:0] power_i;
    logic signed [11:0] power_q;
    logic signed [11:0] azimuth_ii_difference;
    logic signed [11:0] azimuth_ii_sum;
    logic signed [11:0] azimuth_qq_difference;
    logic signed [11:0] azimuth_qq_sum;
    logic signed [11:0] azimuth_qi_difference;
    logic signed [11:0] azimuth_qi_sum;
    logic signed [11:0] azimuth_iq_difference;
    logic signed [11:0] azimuth_iq_sum;
    logic signed [11:0] elevation_ii_difference;
    logic signed [11:0] elevation_ii_sum;
    logic signed [11:0] elevation_qq_difference;
    logic signed [11:0] elevation_qq_sum;
    logic signed [11:0] elevation_qi_difference;
    logic signed [11:0] elevation_qi_sum;
    logic signed [11:0] elevation_iq_difference;
    logic signed [11:0] elevation_iq_sum;
    logic signed [23:0] sum_ii;
    logic signed [23:0] sum_qq;
    logic signed [23:0] azimuth_ii;
    logic signed [23:0] azimuth_qq;
    logic signed [23:0] azimuth_qi;
    logic signed [23:0] azimuth_iq;
    logic signed [23:0] elevation_ii;
    logic signed [23:0] elevation_qq;
    logic signed [23:0] elevation_qi;
    logic signed [23:0] elevation_iq;
    logic [4:0][39:0]   base;
    logic [4:0][39:0]   accumulator;

    // Take each product's operands into registers of its own, so that every register
    // sits by its multiplier
    always_ff @(posedge gated_clk) begin
      power_i <= set_input[set][11:0];
      power_q <= set_input[set][23:12];
      azimuth_ii_difference <= set_input[set][35:24];
      azimuth_ii_sum <= set_input[set][11:0];
      azimuth_qq_difference <= set_input[set][47:36];
      azimuth_qq_sum <= set_input[set][23:12];
      azimuth_qi_difference <= set_input[set][47:36];
      azimuth_qi_sum <= set_input[set][11:0];
      azimuth_iq_difference <= set_input[set][35:24];
      azimuth_iq_sum <= set_input[set][23:12];
      elevation_ii_difference <= set_input[set][59:48];
      elevation_ii_sum <= set_input[set][11:0];
      elevation_qq_difference <= set_input[set][71:60];
      elevation_qq_sum <= set_input[set][23:12];
      elevation_qi_difference <= set_input[set][71:60];
      elevation_qi_sum <= set_input[set][11:0];
      elevation_iq_difference <= set_input[set][59:48];
      elevation_iq_sum <= set_input[set][23:12];
    end

    // Multiply
    always_ff @(posedge gated_clk) begin
      sum_ii <= power_i * power_i;
      sum_qq <= power_q * power_q;
      azimuth_ii <= azimuth_ii_difference * azimuth_ii_sum;
      azimuth_qq <= azimuth_qq_difference * azimuth_qq_sum;
      azimuth_qi <= azimuth_qi_difference * azimuth_qi_sum;
      azimuth_iq <= azimuth_iq_difference * azimuth_iq_sum;
      elevation_ii <= elevation_ii_difference * elevation_ii_sum;
      elevation_qq <= elevation_qq_difference * elevation_qq_sum;
      elevation_qi <= elevation_qi_difference * elevation_qi_sum;
      elevation_iq <= elevation_iq_difference * elevation_iq_sum;
    end

    // Restart each sum from zero on the first sample of a window
    always_comb begin
      for (int k = 0; k < 5; k++) begin
        base[k] = first[set] ? 40'd0 : accumulator[k];
      end
    end

    // Add |sum|^2 and each difference times conj(sum), both products in one adder
    assign total[set][0] = base[0] + 40'(sum_ii) + 40'(sum_qq);
    assign total[set][1] = base[1] + 40'(azimuth_ii) + 40'(azimuth_qq);
    assign total[set][2] = base[2] + 40'(azimuth_qi) - 40'(azimuth_iq);
    assign total[set][3] = base[3] + 40'(elevation_ii) + 40'(elevation_qq);
    assign total[set][4] = base[4] + 40'(elevation_qi) - 40'(elevation_iq);

    always_ff @(posedge gated_clk) begin
      accumulator <= total[set];
    end
  end

  // Carry the link state along with the returned samples
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_stage <= '0;
      link_good <= 1'b0;
    end else begin
      link_stage <= {link_stage[0], link_up};
      link_good <= (first[1] || link_good) && link_stage[1];
    end
  end

  // Hold the transmitted sums until the returned part of the window ends
  always_ff @(posedge gated_clk) begin
    if (last[0] && !start) begin
      transmitted_hold <= total[0];
    end
    if (last[1] && !start) begin
      transmitted_result <= last[0] ? total[0] : transmitted_hold;
      returned_result <= total[1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      window_link_up <= 1'b0;
    end else begin
      window_done <= last[1] && !start;
      if (last[1] && !start) begin
        window_link_up <= link_good && link_stage[1];
      end
    end
  end

  assign transmitted_power = transmitted_result[0];
  assign transmitted_azimuth = {transmitted_result[2], transmitted_result[1]};
  assign transmitted_elevation = {transmitted_result[4], transmitted_result[3]};
  assign returned_power = returned_result[0];
  assign returned_azimuth = {returned_result[2], returned_result[1]};
  assign returned_elevation = {returned_result[4], returned_result[3]};

endmodule
