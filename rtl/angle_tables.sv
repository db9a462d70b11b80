// Azimuth and elevation tables

module angle_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] table_read_data,
  input  logic        lookup_enable,
  input  logic [7:0]  lookup_azimuth_address,
  input  logic [7:0]  lookup_elevation_address,
  output logic [31:0] lookup_azimuth_data,
  output logic [31:0] lookup_elevation_data
);

  logic        table_hit;
  logic        azimuth_access;
  logic        elevation_access;
  logic [31:0] azimuth_port0_data;
  logic [31:0] elevation_port0_data;
  logic [31:0] azimuth_port1_data;
  logic [31:0] elevation_port1_data;
  logic [31:0] azimuth_read_word;
  logic [31:0] elevation_read_word;
  logic [1:0]  read_pending;
  logic [1:0]  read_elevation;

  // Decode 0x1000 to 0x11FF, bit 8 picking the table
  assign table_hit = bus_valid && (bus_address[15:9] == 7'b0001000);
  assign azimuth_access = table_hit && !bus_address[8];
  assign elevation_access = table_hit && bus_address[8];

  sram_256x32 u_azimuth (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .port0_enable     (azimuth_access),
    .port0_write      (bus_write),
    .port0_address    (bus_address[7:0]),
    .port0_write_data (bus_write_data),
    .port0_read_data  (azimuth_port0_data),
    .port1_enable     (lookup_enable),
    .port1_address    (lookup_azimuth_address),
    .port1_read_data  (azimuth_port1_data)
  );

  sram_256x32 u_elevation (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .port0_enable     (elevation_access),
    .port0_write      (bus_write),
    .port0_address    (bus_address[7:0]),
    .port0_write_data (bus_write_data),
    .port0_read_data  (elevation_port0_data),
    .port1_enable     (lookup_enable),
    .port1_address    (lookup_elevation_address),
    .port1_read_data  (elevation_port1_data)
  );

  // Register macro read data with no logic in front
  always_ff @(posedge clk) begin
    azimuth_read_word <= azimuth_port0_data;
    elevation_read_word <= elevation_port0_data;
    lookup_azimuth_data <= azimuth_port1_data;
    lookup_elevation_data <= elevation_port1_data;
  end

  // Return bus reads three cycles after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_elevation <= '0;
      table_read_data <= '0;
    end else begin
      read_pending <= {read_pending[0], table_hit && !bus_write};
      read_elevation <= {read_elevation[0], bus_address[8]};
      if (read_pending[1]) begin
        table_read_data <= read_elevation[1] ? elevation_read_word : azimuth_read_word;
      end else begin
        table_read_data <= '0;
      end
    end
  end

endmodule
