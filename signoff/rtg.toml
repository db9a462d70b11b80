# Release 1.2
include = "signoff/rtg.common.toml"
design = "design.json"

[files]
synth = "build/rtg/synth/rtg.v"
def = "build/rtg/6_1_finish.def"
gds = "build/rtg/handoff/rtg.gds"
