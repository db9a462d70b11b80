// Calibration receiver input registers

module cal_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] cal_data,
  output logic [71:0] cal_word
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_word <= '0;
    end else begin
      cal_word <= cal_data;
    end
  end

endmodule
