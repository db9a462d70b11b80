// Angle table macro, 256 words of 32 bits

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic port0_last;
  logic port1_last;
  logic port0_clk;
  logic port1_clk;

  // Keep each port's gate open one cycle past its last select, and open in reset, so
  // that the macro registers a deselect before its clock parks low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_last <= 1'b1;
      port1_last <= 1'b1;
    end else begin
      port0_last <= port0_enable;
      port1_last <= port1_enable;
    end
  end

  // Clock each port only around its accesses
  clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable | port0_last),
    .test_enable (test_mode),
    .gated_clk   (port0_clk)
  );

  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_enable | port1_last),
    .test_enable (test_mode),
    .gated_clk   (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
