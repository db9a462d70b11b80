# rtg at the 100 MHz grade, on the layout that make builds
include = ["signoff/rtg.limits.toml", "signoff/rtg.common.toml"]
design = "design.json"

# Layout folder, which a run can point at another layout with -D layout=FOLDER
[vars]
layout = "build/rtg"

[files]
synth = "build/rtg/synth/rtg.v"
def = "$layout/6_1_finish.def"
gds = "$layout/handoff/rtg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload at this grade's core period (specification, section Clock
# gating for power)
[power]
workload = "test=workload"

# Power on the sustained workload (specification, section Clock gating for power)
[[goal]]
figure = "power_mw"
max = 170.0
