# DAC sync slip ECO on release 3.1, at the 100 MHz grade
include = ["signoff/rtg.limits.toml", "signoff/rtg.common.toml"]
design = "build/rtg_slip/design.json"

# Layout folder, which a run can point at another layout with -D layout=FOLDER
[vars]
layout = "build/rtg_slip"

[files]
# Release 3.1's synthesis with the change alone, written by the ECO stage
synth = "build/rtg_slip/synth_edit/rtg.v"
def = "$layout/6_1_finish.def"
gds = "$layout/handoff/rtg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload (specification, section Clock gating for power)
[power]
workload = "test=workload"

# Released layout. The ECO changes the wires and vias up to met4 alone, so the base layers and
# the top via and metal, which carry the power grid, stay as they are. Its only new clock sink
# is the spare flip-flop that holds the slip.
[frozen]
start = "build/rtg_status/6_1_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["via4", "met5"]
except = ["spare_61_flop"]
reason = "metal-only ECO on the routed layout of release 3.1: spare cells are reconnected, and spare_61_flop's clock moves from its tie cell to a clk_core leaf (specification, section Engineering change: DAC sync slip)"

[[goal]]
figure = "power_mw"
max = 170.0

# ECO targets (specification, section Engineering change: DAC sync slip)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 237
