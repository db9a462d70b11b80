// DAC port registers

module dac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] trimmed,
  input  logic        step,
  input  logic        dac_sync,
  output logic        sync_rise,
  output logic [95:0] dac_data,
  output logic        dac_frame
);

  logic [11:0] frame_delay;
  logic        sync_sample;
  logic        sync_previous;

  // Drive the pins straight from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
      frame_delay <= '0;
      dac_frame <= 1'b0;
    end else begin
      dac_data <= trimmed;
      frame_delay <= {frame_delay[10:0], step};
      dac_frame <= frame_delay[11];
    end
  end

  // Sample dac_sync at the pin and find its rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_sample <= 1'b0;
      sync_previous <= 1'b0;
    end else begin
      sync_sample <= dac_sync;
      sync_previous <= sync_sample;
    end
  end

  assign sync_rise = sync_sample && !sync_previous;

endmodule
