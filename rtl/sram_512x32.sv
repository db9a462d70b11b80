// Pulse store macro, 512 words of 32 bits

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_last;
  logic read_last;
  logic write_clk;
  logic read_clk;

  // Keep each port's gate open one cycle past its last select, and open in reset, so
  // that the macro registers a deselect before its clock parks low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b1;
      read_last <= 1'b1;
    end else begin
      write_last <= write_enable;
      read_last <= read_enable;
    end
  end

  // Clock each port only around its accesses
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | write_last),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | read_last),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // Leave port 0 read data open because port 0 only writes
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
