// Radar target generator top

module rtg #(
  parameter int         TARGETS = 4,
  parameter logic [7:0] RING_NODE = 8'h12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [95:0] dac_data,
  output logic        dac_frame,
  input  logic        dac_sync,

  input  logic        clk_echo,
  input  logic        rst_echo_n,
  input  logic [23:0] echo_data,
  input  logic        echo_pulse,

  input  logic        clk_cal,
  input  logic        rst_cal_n,
  input  logic [71:0] cal_data,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Scan chains are stitched after placement, so these stay open until then
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [15:0] scan_out
);

  localparam int SOURCES = 4 + TARGETS;

  // Synchronized resets
  logic core_rst_n;
  logic echo_rst_n;
  logic cal_rst_n;
  logic ring_rst_n;

  // Register bus
  logic                     bus_valid;
  logic                     bus_write;
  logic [15:0]              bus_address;
  logic [31:0]              bus_write_data;
  logic [SOURCES-1:0][31:0] unit_read_data;
  logic [31:0]              table_read_data;
  logic [31:0]              trajectory_read_data;
  logic [31:0]              loop_read_data;
  logic [31:0]              cal_read_data;
  logic [31:0]              capture_read_data;
  logic [TARGETS-1:0][31:0] replay_read_data;
  logic [TARGETS-1:0]       target_enable;
  logic                     loop_enable;

  // Timing
  logic        step;
  logic        access_window;
  logic        coefficient_load;
  logic        sync_rise;

  // Echo path
  logic        echo_link_up;
  logic        echo_write_ready;
  logic        echo_write;
  logic [25:0] echo_word;
  logic        fifo_read;
  logic [24:0] fifo_word;
  logic        head_first;
  logic        head_end;
  logic        words_one;
  logic        words_two;
  logic        fifo_overflow;

  // Capture
  logic [TARGETS-1:0] store_write_enable;
  logic [9:0]         store_write_address;
  logic [24:0]        store_write_data;
  logic [TARGETS-1:0] queue_push;
  logic [TARGETS-1:0] capture_discard;

  // Trajectory and tables
  logic                     lookup_enable;
  logic [7:0]               lookup_azimuth_address;
  logic [7:0]               lookup_elevation_address;
  logic [31:0]              lookup_azimuth_data;
  logic [31:0]              lookup_elevation_data;
  logic [TARGETS-1:0][16:0] target_range;
  logic [TARGETS-1:0][23:0] target_doppler;
  logic [TARGETS-1:0][11:0] target_sum_gain;
  logic [TARGETS-1:0][23:0] target_azimuth_ratio;
  logic [TARGETS-1:0][23:0] target_elevation_ratio;
  logic [TARGETS-1:0]       target_blanked;

  // Channels
  logic [TARGETS-1:0][95:0] target_channels;
  logic [95:0]              summed;
  logic [95:0]              trimmed;

  // Alignment loop
  logic        cal_link_up;
  logic [71:0] cal_word;
  logic [71:0] returned;
  logic [3:0]  window_order;
  logic [9:0]  loop_delay;
  logic        window_done;
  logic        window_link_up;
  logic [39:0] transmitted_power;
  logic [79:0] transmitted_azimuth;
  logic [79:0] transmitted_elevation;
  logic [39:0] returned_power;
  logic [79:0] returned_azimuth;
  logic [79:0] returned_elevation;
  logic [47:0] sum_trim;
  logic [47:0] azimuth_trim;
  logic [47:0] elevation_trim;

  // Register ring
  logic        ring_link_up;
  logic        core_link_up;
  logic        issue;
  logic        issue_write;
  logic [15:0] issue_address;
  logic [31:0] issue_write_data;
  logic        reply_hold;
  logic        bridge_ready;
  logic        bridge_done;
  logic [31:0] bridge_read_data;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  assign scan_out = '0;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_echo_reset (
    .clk       (clk_echo),
    .rst_in_n  (rst_echo_n),
    .test_mode (test_mode),
    .rst_out_n (echo_rst_n)
  );

  reset_sync u_cal_reset (
    .clk       (clk_cal),
    .rst_in_n  (rst_cal_n),
    .test_mode (test_mode),
    .rst_out_n (cal_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Echo capture
  echo_rx u_echo_rx (
    .clk        (clk_echo),
    .rst_n      (echo_rst_n),
    .echo_data  (echo_data),
    .echo_pulse (echo_pulse),
    .link_up    (echo_write_ready),
    .fifo_write (echo_write),
    .fifo_word  (echo_word)
  );

  echo_fifo u_echo_fifo (
    .clk_echo     (clk_echo),
    .rst_echo_n   (echo_rst_n),
    .write_enable (echo_write),
    .write_word   (echo_word),
    .write_ready  (echo_write_ready),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .read_enable  (fifo_read),
    .read_word    (fifo_word),
    .head_first   (head_first),
    .head_end     (head_end),
    .words_one    (words_one),
    .words_two    (words_two),
    .overflow     (fifo_overflow),
    .link_up      (echo_link_up)
  );

  capture_ctrl #(
    .TARGETS (TARGETS)
  ) u_capture_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .link_up             (echo_link_up),
    .words_one           (words_one),
    .words_two           (words_two),
    .overflow            (fifo_overflow),
    .head_first          (head_first),
    .head_end            (head_end),
    .fifo_read           (fifo_read),
    .fifo_word           (fifo_word),
    .target_enable       (target_enable),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .queue_push          (queue_push),
    .capture_discard     (capture_discard),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .capture_read_data   (capture_read_data)
  );

  // Trajectory engine and angle tables
  // No other unit counts in microseconds, so u stays inside the trajectory
  /* verilator lint_off PINCONNECTEMPTY */
  trajectory #(
    .TARGETS (TARGETS)
  ) u_trajectory (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .sync_rise                (sync_rise),
    .microsecond              (),
    .step                     (step),
    .access_window            (access_window),
    .coefficient_load         (coefficient_load),
    .bus_valid                (bus_valid),
    .bus_write                (bus_write),
    .bus_address              (bus_address),
    .bus_write_data           (bus_write_data),
    .trajectory_read_data     (trajectory_read_data),
    .lookup_enable            (lookup_enable),
    .lookup_azimuth_address   (lookup_azimuth_address),
    .lookup_elevation_address (lookup_elevation_address),
    .lookup_azimuth_data      (lookup_azimuth_data),
    .lookup_elevation_data    (lookup_elevation_data),
    .target_range             (target_range),
    .target_doppler           (target_doppler),
    .target_sum_gain          (target_sum_gain),
    .target_azimuth_ratio     (target_azimuth_ratio),
    .target_elevation_ratio   (target_elevation_ratio),
    .target_blanked           (target_blanked)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  angle_tables u_angle_tables (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .test_mode                (test_mode),
    .bus_valid                (bus_valid),
    .bus_write                (bus_write),
    .bus_address              (bus_address),
    .bus_write_data           (bus_write_data),
    .table_read_data          (table_read_data),
    .lookup_enable            (lookup_enable),
    .lookup_azimuth_address   (lookup_azimuth_address),
    .lookup_elevation_address (lookup_elevation_address),
    .lookup_azimuth_data      (lookup_azimuth_data),
    .lookup_elevation_data    (lookup_elevation_data)
  );

  // Per-target replay and channel synthesis
  for (genvar t = 0; t < TARGETS; t++) begin : u_target
    logic        gated_clk;
    logic        synth_busy;
    logic [15:0] rotated_i;
    logic [15:0] rotated_q;
    logic        rotated_valid;

    target_replay #(
      .TARGET_INDEX (t)
    ) u_replay (
      .clk                 (clk_core),
      .rst_n               (core_rst_n),
      .test_mode           (test_mode),
      .range_next          (target_range[t]),
      .doppler             (target_doppler[t]),
      .store_write_enable  (store_write_enable[t]),
      .store_write_address (store_write_address),
      .store_write_data    (store_write_data),
      .queue_push          (queue_push[t]),
      .capture_discard     (capture_discard[t]),
      .synth_busy          (synth_busy),
      .gated_clk           (gated_clk),
      .rotated_i           (rotated_i),
      .rotated_q           (rotated_q),
      .rotated_valid       (rotated_valid),
      .bus_valid           (bus_valid),
      .bus_write           (bus_write),
      .bus_address         (bus_address),
      .replay_read_data    (replay_read_data[t])
    );

    target_synth u_synth (
      .clk               (gated_clk),
      .ungated_clk       (clk_core),
      .rst_n             (core_rst_n),
      .rotated_i         (rotated_i),
      .rotated_q         (rotated_q),
      .rotated_valid     (rotated_valid),
      .coefficient_load  (coefficient_load),
      .sum_gain          (target_sum_gain[t]),
      .azimuth_ratio_i   (target_azimuth_ratio[t][11:0]),
      .azimuth_ratio_q   (target_azimuth_ratio[t][23:12]),
      .elevation_ratio_i (target_elevation_ratio[t][11:0]),
      .elevation_ratio_q (target_elevation_ratio[t][23:12]),
      .blanked           (target_blanked[t]),
      .sum_i             (target_channels[t][15:0]),
      .sum_q             (target_channels[t][31:16]),
      .azimuth_i         (target_channels[t][47:32]),
      .azimuth_q         (target_channels[t][63:48]),
      .elevation_i       (target_channels[t][79:64]),
      .elevation_q       (target_channels[t][95:80]),
      .busy              (synth_busy)
    );
  end

  // Summation, trim and DAC port
  channel_sum #(
    .TARGETS (TARGETS)
  ) u_channel_sum (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .target_channels (target_channels),
    .summed          (summed)
  );

  align_trim u_align_trim (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .summed         (summed),
    .sum_trim       (sum_trim),
    .azimuth_trim   (azimuth_trim),
    .elevation_trim (elevation_trim),
    .trimmed        (trimmed)
  );

  dac_tx u_dac_tx (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .trimmed   (trimmed),
    .step      (step),
    .dac_sync  (dac_sync),
    .sync_rise (sync_rise),
    .dac_data  (dac_data),
    .dac_frame (dac_frame)
  );

  // Calibration return and alignment loop
  cal_rx u_cal_rx (
    .clk      (clk_cal),
    .rst_n    (cal_rst_n),
    .cal_data (cal_data),
    .cal_word (cal_word)
  );

  cal_fifo u_cal_fifo (
    .clk_cal        (clk_cal),
    .rst_cal_n      (cal_rst_n),
    .cal_word       (cal_word),
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .cal_read_data  (cal_read_data),
    .link_up        (cal_link_up),
    .returned       (returned)
  );

  correlator u_correlator (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (test_mode),
    .loop_enable           (loop_enable),
    .window_order          (window_order),
    .loop_delay            (loop_delay),
    .transmitted           (summed),
    .returned              (returned),
    .link_up               (cal_link_up),
    .window_done           (window_done),
    .window_link_up        (window_link_up),
    .transmitted_power     (transmitted_power),
    .transmitted_azimuth   (transmitted_azimuth),
    .transmitted_elevation (transmitted_elevation),
    .returned_power        (returned_power),
    .returned_azimuth      (returned_azimuth),
    .returned_elevation    (returned_elevation)
  );

  loop_filter u_loop_filter (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .bus_valid             (bus_valid),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .loop_read_data        (loop_read_data),
    .window_done           (window_done),
    .window_link_up        (window_link_up),
    .transmitted_power     (transmitted_power),
    .transmitted_azimuth   (transmitted_azimuth),
    .transmitted_elevation (transmitted_elevation),
    .returned_power        (returned_power),
    .returned_azimuth      (returned_azimuth),
    .returned_elevation    (returned_elevation),
    .window_order          (window_order),
    .loop_delay            (loop_delay),
    .sum_trim              (sum_trim),
    .azimuth_trim          (azimuth_trim),
    .elevation_trim        (elevation_trim)
  );

  // Register ring
  link_handshake u_ring_link (
    .clk_a     (clk_ring),
    .rst_a_n   (ring_rst_n),
    .link_up_a (ring_link_up),
    .clk_b     (clk_core),
    .rst_b_n   (core_rst_n),
    .link_up_b (core_link_up)
  );

  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .issue            (issue),
    .issue_write      (issue_write),
    .issue_address    (issue_address),
    .issue_write_data (issue_write_data),
    .reply_hold       (reply_hold),
    .bridge_ready     (bridge_ready),
    .bridge_done      (bridge_done),
    .bridge_read_data (bridge_read_data)
  );

  ring_bridge u_ring_bridge (
    .clk_ring          (clk_ring),
    .rst_ring_n        (ring_rst_n),
    .link_up_ring      (ring_link_up),
    .issue             (issue),
    .issue_write       (issue_write),
    .issue_address     (issue_address),
    .issue_write_data  (issue_write_data),
    .reply_hold        (reply_hold),
    .ready             (bridge_ready),
    .done              (bridge_done),
    .read_data         (bridge_read_data),
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .link_up_core      (core_link_up),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Gather the units' read data
  assign unit_read_data[0] = trajectory_read_data;
  assign unit_read_data[1] = loop_read_data;
  assign unit_read_data[2] = cal_read_data;
  assign unit_read_data[3] = capture_read_data;

  for (genvar t = 0; t < TARGETS; t++) begin : u_read_source
    assign unit_read_data[4 + t] = replay_read_data[t];
  end

  reg_file #(
    .TARGETS (TARGETS),
    .SOURCES (SOURCES)
  ) u_reg_file (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_window     (access_window),
    .echo_link_up      (echo_link_up),
    .cal_link_up       (cal_link_up),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .unit_read_data    (unit_read_data),
    .table_read_data   (table_read_data),
    .target_enable     (target_enable),
    .loop_enable       (loop_enable)
  );

endmodule
