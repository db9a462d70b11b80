# Frame lead ECO on release 1.2
include = "signoff/rtg.common.toml"
design = "build/rtg_frame_lead/design.json"

# Layout folder, which a run can point at another layout with -D layout=FOLDER
[vars]
layout = "build/rtg_frame_lead"

[files]
synth = "build/rtg_frame_lead/synth/rtg.v"
def = "$layout/6_1_finish.def"
gds = "$layout/handoff/rtg.gds"

# Released layout
[frozen]
start = "build/rtg/6_1_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal-only ECO on the routed layout of release 1.2"

# ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
