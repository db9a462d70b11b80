# DAC synchronized status ECO on release 3.0, at the 110 MHz grade
include = ["signoff/rtg_110.limits.toml", "signoff/rtg.common.toml"]
design = "build/rtg_status/design.json"

# Layout folder, which a run can point at another layout with -D layout=FOLDER
[vars]
layout = "build/rtg_status"

[files]
# The released synthesis with the change alone, written by the ECO stage
synth = "build/rtg_status/synth_edit/rtg.v"
def = "$layout/6_1_finish.def"
gds = "$layout/handoff/rtg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_110.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload at this grade's core period, as for release 3.0
[power]
workload = "test=workload +period_ns=9.09"

# Released layout. The status flip-flop is a new sink of a clk_core leaf, and the check
# counts each spare flip-flop as a change of the clock tree although its clock is tied.
[frozen]
start = "build/rtg/6_1_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.dac_synced*", "spare_*"]
reason = "ECO on the routed layout of release 3.0: new cells in the room of fill and decap cells, no start cell moved or resized (specification, section Engineering change: DAC synchronized status)"

# ECO targets (specification, section Engineering change: DAC synchronized status)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 1477

[[goal]]
figure = "cells_added"
max = 2912

[[goal]]
figure = "nets_rerouted"
max = 1900
