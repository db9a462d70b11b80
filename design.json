{
 "top": "rtg",
 "files": [
  "rtl/align_trim.sv",
  "rtl/angle_tables.sv",
  "rtl/cal_fifo.sv",
  "rtl/cal_rx.sv",
  "rtl/capture_ctrl.sv",
  "rtl/channel_sum.sv",
  "rtl/clock_gate.sv",
  "rtl/correlator.sv",
  "rtl/dac_tx.sv",
  "rtl/echo_fifo.sv",
  "rtl/echo_rx.sv",
  "rtl/link_handshake.sv",
  "rtl/loop_filter.sv",
  "rtl/reg_file.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_bridge.sv",
  "rtl/ring_node.sv",
  "rtl/rtg.sv",
  "rtl/sincos_table.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_512x32.sv",
  "rtl/sync_2ff.sv",
  "rtl/target_replay.sv",
  "rtl/target_synth.sv",
  "rtl/trajectory.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "clk_echo",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "clk_cal",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "clk_ring",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_echo_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_cal_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rtg_tb",
  "files": [
   "tb/rtg_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_echo",
   "+test=reset_cal",
   "+test=reset_ring",
   "+test=pulses_in_flight",
   "+test=loopback",
   "+test=gate_zero",
   "+test=ppm_fast",
   "+test=ppm_slow",
   "+test=table_write",
   "+test=loop_toggle"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/rtg_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func_110.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle_pct",
  "claimed": 100
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}