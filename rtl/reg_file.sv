// Core register file and bus master

module reg_file #(
  parameter int TARGETS = 4,
  parameter int SOURCES = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [15:0]              access_address,
  input  logic [31:0]              access_write_data,
  output logic                     access_done,
  output logic [31:0]              access_read_data,

  input  logic                     access_window,
  input  logic                     echo_link_up,
  input  logic                     cal_link_up,

  output logic                     bus_valid,
  output logic                     bus_write,
  output logic [15:0]              bus_address,
  output logic [31:0]              bus_write_data,
  input  logic [SOURCES-1:0][31:0] unit_read_data,
  input  logic [31:0]              table_read_data,

  output logic [TARGETS-1:0]       target_enable,
  output logic                     loop_enable
);

  localparam logic [15:0] ID_ADDRESS      = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS  = 16'h0001;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0002;
  localparam logic [31:0] ID_VALUE        = 32'h5254_4700 + 32'(TARGETS);

  logic        waiting;
  logic [1:0]  collect_count;
  logic        table_access;
  logic [31:0] own_read_data;
  logic [31:0] units_or;

  // Drive the bus from the bridge's held request
  assign bus_write = access_write;
  assign bus_address = access_address;
  assign bus_write_data = access_write_data;
  assign table_access = access_address[15:9] == 7'h08;

  // Issue the access in the first cycle of the window
  assign bus_valid = waiting && access_window;

  // Count to the cycle that holds the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      collect_count <= '0;
    end else begin
      if (access_valid) begin
        waiting <= 1'b1;
      end else if (bus_valid) begin
        waiting <= 1'b0;
      end

      if (bus_valid) begin
        collect_count <= table_access ? 2'd3 : 2'd1;
      end else if (collect_count != 2'd0) begin
        collect_count <= collect_count - 2'd1;
      end
    end
  end

  assign access_done = collect_count == 2'd1;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_enable <= '0;
      loop_enable <= 1'b0;
    end else if (bus_valid && bus_write && bus_address == CONTROL_ADDRESS) begin
      target_enable <= bus_write_data[TARGETS-1:0];
      loop_enable <= bus_write_data[8];
    end
  end

  // Own registers, read from the held address in the collect cycle
  always_comb begin
    own_read_data = '0;
    case (bus_address)
      ID_ADDRESS: begin
        own_read_data = ID_VALUE;
      end
      STATUS_ADDRESS: begin
        own_read_data[0] = echo_link_up;
        own_read_data[1] = cal_link_up;
      end
      CONTROL_ADDRESS: begin
        own_read_data[TARGETS-1:0] = target_enable;
        own_read_data[8] = loop_enable;
      end
      default: begin
        own_read_data = '0;
      end
    endcase
  end

  // Merge the units' read data
  always_comb begin
    units_or = own_read_data;
    for (int u = 0; u < SOURCES; u++) begin
      units_or = units_or | unit_read_data[u];
    end
  end

  // Hold the result for the bridge until the next access finishes
  always_ff @(posedge clk) begin
    if (access_done) begin
      access_read_data <= table_access ? table_read_data : units_or;
    end
  end

endmodule
