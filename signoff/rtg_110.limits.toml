# Haweswater-RTG target synthesis core, 110 MHz grade: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 180000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core", "clk_echo", "clk_cal"]
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["echo_*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["cal_*"]
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
input_pct = [5, 65]
output_pct = [5, 65]
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

# Outline frozen at RTL freeze: 2,127.08 x 2,974.08 um
[[goal]]
figure = "die_area_um2"
min = 6320000
max = 6332000

[[goal]]
figure = "bench_samples_per_cycle_pct"
min = 100
