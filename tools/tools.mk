# Tool calls for each step

SYNTH_TOOL ?= gatesyn
ROUTER_TOOL ?= laypnr

# Synthesis: the script takes its inputs from the exported variables
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout: one router session for each stage script
RUN_STAGE = $(ROUTER_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Tree builder options that stock OpenROAD lacks: bound the skew, which it would
# otherwise spend on timing
export CTS_ARGS ?= -max_skew 0.5
