# Sign-off settings of rtg shared by both grades, included by signoff/rtg.toml (100 MHz) and
# signoff/rtg_110.toml (110 MHz); each of those includes its own limits
patience = 4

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
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

# The SRAMs' Liberty asks 0.04 ns at these pins, which no cell of the kit meets
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is met by no driver in the kit; they are held to the SDC's 0.75 ns"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cal_fifo.core_ready", "u_cal_fifo.read_gray", "u_cal_fifo.u_link.alive_a", "u_cal_fifo.u_link.alive_b", "u_cal_fifo.u_link.sees_down_a", "u_cal_fifo.u_link.sees_down_b", "u_cal_fifo.write_gray", "u_cal_fifo.writer_idle", "u_echo_fifo.u_link.alive_a", "u_echo_fifo.u_link.alive_b", "u_echo_fifo.u_link.link_up_b", "u_echo_fifo.u_link.sees_down_a", "u_echo_fifo.u_link.sees_down_b", "u_echo_fifo.write_gray", "u_ring_bridge.ack_toggle", "u_ring_bridge.core_ready", "u_ring_bridge.request_toggle", "u_ring_bridge.ring_alive", "u_ring_link.alive_a", "u_ring_link.alive_b", "u_ring_link.sees_down_a", "u_ring_link.sees_down_b"]
reason = "Gray FIFO pointers, link-state flags and the ring handshake's toggles, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_echo_n"]
to = ["u_echo_reset.first_stage", "u_echo_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync on clk_echo"

[[crossing]]
scheme = "reset"
from = ["rst_cal_n"]
to = ["u_cal_reset.first_stage", "u_cal_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync on clk_cal"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync on clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_write_data", "u_ring_bridge.held_write", "u_ring_bridge.held_address"]
to = ["u_ring_bridge.access_write_data", "u_ring_bridge.access_write", "u_ring_bridge.access_address"]
reason = "the ring side holds the access fields until the core has taken them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_read_data"]
to = ["u_ring_bridge.read_data"]
reason = "the core holds the read data until the ring side has taken it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cal_fifo.storage"]
to = ["u_cal_fifo.drop_count", "u_cal_fifo.returned"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_echo_fifo.store"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer shows written"
