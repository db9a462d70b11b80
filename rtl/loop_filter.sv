// Alignment loop filter

module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] loop_read_data,
  input  logic        window_done,
  input  logic        window_link_up,
  input  logic [39:0] transmitted_power,
  input  logic [79:0] transmitted_azimuth,
  input  logic [79:0] transmitted_elevation,
  input  logic [39:0] returned_power,
  input  logic [79:0] returned_azimuth,
  input  logic [79:0] returned_elevation,
  output logic [3:0]  window_order,
  output logic [9:0]  loop_delay,
  output logic [47:0] sum_trim,
  output logic [47:0] azimuth_trim,
  output logic [47:0] elevation_trim
);

  // The update runs one step per cycle. Step 1 checks the window and sets
  // the sum channel's step, steps 1 to 10 normalize the ten statistics, and
  // each difference channel then takes 17 steps from its base. Each product
  // takes three steps: operands, multiply, sums.
  localparam logic [5:0] AZIMUTH_BASE = 6'd11;
  localparam logic [5:0] ELEVATION_BASE = 6'd28;
  localparam logic [5:0] LAST_STEP = 6'd44;

  localparam logic [4:0] PHASE_X = 5'd0;
  localparam logic [4:0] SUMS_X = 5'd2;
  localparam logic [4:0] DETECT_X = 5'd3;
  localparam logic [4:0] SHIFT_X_I = 5'd4;
  localparam logic [4:0] SHIFT_X_Q = 5'd5;
  localparam logic [4:0] PHASE_Y = 5'd6;
  localparam logic [4:0] SUMS_Y = 5'd8;
  localparam logic [4:0] DETECT_Y = 5'd9;
  localparam logic [4:0] SHIFT_Y_I = 5'd10;
  localparam logic [4:0] SHIFT_Y_Q = 5'd11;
  localparam logic [4:0] PHASE_Z = 5'd12;
  localparam logic [4:0] SUMS_Z = 5'd14;
  localparam logic [4:0] DELTA = 5'd15;

  logic                    read_strobe;
  logic                    write_strobe;
  logic [7:0]              loop_config;
  logic [31:0]             power_threshold;
  logic [15:0]             loop_updates;
  logic [5:0][23:0]        trim_part;
  logic [5:0]              trim_write;
  logic [31:0]             read_value;

  logic                    done_seen;
  logic                    start;
  logic [5:0]              sequence_step;
  logic [5:0]              sequence_next;
  logic [9:0][39:0]        member;
  logic [23:0]             transmitted_excess;
  logic [23:0]             returned_excess;
  logic [4:0]              transmitted_shift;
  logic [4:0]              returned_shift;
  logic                    power_enough;
  logic                    power_greater;
  logic                    power_less;
  logic                    link_good;
  logic                    window_valid;
  logic [15:0]             step_size;
  logic signed [15:0]      normalized [10];

  logic                    member_phase;
  logic [3:0]              member_index;
  logic                    channel_active;
  logic                    channel_elevation;
  logic [4:0]              channel_step;
  logic signed [15:0]      tx_i;
  logic signed [15:0]      tx_q;
  logic signed [15:0]      rx_i;
  logic signed [15:0]      rx_q;
  logic signed [15:0]      tx_p;
  logic signed [15:0]      rx_p;
  logic signed [15:0]      factor_i;
  logic signed [15:0]      factor_q;
  logic signed [15:0]      pair_i;
  logic signed [15:0]      pair_q;
  logic [4:0]              pair_shift;
  logic signed [15:0]      operand_a [4];
  logic signed [15:0]      operand_b [4];
  logic signed [15:0]      multiplicand [4];
  logic signed [7:0]       multiplier_high [4];
  logic [7:0]              multiplier_low [4];
  logic signed [23:0]      product_high [4];
  logic signed [23:0]      product_low [4];
  logic signed [31:0]      product [4];
  logic signed [32:0]      result_i;
  logic signed [32:0]      result_q;
  logic [17:0]             magnitude_sum;
  logic                    qualified;

  logic [39:0]             shift_input;
  logic [4:0]              shift_amount;
  logic signed [39:0]      shift_signed;
  logic [15:0]             shift_output;

  logic signed [16:0]      delta_i;
  logic signed [16:0]      delta_q;
  logic [1:0]              delta_channel;
  logic                    delta_apply;
  logic [23:0]             accumulate_i;
  logic [23:0]             accumulate_q;

  // Magnitude bits of one member that norm has to shift out
  function automatic logic [23:0] excess_bits(input logic [24:0] upper);
    return upper[23:0] ^ {24{upper[24]}};
  endfunction

  // Smallest shift that brings every member of a set into 16 bits
  function automatic logic [4:0] norm_shift(input logic [23:0] excess);
    logic [4:0] amount;
    amount = '0;
    for (int i = 0; i < 24; i++) begin
      if (excess[i]) begin
        amount = 5'(i + 1);
      end
    end
    return amount;
  endfunction

  function automatic logic [23:0] saturate24(input logic [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'h800000 : 24'h7FFFFF;
    end
    return value[23:0];
  endfunction

  function automatic logic [16:0] magnitude(input logic [15:0] value);
    return value[15] ? 17'd0 - {1'b1, value} : {1'b0, value};
  endfunction

  function automatic logic [16:0] signed_step(input logic negative, input logic [15:0] size);
    return negative ? 17'd0 - {1'b0, size} : {1'b0, size};
  endfunction

  // Register bus
  assign read_strobe = bus_valid && !bus_write;
  assign write_strobe = bus_valid && bus_write;

  always_comb begin
    for (int part = 0; part < 6; part++) begin
      trim_write[part] = write_strobe && (bus_address == 16'(8 + part));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_delay <= '0;
      loop_config <= 8'h8C;
      power_threshold <= 32'h0000_1000;
    end else if (write_strobe) begin
      if (bus_address == 16'h0004) begin
        loop_delay <= bus_write_data[9:0];
      end
      if (bus_address == 16'h0005) begin
        loop_config <= bus_write_data[7:0];
      end
      if (bus_address == 16'h0006) begin
        power_threshold <= bus_write_data;
      end
    end
  end

  assign window_order = (loop_config[3:0] < 4'd10) ? 4'd10 : loop_config[3:0];
  assign step_size = 16'd1 << loop_config[7:4];

  always_comb begin
    case (bus_address)
      16'h0004: read_value = {22'd0, loop_delay};
      16'h0005: read_value = {24'd0, loop_config};
      16'h0006: read_value = power_threshold;
      16'h0007: read_value = {16'd0, loop_updates};
      16'h0008: read_value = {{8{trim_part[0][23]}}, trim_part[0]};
      16'h0009: read_value = {{8{trim_part[1][23]}}, trim_part[1]};
      16'h000A: read_value = {{8{trim_part[2][23]}}, trim_part[2]};
      16'h000B: read_value = {{8{trim_part[3][23]}}, trim_part[3]};
      16'h000C: read_value = {{8{trim_part[4][23]}}, trim_part[4]};
      16'h000D: read_value = {{8{trim_part[5][23]}}, trim_part[5]};
      default:  read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_read_data <= '0;
    end else begin
      loop_read_data <= read_strobe ? read_value : '0;
    end
  end

  // Start on the rising edge of window_done, which can stay high while
  // the correlator's clock is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= window_done;
    end
  end

  assign start = window_done && !done_seen;
  assign window_valid = power_enough && link_good;

  always_comb begin
    if (start) begin
      sequence_next = 6'd1;
    end else if (sequence_step == 6'd1 && !window_valid) begin
      sequence_next = '0;
    end else if (sequence_step == LAST_STEP) begin
      sequence_next = '0;
    end else if (sequence_step != 6'd0) begin
      sequence_next = sequence_step + 6'd1;
    end else begin
      sequence_next = '0;
    end
  end

  // Decode the next step into registers, so that the selects of the shared
  // datapath leave flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_step <= '0;
      member_phase <= 1'b0;
      member_index <= 4'hF;
      channel_active <= 1'b0;
      channel_elevation <= 1'b0;
      channel_step <= 5'(6'd0 - AZIMUTH_BASE);
    end else begin
      sequence_step <= sequence_next;
      member_phase <= (sequence_next >= 6'd1) && (sequence_next <= 6'd10);
      member_index <= 4'(sequence_next - 6'd1);
      channel_active <= (sequence_next >= AZIMUTH_BASE);
      channel_elevation <= (sequence_next >= ELEVATION_BASE);
      channel_step <= 5'(sequence_next - ((sequence_next >= ELEVATION_BASE) ? ELEVATION_BASE : AZIMUTH_BASE));
    end
  end

  // Interleave the sets so that index bit 0 picks the returned set
  assign member[0] = transmitted_power;
  assign member[1] = returned_power;
  assign member[2] = transmitted_azimuth[39:0];
  assign member[3] = returned_azimuth[39:0];
  assign member[4] = transmitted_azimuth[79:40];
  assign member[5] = returned_azimuth[79:40];
  assign member[6] = transmitted_elevation[39:0];
  assign member[7] = returned_elevation[39:0];
  assign member[8] = transmitted_elevation[79:40];
  assign member[9] = returned_elevation[79:40];

  // Check the window and find each set's norm shift
  always_comb begin
    transmitted_excess = '0;
    returned_excess = '0;
    for (int k = 0; k < 10; k += 2) begin
      transmitted_excess = transmitted_excess | excess_bits(member[k][39:15]);
      returned_excess = returned_excess | excess_bits(member[k + 1][39:15]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      transmitted_shift <= norm_shift(transmitted_excess);
      returned_shift <= norm_shift(returned_excess);
      power_enough <= (transmitted_power >= {power_threshold, 8'h00});
      power_greater <= (transmitted_power > returned_power);
      power_less <= (transmitted_power < returned_power);
      link_good <= window_link_up;
    end
  end

  // Pick the channel's normalized products and its coefficient K = k >>> 8
  assign tx_p = normalized[0];
  assign rx_p = normalized[1];
  assign tx_i = channel_elevation ? normalized[6] : normalized[2];
  assign tx_q = channel_elevation ? normalized[8] : normalized[4];
  assign rx_i = channel_elevation ? normalized[7] : normalized[3];
  assign rx_q = channel_elevation ? normalized[9] : normalized[5];
  assign factor_i = channel_elevation ? trim_part[4][23:8] : trim_part[2][23:8];
  assign factor_q = channel_elevation ? trim_part[5][23:8] : trim_part[3][23:8];

  // Shared normalizer: members of both sets, then X and Y of a channel
  always_comb begin
    if (member_phase) begin
      shift_input = member[member_index];
      shift_amount = member_index[0] ? returned_shift : transmitted_shift;
    end else if (channel_step == SHIFT_X_I || channel_step == SHIFT_Y_I) begin
      shift_input = {{7{result_i[32]}}, result_i};
      shift_amount = pair_shift;
    end else begin
      shift_input = {{7{result_q[32]}}, result_q};
      shift_amount = pair_shift;
    end
  end

  assign shift_signed = shift_input;
  assign shift_output = 16'(shift_signed >>> shift_amount);

  always_ff @(posedge clk) begin
    if (member_phase) begin
      normalized[member_index] <= shift_output;
    end
    if (channel_active && (channel_step == SHIFT_X_I || channel_step == SHIFT_Y_I)) begin
      pair_i <= shift_output;
    end
    if (channel_active && (channel_step == SHIFT_X_Q || channel_step == SHIFT_Y_Q)) begin
      pair_q <= shift_output;
    end
  end

  // Shared complex multiplier
  //   X = c * p' - c' * p, Y = X * conj(c'), Z = Y * K
  always_comb begin
    if (channel_step == PHASE_Z) begin
      operand_a[0] = pair_i;
      operand_b[0] = factor_i;
      operand_a[1] = pair_q;
      operand_b[1] = factor_q;
      operand_a[2] = pair_i;
      operand_b[2] = factor_q;
      operand_a[3] = pair_q;
      operand_b[3] = factor_i;
    end else if (channel_step == PHASE_Y) begin
      operand_a[0] = pair_i;
      operand_b[0] = rx_i;
      operand_a[1] = pair_q;
      operand_b[1] = rx_q;
      operand_a[2] = pair_q;
      operand_b[2] = rx_i;
      operand_a[3] = pair_i;
      operand_b[3] = rx_q;
    end else begin
      operand_a[0] = tx_i;
      operand_b[0] = rx_p;
      operand_a[1] = rx_i;
      operand_b[1] = tx_p;
      operand_a[2] = tx_q;
      operand_b[2] = rx_p;
      operand_a[3] = rx_q;
      operand_b[3] = tx_p;
    end
  end

  // Register the operands so that nothing sits in front of the multipliers
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      multiplicand[k] <= operand_a[k];
      multiplier_high[k] <= operand_b[k][15:8];
      multiplier_low[k] <= operand_b[k][7:0];
    end
  end

  // Multiply by each byte of the second operand apart, because a whole 16 by 16 product
  // does not fit the cycle once placed. The halves are joined in the sums step.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_high[k] <= multiplicand[k] * multiplier_high[k];
      product_low[k] <= multiplicand[k] * signed'({1'b0, multiplier_low[k]});
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = (32'(product_high[k]) <<< 8) + 32'(product_low[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (channel_active && (channel_step == SUMS_X || channel_step == SUMS_Y || channel_step == SUMS_Z)) begin
      if (channel_step == SUMS_Y) begin
        result_i <= {product[0][31], product[0]} + {product[1][31], product[1]};
      end else begin
        result_i <= {product[0][31], product[0]} - {product[1][31], product[1]};
      end
      if (channel_step == SUMS_Z) begin
        result_q <= {product[2][31], product[2]} + {product[3][31], product[3]};
      end else begin
        result_q <= {product[2][31], product[2]} - {product[3][31], product[3]};
      end
    end
    if (channel_active && (channel_step == DETECT_X || channel_step == DETECT_Y)) begin
      pair_shift <= norm_shift(excess_bits({{7{result_i[32]}}, result_i[32:15]})
                               | excess_bits({{7{result_q[32]}}, result_q[32:15]}));
    end
  end

  // Qualify the channel on |c.I| + |c.Q| >= p >> 4
  always_ff @(posedge clk) begin
    if (channel_active && channel_step == PHASE_X) begin
      magnitude_sum <= {1'b0, magnitude(tx_i)} + {1'b0, magnitude(tx_q)};
    end
    if (channel_active && channel_step == SUMS_X) begin
      qualified <= (magnitude_sum >= 18'(tx_p[15:4]));
    end
  end

  // Register the signed step of each part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_i <= '0;
      delta_q <= '0;
      delta_channel <= '0;
      delta_apply <= 1'b0;
    end else begin
      delta_apply <= 1'b0;
      if (sequence_step == 6'd1 && window_valid) begin
        delta_channel <= 2'd0;
        delta_apply <= 1'b1;
        if (trim_part[0] == 24'd0 || !(power_greater || power_less)) begin
          delta_i <= '0;
        end else begin
          delta_i <= signed_step(trim_part[0][23] ^ power_less, step_size);
        end
        if (trim_part[1] == 24'd0 || !(power_greater || power_less)) begin
          delta_q <= '0;
        end else begin
          delta_q <= signed_step(trim_part[1][23] ^ power_less, step_size);
        end
      end else if (channel_active && channel_step == DELTA) begin
        delta_channel <= channel_elevation ? 2'd2 : 2'd1;
        delta_apply <= 1'b1;
        if (!qualified || result_i == 33'd0) begin
          delta_i <= '0;
        end else begin
          delta_i <= signed_step(result_i[32], step_size);
        end
        if (!qualified || result_q == 33'd0) begin
          delta_q <= '0;
        end else begin
          delta_q <= signed_step(result_q[32], step_size);
        end
      end
    end
  end

  // Saturating accumulate, alone in its cycle; a bus write wins
  assign accumulate_i = saturate24({trim_part[2 * delta_channel][23], trim_part[2 * delta_channel]}
                                  + {{8{delta_i[16]}}, delta_i});
  assign accumulate_q = saturate24({trim_part[2 * delta_channel + 1][23], trim_part[2 * delta_channel + 1]}
                                  + {{8{delta_q[16]}}, delta_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_part[0] <= 24'h400000;
      trim_part[1] <= 24'h000000;
      trim_part[2] <= 24'h400000;
      trim_part[3] <= 24'h000000;
      trim_part[4] <= 24'h400000;
      trim_part[5] <= 24'h000000;
    end else begin
      for (int part = 0; part < 6; part++) begin
        if (trim_write[part]) begin
          trim_part[part] <= bus_write_data[23:0];
        end else if (delta_apply && 2'(part / 2) == delta_channel) begin
          trim_part[part] <= part[0] ? accumulate_q : accumulate_i;
        end
      end
    end
  end

  assign sum_trim = {trim_part[1], trim_part[0]};
  assign azimuth_trim = {trim_part[3], trim_part[2]};
  assign elevation_trim = {trim_part[5], trim_part[4]};

  // Count valid windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_updates <= '0;
    end else if (sequence_step == 6'd1 && window_valid) begin
      loop_updates <= loop_updates + {15'd0, loop_updates != 16'hFFFF};
    end
  end

endmodule
