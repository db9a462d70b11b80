include = "signoff/rtg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rtg/synth/rtg.v"
def = "build/rtg/6_1_finish.def"
gds = "build/rtg/6_2_rtg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rtg/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rtg/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Port drivers and loads, and the scan ports' budgets
[[timing.port]]
name = ["clk_*"]
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [4.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [4.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift the functional ports keep their functional budgets against clk_shift
[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
input_ns = [0.5, 6.5]
output_ns = [0.5, 6.5]

[[timing.port]]
name = ["echo_*"]
modes = ["shift"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["cal_*"]
modes = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[power]
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
