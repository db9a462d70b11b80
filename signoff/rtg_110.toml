# rtg at the 110 MHz grade, on the same layout as signoff/rtg.toml
include = ["signoff/rtg_110.limits.toml", "signoff/rtg.common.toml"]
design = "design.json"

# Layout folder, which a run can point at another layout with -D layout=FOLDER
[vars]
layout = "build/rtg"

[files]
synth = "build/rtg/synth/rtg.v"
def = "$layout/6_1_finish.def"
gds = "$layout/handoff/rtg.gds"

# The functional SDC of this grade is written from the 100 MHz one by scripts/grade_sdc.py
[[mode]]
name = "func"
sdc = ["constraints/func_110.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload at this grade's core period: the bench runs clk_core at
# the period that it is given (specification, section Closing the 110 MHz grade)
[power]
workload = "test=workload +period_ns=9.09"
