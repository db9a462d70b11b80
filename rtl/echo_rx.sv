// Echo receiver and pulse framing

module echo_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] echo_data,
  input  logic        echo_pulse,
  input  logic        link_up,
  output logic        fifo_write,
  output logic [25:0] fifo_word
);

  localparam int unsigned PULSE_SAMPLES = 1024;

  logic [23:0] pin_data;
  logic        pin_pulse;
  logic        previous_low;
  logic        in_pulse;
  logic [10:0] sample_count;
  logic        rising;
  logic        room;

  // Register the pins with nothing in front
  always_ff @(posedge clk) begin
    pin_data <= echo_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_pulse <= 1'b0;
    end else begin
      pin_pulse <= echo_pulse;
    end
  end

  // Frame the pulse
  assign rising = link_up & pin_pulse & previous_low & ~in_pulse;
  assign room = sample_count < 11'(PULSE_SAMPLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_low <= 1'b0;
      in_pulse <= 1'b0;
      sample_count <= '0;
    end else begin
      previous_low <= link_up & ~pin_pulse;
      if (!link_up) begin
        in_pulse <= 1'b0;
      end else if (rising) begin
        in_pulse <= 1'b1;
        sample_count <= 11'd1;
      end else if (in_pulse && !pin_pulse) begin
        in_pulse <= 1'b0;
      end else if (in_pulse && room) begin
        sample_count <= sample_count + 11'd1;
      end
    end
  end

  // Send samples, then an end word if the flag falls early
  always_comb begin
    fifo_write = 1'b0;
    fifo_word = '0;
    if (rising) begin
      fifo_write = 1'b1;
      fifo_word = {1'b0, 1'b1, pin_data};
    end else if (link_up && in_pulse && room) begin
      fifo_write = 1'b1;
      if (pin_pulse) begin
        fifo_word = {1'b0, 1'b0, pin_data};
      end else begin
        fifo_word = {1'b1, 1'b0, 24'd0};
      end
    end
  end

endmodule
