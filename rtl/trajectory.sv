// Trajectory engine

module trajectory #(
  parameter int TARGETS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sync_rise,
  output logic [6:0]               microsecond,
  output logic                     step,
  output logic                     access_window,
  output logic                     coefficient_load,
  input  logic                     bus_valid,
  input  logic                     bus_write,
  input  logic [15:0]              bus_address,
  input  logic [31:0]              bus_write_data,
  output logic [31:0]              trajectory_read_data,
  output logic                     lookup_enable,
  output logic [7:0]               lookup_azimuth_address,
  output logic [7:0]               lookup_elevation_address,
  input  logic [31:0]              lookup_azimuth_data,
  input  logic [31:0]              lookup_elevation_data,
  output logic [TARGETS-1:0][16:0] target_range,
  output logic [TARGETS-1:0][23:0] target_doppler,
  output logic [TARGETS-1:0][11:0] target_sum_gain,
  output logic [TARGETS-1:0][23:0] target_azimuth_ratio,
  output logic [TARGETS-1:0][23:0] target_elevation_ratio,
  output logic [TARGETS-1:0]       target_blanked
);

  localparam logic [6:0] LAST_MICROSECOND = 7'd99;
  localparam logic [6:0] LOAD_MICROSECOND = 7'd16;

  logic [6:0]                microsecond_next;
  logic                      read_strobe;
  logic                      write_strobe;
  logic                      threshold_hit;
  logic [TARGETS-1:0]        target_hit;
  logic [15:0]               blank_threshold;
  logic [TARGETS-1:0][31:0]  target_read;
  logic [31:0]               read_value;
  logic [TARGETS-1:0]        lookup_slot;
  logic [TARGETS-1:0][15:0]  azimuth_value;
  logic [TARGETS-1:0][15:0]  elevation_value;
  logic                      gain_load;
  logic                      elevation_load;
  logic [15:0]               pattern_gain;
  logic [23:0]               ratio_entry;
  logic [23:0]               elevation_entry;
  logic signed [11:0]        gain_factor;
  logic signed [11:0]        ratio_i;
  logic signed [11:0]        ratio_q;
  // The low ten product bits fall below the >>> 10 scaling
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0]        product_i;
  logic signed [23:0]        product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]               scaled_ratio;
  logic [TARGETS-1:0]        shadow_gain_write;
  logic [TARGETS-1:0]        shadow_azimuth_write;
  logic [TARGETS-1:0]        shadow_elevation_write;
  logic                      output_load;

  function automatic logic [11:0] saturate12(input logic [13:0] value);
    if (value[13] && !(&value[12:11])) begin
      return 12'h800;
    end else if (!value[13] && (|value[12:11])) begin
      return 12'h7FF;
    end
    return value[11:0];
  endfunction

  // Count the microsecond, restarting on a dac_sync rising edge
  always_comb begin
    if (sync_rise || microsecond == LAST_MICROSECOND) begin
      microsecond_next = '0;
    end else begin
      microsecond_next = microsecond + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      microsecond <= '0;
      step <= 1'b1;
      access_window <= 1'b0;
      coefficient_load <= 1'b0;
    end else begin
      microsecond <= microsecond_next;
      step <= (microsecond_next == 7'd0);
      access_window <= (microsecond_next >= LOAD_MICROSECOND);
      coefficient_load <= (microsecond_next == LOAD_MICROSECOND);
    end
  end

  // Decode the register bus
  assign read_strobe = bus_valid && !bus_write;
  assign write_strobe = bus_valid && bus_write;
  assign threshold_hit = (bus_address == 16'h0003);

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      target_hit[t] = (bus_address[15:8] == 8'h01) && (bus_address[7:4] == 4'(t));
    end
  end

  // Blanking threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_threshold <= '0;
    end else if (write_strobe && threshold_hit) begin
      blank_threshold <= bus_write_data[15:0];
    end
  end

  // Per-target trajectory registers
  for (genvar t = 0; t < TARGETS; t++) begin : u_target
    logic [31:0] range_value;
    logic [31:0] range_next;
    logic [31:0] range_rate;
    logic [23:0] doppler_value;
    logic [23:0] doppler_next;
    logic [23:0] doppler_rate;
    logic [15:0] azimuth;
    logic [15:0] azimuth_rate;
    logic [15:0] elevation;
    logic [15:0] elevation_rate;
    logic [15:0] shadow_gain;
    logic        shadow_blanked;
    logic [23:0] shadow_azimuth;
    logic [23:0] shadow_elevation;
    logic [15:0] gain;
    logic [7:0]  write_select;

    always_comb begin
      for (int offset = 0; offset < 8; offset++) begin
        write_select[offset] = write_strobe && target_hit[t] && (bus_address[3:0] == 4'(offset));
      end
    end

    // Find the next Doppler step, which the target's replay copies so that its
    // phase accumulator adds a local register
    always_comb begin
      if (write_select[2]) begin
        doppler_next = bus_write_data[23:0];
      end else if (step) begin
        doppler_next = doppler_value + doppler_rate;
      end else begin
        doppler_next = doppler_value;
      end
    end

    // Find the next range, whose integer part the target's replay copies so
    // that its due-time arithmetic starts from a local register
    always_comb begin
      if (write_select[0]) begin
        range_next = bus_write_data;
      end else if (step) begin
        range_next = range_value + range_rate;
      end else begin
        range_next = range_value;
      end
    end

    // Step once per microsecond; a bus write wins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        range_value <= '0;
        range_rate <= '0;
        doppler_value <= '0;
        doppler_rate <= '0;
        azimuth <= '0;
        azimuth_rate <= '0;
        elevation <= '0;
        elevation_rate <= '0;
      end else begin
        range_value <= range_next;
        if (write_select[1]) begin
          range_rate <= bus_write_data;
        end
        doppler_value <= doppler_next;
        if (write_select[3]) begin
          doppler_rate <= bus_write_data[23:0];
        end
        if (write_select[4]) begin
          azimuth <= bus_write_data[15:0];
        end else if (step) begin
          azimuth <= azimuth + azimuth_rate;
        end
        if (write_select[5]) begin
          azimuth_rate <= bus_write_data[15:0];
        end
        if (write_select[6]) begin
          elevation <= bus_write_data[15:0];
        end else if (step) begin
          elevation <= elevation + elevation_rate;
        end
        if (write_select[7]) begin
          elevation_rate <= bus_write_data[15:0];
        end
      end
    end

    // Collect this target's lookup results
    always_ff @(posedge clk) begin
      if (shadow_gain_write[t]) begin
        shadow_gain <= pattern_gain;
        shadow_blanked <= (pattern_gain < blank_threshold);
      end
      if (shadow_azimuth_write[t]) begin
        shadow_azimuth <= scaled_ratio;
      end
      if (shadow_elevation_write[t]) begin
        shadow_elevation <= scaled_ratio;
      end
    end

    // Show the new gain from the cycle where u is 16
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain <= '0;
      end else if (output_load) begin
        gain <= shadow_gain;
      end
    end

    // Select the read value, sign-extending the signed fields
    always_comb begin
      target_read[t] = '0;
      if (target_hit[t]) begin
        case (bus_address[3:0])
          4'h0: target_read[t] = range_value;
          4'h1: target_read[t] = range_rate;
          4'h2: target_read[t] = {{8{doppler_value[23]}}, doppler_value};
          4'h3: target_read[t] = {{8{doppler_rate[23]}}, doppler_rate};
          4'h4: target_read[t] = {16'h0000, azimuth};
          4'h5: target_read[t] = {{16{azimuth_rate[15]}}, azimuth_rate};
          4'h6: target_read[t] = {16'h0000, elevation};
          4'h7: target_read[t] = {{16{elevation_rate[15]}}, elevation_rate};
          4'hB: target_read[t] = {16'h0000, gain};
          default: target_read[t] = '0;
        endcase
      end
    end

    assign azimuth_value[t] = azimuth;
    assign elevation_value[t] = elevation;
    assign target_range[t] = range_next[31:15];
    assign target_doppler[t] = doppler_next;

    // Hand over the lookup results early. Each target copies them on coefficient_load
    // into registers beside its multipliers.
    assign target_sum_gain[t] = {1'b0, shadow_gain[15:5]};
    assign target_azimuth_ratio[t] = shadow_azimuth;
    assign target_elevation_ratio[t] = shadow_elevation;
    assign target_blanked[t] = shadow_blanked;
  end

  // Return read data in the cycle after the access
  always_comb begin
    read_value = threshold_hit ? {16'h0000, blank_threshold} : '0;
    for (int t = 0; t < TARGETS; t++) begin
      read_value = read_value | target_read[t];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trajectory_read_data <= '0;
    end else begin
      trajectory_read_data <= read_strobe ? read_value : '0;
    end
  end

  // Look up target t in the slot where u is 1 + 2t
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_slot <= '0;
      lookup_enable <= 1'b0;
    end else begin
      for (int t = 0; t < TARGETS; t++) begin
        lookup_slot[t] <= (microsecond_next == 7'(1 + 2 * t));
      end
      lookup_enable <= microsecond_next[0] && (microsecond_next < 7'(2 * TARGETS));
    end
  end

  always_comb begin
    lookup_azimuth_address = '0;
    lookup_elevation_address = '0;
    for (int t = 0; t < TARGETS; t++) begin
      lookup_azimuth_address = lookup_azimuth_address | ({8{lookup_slot[t]}} & azimuth_value[t][15:8]);
      lookup_elevation_address = lookup_elevation_address | ({8{lookup_slot[t]}} & elevation_value[t][15:8]);
    end
  end

  // Schedule the shared pipeline from the microsecond count
  always_comb begin
    gain_load = 1'b0;
    elevation_load = 1'b0;
    for (int t = 0; t < TARGETS; t++) begin
      gain_load = gain_load | (microsecond == 7'(3 + 2 * t));
      elevation_load = elevation_load | (microsecond == 7'(4 + 2 * t));
      shadow_gain_write[t] = (microsecond == 7'(4 + 2 * t));
      shadow_azimuth_write[t] = (microsecond == 7'(5 + 2 * t));
      shadow_elevation_write[t] = (microsecond == 7'(6 + 2 * t));
    end
  end

  assign output_load = (microsecond_next == LOAD_MICROSECOND);

  // Form the pattern gain G from both table entries. The ratio register takes
  // the azimuth ratio and a cycle later the elevation ratio, so that no select
  // sits in front of the multipliers.
  always_ff @(posedge clk) begin
    if (gain_load) begin
      pattern_gain <= lookup_azimuth_data[31:24] * lookup_elevation_data[31:24];
      ratio_entry <= lookup_azimuth_data[23:0];
      elevation_entry <= lookup_elevation_data[23:0];
    end else if (elevation_load) begin
      ratio_entry <= elevation_entry;
    end
  end

  // Multiply cs by the azimuth ratio, then by the elevation ratio
  assign gain_factor = {1'b0, pattern_gain[15:5]};
  assign ratio_i = ratio_entry[11:0];
  assign ratio_q = ratio_entry[23:12];

  always_ff @(posedge clk) begin
    product_i <= gain_factor * ratio_i;
    product_q <= gain_factor * ratio_q;
  end

  assign scaled_ratio = {saturate12(product_q[23:10]), saturate12(product_i[23:10])};

endmodule
