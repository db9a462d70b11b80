# rtg implementation

DESIGN := rtg
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
SYNTH_THREADS ?= 8
PDK_ROOT ?= /opt/pdk
PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
# The layout is built at the 110 MHz grade
SDC_FILE ?= constraints/func_110.sdc
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
# Open items, which the sign-off command reads from tb/pending itself
PENDING ?= tb/pending

include tools/tools.mk

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SYNTH_DIR := $(BUILD_DIR)/synth
MACRO_VIEWS := $(BUILD_DIR)/macros
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_COMMON := flow/common.tcl flow/settings.tcl
export DESIGN BUILD_DIR PDK_ROOT RTL_FILES SDC_FILE MACROS MACRO_VIEWS SYNTH_DIR SYNTH_THREADS NETLIST PENDING

.PHONY: synth floorplan place cts-trial flow check-floorplan clean FORCE

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_5_pdn.odb
place: $(BUILD_DIR)/reports/place_timing.txt
cts-trial: $(BUILD_DIR)/4_1_cts_trial.odb
flow: place cts-trial

check-floorplan: place
	python3 scripts/check_floorplan.py $(BUILD_DIR)

clean:
	rm -rf $(BUILD_DIR)

# Content stamps. A stamp holds the digests of a step's inputs and is rewritten only when
# they change, to avoid reruns on a change of date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# SRAM views for the flow
$(STAMPS)/views.md5: flow/macro_views.py FORCE
	$(call write_stamp,flow/macro_views.py,$(MACROS))

$(MACRO_VIEWS)/done: $(STAMPS)/views.md5
	python3 flow/macro_views.py $(MACRO_VIEWS)
	touch $@

# Synthesis
$(STAMPS)/synth.md5: tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_FILE) $(STAMPS)/views.md5 FORCE
	$(call write_stamp,tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_FILE) $(STAMPS)/views.md5,$(DESIGN))

$(NETLIST): $(STAMPS)/synth.md5 | $(MACRO_VIEWS)/done
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(RUN_SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(LOGS)/1_synth.log

# Layout stages
# Arguments are name, script, previous stage and previous output.
define layout_stage
$(STAMPS)/$(1).md5: $(FLOW_COMMON) flow/$(2).tcl $(STAMPS)/$(3).md5 $(SDC_FILE) FORCE
	$$(call write_stamp,$(FLOW_COMMON) flow/$(2).tcl $(STAMPS)/$(3).md5 $(SDC_FILE),threads $(THREADS) $(CTS_ARGS))

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1).md5 | $(4)
	@mkdir -p $(LOGS)
	$$(RUN_STAGE) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@tail -1 $(BUILD_DIR)/reports/stages.txt
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,synth,$(NETLIST)))
$(eval $(call layout_stage,2_2_macros,macros,2_1_floorplan,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_tapcell,tapcell,2_2_macros,$(BUILD_DIR)/2_2_macros.odb))
$(eval $(call layout_stage,2_4_pins,pins,2_3_tapcell,$(BUILD_DIR)/2_3_tapcell.odb))
$(eval $(call layout_stage,2_5_pdn,pdn,2_4_pins,$(BUILD_DIR)/2_4_pins.odb))
$(eval $(call layout_stage,3_1_scan_swap,scan_swap,2_5_pdn,$(BUILD_DIR)/2_5_pdn.odb))
$(eval $(call layout_stage,3_2_global_place,global_place,3_1_scan_swap,$(BUILD_DIR)/3_1_scan_swap.odb))
$(eval $(call layout_stage,3_3_scan_stitch,scan_stitch,3_2_global_place,$(BUILD_DIR)/3_2_global_place.odb))
$(eval $(call layout_stage,3_4_detail_place,detail_place,3_3_scan_stitch,$(BUILD_DIR)/3_3_scan_stitch.odb))
$(eval $(call layout_stage,4_1_cts_trial,cts_trial,3_4_detail_place,$(BUILD_DIR)/3_4_detail_place.odb))
$(eval $(call layout_stage,4_1_cts,cts,3_4_detail_place,$(BUILD_DIR)/3_4_detail_place.odb))
$(eval $(call layout_stage,4_2_cts_repair,cts_repair,4_1_cts,$(BUILD_DIR)/4_1_cts.odb))

# Clock trees and their report
.PHONY: cts clock-report
cts: $(BUILD_DIR)/4_2_cts_repair.odb

CLOCK_STAGE ?= 4_2_cts_repair
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CORE_INSERTION_LIMIT ?= 4.5
CORE_SKEW_LIMIT ?= 0.6
SHORT_INSERTION_LIMIT ?= 3.5
SHORT_SKEW_LIMIT ?= 0.5
export CLOCK_STAGE CORE_INSERTION_LIMIT CORE_SKEW_LIMIT SHORT_INSERTION_LIMIT SHORT_SKEW_LIMIT

# Read extracted parasitics for the finished layout only
clock-report: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	@status=0; for corner in $(CLOCK_CORNERS); do \
		CLOCK_SPEF=$(if $(filter 6_1_finish,$(CLOCK_STAGE)),$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef) \
		CLOCK_CORNER=$$corner $(RUN_STAGE) scripts/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
		grep '^clock_report:' $(LOGS)/clock_report_$$corner.log || { tail -5 $(LOGS)/clock_report_$$corner.log; status=1; }; \
	done; exit $$status

# Placed timing report
$(STAMPS)/report_place.md5: $(FLOW_COMMON) flow/report_place.tcl $(STAMPS)/3_4_detail_place.md5 FORCE
	$(call write_stamp,$(FLOW_COMMON) flow/report_place.tcl $(STAMPS)/3_4_detail_place.md5,threads $(THREADS))

$(BUILD_DIR)/reports/place_timing.txt: $(STAMPS)/report_place.md5 | $(BUILD_DIR)/3_4_detail_place.odb
	$(RUN_STAGE) flow/report_place.tcl > $(LOGS)/report_place.log 2>&1 || { tail -20 $(LOGS)/report_place.log; exit 1; }
	@head -2 $@

# The 110 MHz grade's functional SDC, written from the 100 MHz one
.PHONY: grade-sdc grade-sdc-check
grade-sdc:
	python3 scripts/grade_sdc.py constraints/func.sdc constraints/func_110.sdc

grade-sdc-check:
	python3 scripts/grade_sdc.py constraints/func.sdc constraints/func_110.sdc --check

# Setup ends of a stage by cause, under ENDS_SLACK (0 ns unless given)
ENDS_STAGE ?= 4_2_cts_repair
export ENDS_STAGE
.PHONY: failing-ends
failing-ends: $(BUILD_DIR)/$(ENDS_STAGE).odb
	$(RUN_STAGE) scripts/failing_ends.tcl > $(LOGS)/failing_ends_$(ENDS_STAGE).log 2>&1 \
		|| { tail -20 $(LOGS)/failing_ends_$(ENDS_STAGE).log; exit 1; }
	@grep '^failing_ends:' $(LOGS)/failing_ends_$(ENDS_STAGE).log

# DAC launch by register and port buffer cell, from Liberty alone (specification, section
# Closing the 110 MHz grade)
.PHONY: dac-launch-cells
dac-launch-cells:
	@mkdir -p $(LOGS)
	DAC_PORT_WIRE=$(DAC_PORT_WIRE) $(RUN_STAGE) scripts/dac_launch_cells.tcl > $(LOGS)/dac_launch_cells.log 2>&1 \
		|| { tail -20 $(LOGS)/dac_launch_cells.log; exit 1; }
	@grep '^dac_launch_cells:' $(LOGS)/dac_launch_cells.log

# Shortest path to one end on the routed layout, both clocks expanded (HOLD_TO, HOLD_MODE,
# HOLD_CORNER), from the finished database and the hand-off parasitics
.PHONY: hold-path
hold-path:
	@mkdir -p $(LOGS)
	HOLD_TO='$(HOLD_TO)' HOLD_MODE=$(HOLD_MODE) HOLD_CORNER=$(HOLD_CORNER) $(RUN_STAGE) scripts/hold_path.tcl \
		> $(LOGS)/hold_path.log 2>&1 || { grep '^hold_path:' $(LOGS)/hold_path.log || tail -20 $(LOGS)/hold_path.log; exit 1; }
	@sed -n '/^hold_path:/,$$p' $(LOGS)/hold_path.log

# Longest path from or to the given ports or pins on the routed layout, both clocks expanded
# (SETUP_FROM, SETUP_TO, SETUP_MODE, SETUP_CORNER), from the finished database and the
# hand-off parasitics
.PHONY: setup-path
setup-path:
	@mkdir -p $(LOGS)
	SETUP_FROM='$(SETUP_FROM)' SETUP_TO='$(SETUP_TO)' SETUP_MODE=$(SETUP_MODE) SETUP_CORNER=$(SETUP_CORNER) \
		$(RUN_STAGE) scripts/setup_path.tcl > $(LOGS)/setup_path.log 2>&1 \
		|| { grep '^setup_path:' $(LOGS)/setup_path.log || tail -20 $(LOGS)/setup_path.log; exit 1; }
	@sed -n '/^setup_path:/,$$p' $(LOGS)/setup_path.log

# Worst setup slack by group of ends, from a finished sign-off run's timing tables
SLACK_RUN ?= build/signoff/rtg
.PHONY: slack-groups
slack-groups:
	python3 scripts/slack_groups.py $(SLACK_RUN)

# Landing checks
.PHONY: ci
ci:
	bash scripts/ci.sh

# Hold repair, routing, fill and hand-off views
SHIFT_SDC_FILE ?= constraints/shift.sdc
ROUTE_THREADS ?= 8
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PYTHON_EXE ?= python3
IMAGE_TOOL ?= openroad
ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
export SHIFT_SDC_FILE ROUTE_THREADS HANDOFF_DIR

.PHONY: route eco finish gds views hold-table hold-share handoff

route: $(BUILD_DIR)/5_3_detail_route.odb
eco: $(BUILD_DIR)/5_4_eco.odb
gds: $(HANDOFF_DIR)/$(DESIGN).gds
views: $(HANDOFF_DIR)/manifest.txt $(BUILD_DIR)/reports/layout.png
finish: gds views
hold-table: $(HANDOFF_DIR)/hold_table.txt
hold-share: $(HANDOFF_DIR)/hold_buffer_share.txt
handoff: finish hold-table hold-share

# Stages after the tree
# Arguments are name, script, previous stage, previous output and stamp note.
define route_stage
$(STAMPS)/$(1).md5: $(ROUTE_COMMON) flow/$(2).tcl $(STAMPS)/$(3).md5 FORCE
	$$(call write_stamp,$(ROUTE_COMMON) flow/$(2).tcl $(STAMPS)/$(3).md5,threads $(THREADS) $(5))

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1).md5 | $(4)
	@mkdir -p $(LOGS)
	$$(RUN_STAGE) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -h '^hold: total\|^global_route: .*overflow\|^detail_route:\|^eco: round .* router\|^eco: .*miss.* left\|^finish:' $(LOGS)/$(1).log || true
	@tail -1 $(BUILD_DIR)/reports/stages.txt
endef

$(eval $(call route_stage,5_1_hold,hold,4_2_cts_repair,$(BUILD_DIR)/4_2_cts_repair.odb))
$(eval $(call route_stage,5_2_global_route,global_route,5_1_hold,$(BUILD_DIR)/5_1_hold.odb))
$(eval $(call route_stage,5_3_detail_route,detail_route,5_2_global_route,$(BUILD_DIR)/5_2_global_route.odb,route threads $(ROUTE_THREADS)))
$(eval $(call route_stage,5_4_eco,eco,5_3_detail_route,$(BUILD_DIR)/5_3_detail_route.odb,route threads $(ROUTE_THREADS)))
$(eval $(call route_stage,6_1_finish,finish,5_4_eco,$(BUILD_DIR)/5_4_eco.odb))

# Slack gate on the routed ECO stage: every end under zero slack at ss and ff, each corner
# in a session of its own, held to the rows of tb/pending. The rows under rtg_110:slack
# list the DAC outputs with sign-off's figure. The flow's extraction times the same 97 ends
# 0.022 ns deeper (-0.209 against -0.187 ns on the layout of release 3.0), which the gap
# allows for.
MISSES_CORNERS := ss_100C_1v60 ff_n40C_1v95
MISSES_FILE := $(BUILD_DIR)/reports/routed_misses.txt
.PHONY: slack-gate
slack-gate: $(BUILD_DIR)/5_4_eco.odb
	@rm -f $(MISSES_FILE)
	@for corner in $(MISSES_CORNERS); do \
		log=$(LOGS)/routed_misses_$$corner.log; \
		MISSES_STAGE=5_4_eco MISSES_CORNER=$$corner MISSES_FILE=$(MISSES_FILE) $(RUN_STAGE) scripts/routed_misses.tcl \
			> $$log 2>&1 || { grep '^routed_misses:' $$log; tail -5 $$log; exit 1; }; \
		grep '^routed_misses:' $$log; \
	done
	python3 scripts/slack_gate.py $(BUILD_DIR)/reports/stages.txt $(MISSES_FILE) --pending $(PENDING) \
		--listed-ends dac_data dac_frame \
		--extraction-gap 0.022

# GDS merge
$(STAMPS)/6_2_gds.md5: flow/gds.py flow/views.tcl $(STAMPS)/6_1_finish.md5 FORCE
	$(call write_stamp,flow/gds.py flow/views.tcl $(STAMPS)/6_1_finish.md5,$(MACROS) $(VIEW_CORNERS))

$(HANDOFF_DIR)/$(DESIGN).gds: $(STAMPS)/6_2_gds.md5 | $(BUILD_DIR)/6_1_finish.odb
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/6_1_finish.def $@ --design $(DESIGN) --macro-views $(MACRO_VIEWS) \
		--macros $(MACROS) > $(LOGS)/6_2_gds.log 2>&1 || { tail -20 $(LOGS)/6_2_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_2_gds.log

# Hand-off views
# The manifest is written last, so that it marks the rule done.
HANDOFF_MODES := func shift
VIEW_CHECK_PORTS := dac_* echo_* cal_* ring_*
VIEW_SCRIPTS := flow/views.tcl scripts/write_handoff_sdc.tcl scripts/compare_views.tcl scripts/manifest.py
FINISH_SCRIPT ?= flow/finish.tcl
MANIFEST = $(PYTHON_EXE) scripts/manifest.py $(HANDOFF_DIR) --design $(DESIGN) --stage 6_1_finish --build-dir $(BUILD_DIR) \
	--finish-script $(FINISH_SCRIPT)
export VIEW_CHECK_PORTS

$(STAMPS)/6_2_views.md5: $(VIEW_SCRIPTS) flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(STAMPS)/6_1_finish.md5 FORCE
	$(call write_stamp,$(VIEW_SCRIPTS) flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(STAMPS)/6_1_finish.md5,$(VIEW_CORNERS) $(HANDOFF_MODES) $(VIEW_CHECK_PORTS))

# Constraints and Liberty view at each corner, then the manifest. Hold reports of an
# earlier layout are removed, so that their rules run again.
$(HANDOFF_DIR)/manifest.txt: $(STAMPS)/6_2_views.md5 $(HANDOFF_DIR)/$(DESIGN).gds | $(BUILD_DIR)/6_1_finish.odb
	@rm -f $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
		$(HANDOFF_DIR)/$(DESIGN)_func_[0-9]*.sdc $(HANDOFF_DIR)/hold_table.txt $(HANDOFF_DIR)/hold_buffer_share.txt
	@for corner in $(VIEW_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			log=$(LOGS)/6_2_sdc_$${mode}_$$corner.log; \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(RUN_STAGE) scripts/write_handoff_sdc.tcl > $$log 2>&1 \
				|| { grep '^handoff_sdc:' $$log; tail -5 $$log; exit 1; }; \
			grep '^handoff_sdc: .*\(mean arrival\|port checks\|no port\)' $$log; \
		done; \
		log=$(LOGS)/6_2_views_$$corner.log; \
		VIEW_CORNER=$$corner $(RUN_STAGE) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^views:' $$log; \
		log=$(LOGS)/6_2_compare_$$corner.log; \
		VIEW_CORNER=$$corner $(RUN_STAGE) scripts/compare_views.tcl > $$log 2>&1 \
			|| { grep '^compare_views:' $$log; tail -5 $$log; exit 1; }; \
		grep '^compare_views: \(Port slack\|dac \|echo \|cal \|ring \|Beyond\)' $$log; \
	done
	@$(MANIFEST) > $(LOGS)/6_2_manifest.log 2>&1 || { tail -5 $(LOGS)/6_2_manifest.log; exit 1; }
	@tail -1 $(LOGS)/6_2_manifest.log

# Functional constraints of another grade at each corner, named with the grade
GRADE_SDC ?=
GRADE ?=
.PHONY: grade-handoff-sdc
grade-handoff-sdc: $(STAMPS)/grade_sdc_$(GRADE).done

$(STAMPS)/grade_sdc_%.done: $(HANDOFF_DIR)/manifest.txt $(GRADE_SDC) scripts/write_handoff_sdc.tcl
	@test -n "$(GRADE_SDC)" -a -n "$(GRADE)" || { echo "grade-handoff-sdc: FAIL: give GRADE_SDC and GRADE"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
		log=$(LOGS)/6_2_sdc_func_$(GRADE)_$$corner.log; \
		SDC_FILE=$(GRADE_SDC) HANDOFF_GRADE=$(GRADE) HANDOFF_MODE=func HANDOFF_CORNER=$$corner \
			$(RUN_STAGE) scripts/write_handoff_sdc.tcl > $$log 2>&1 || { grep '^handoff_sdc:' $$log; tail -5 $$log; exit 1; }; \
		grep '^handoff_sdc: .*\(mean arrival\|port checks\|no port\)' $$log; \
	done
	@$(MANIFEST) > $(LOGS)/grade_sdc_manifest.log 2>&1 || { tail -5 $(LOGS)/grade_sdc_manifest.log; exit 1; }
	@touch $@

# Layout picture. It follows the GDS's content stamp, which an ECO folder rewrites, where the
# finished stage's stamp is taken as old.
$(BUILD_DIR)/reports/layout.png: scripts/layout_image.tcl $(STAMPS)/6_2_gds.md5 | $(BUILD_DIR)/6_1_finish.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/6_1_finish.def IMAGE_PNG=$@ IMAGE_WIDTH=600 \
		$(IMAGE_TOOL) -no_init -no_splash -exit scripts/layout_image.tcl > $(LOGS)/layout_image.log 2>&1 \
		|| { tail -20 $(LOGS)/layout_image.log; exit 1; }
	@tail -1 $(LOGS)/layout_image.log

# Hold table and hold buffer share
# Each refreshes the manifest, so both must follow the views.
CLOCK_PORTS := clk_core clk_echo clk_cal clk_ring

$(STAMPS)/hold_table.md5: scripts/hold_table.tcl flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(STAMPS)/6_1_finish.md5 FORCE
	$(call write_stamp,scripts/hold_table.tcl flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(STAMPS)/6_1_finish.md5,$(VIEW_CORNERS))

$(HANDOFF_DIR)/hold_table.txt: $(STAMPS)/hold_table.md5 | $(BUILD_DIR)/6_1_finish.odb $(HANDOFF_DIR)/manifest.txt
	@rm -f $@ $(BUILD_DIR)/reports/hold_table.txt
	@status=0; for corner in $(VIEW_CORNERS); do \
		HOLD_TABLE_FILE=$(BUILD_DIR)/reports/hold_table.txt HOLD_CORNER=$$corner $(RUN_STAGE) scripts/hold_table.tcl \
			> $(LOGS)/hold_table_$$corner.log 2>&1 || status=1; \
		grep '^hold_table:' $(LOGS)/hold_table_$$corner.log || { tail -5 $(LOGS)/hold_table_$$corner.log; status=1; }; \
	done; exit $$status
	@cp $(BUILD_DIR)/reports/hold_table.txt $@
	@$(MANIFEST) > $(LOGS)/hold_table_manifest.log 2>&1 || { tail -5 $(LOGS)/hold_table_manifest.log; exit 1; }

# Removal from the reset pins without their hold exception
REMOVAL_SYNCHRONIZERS ?= u_*_reset.first_stage* u_*_reset.second_stage*
export REMOVAL_SYNCHRONIZERS

.PHONY: reset-removal
reset-removal: | $(BUILD_DIR)/6_1_finish.odb $(HANDOFF_DIR)/manifest.txt
	@rm -f $(BUILD_DIR)/reports/reset_removal.txt
	@status=0; for corner in $(VIEW_CORNERS); do \
		REMOVAL_FILE=$(BUILD_DIR)/reports/reset_removal.txt REMOVAL_CORNER=$$corner $(RUN_STAGE) scripts/reset_removal.tcl \
			> $(LOGS)/reset_removal_$$corner.log 2>&1 || status=1; \
		grep '^reset_removal:' $(LOGS)/reset_removal_$$corner.log || { tail -5 $(LOGS)/reset_removal_$$corner.log; status=1; }; \
	done; exit $$status

$(STAMPS)/hold_share.md5: scripts/hold_buffer_share.py $(STAMPS)/6_1_finish.md5 FORCE
	$(call write_stamp,scripts/hold_buffer_share.py $(STAMPS)/6_1_finish.md5,$(CLOCK_PORTS))

$(HANDOFF_DIR)/hold_buffer_share.txt: $(STAMPS)/hold_share.md5 | $(BUILD_DIR)/6_1_finish.odb $(HANDOFF_DIR)/manifest.txt
	@rm -f $@
	$(PYTHON_EXE) scripts/hold_buffer_share.py $(HANDOFF_DIR)/$(DESIGN).v --clocks $(CLOCK_PORTS) \
		--report $(BUILD_DIR)/reports/hold_buffer_share.txt
	@cp $(BUILD_DIR)/reports/hold_buffer_share.txt $@
	@$(MANIFEST) > $(LOGS)/hold_share_manifest.log 2>&1 || { tail -5 $(LOGS)/hold_share_manifest.log; exit 1; }

# Netlist checks and four-state runs
CHECK_DIR := $(BUILD_DIR)/checks
NETLIST_STAGES := 6_1_finish 5_4_eco 5_3_detail_route 5_2_global_route 5_1_hold 4_2_cts_repair 4_1_cts \
	3_4_detail_place 3_3_scan_stitch
LAYOUT_NETLIST := $(CHECK_DIR)/$(DESIGN).v
EQUIV_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
EQUIV_BASE_STAGE := 3_4_detail_place
EQUIV_CLOCKS := clk_core clk_echo clk_cal clk_ring
EQUIV_HOLD := scan_en=0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_WALL_SECONDS ?= 1800
FOUR_STATE_RUNS ?= workload reset_ring
EQUIV_RENAME ?=
export NETLIST_STAGES EQUIV_CLOCKS EQUIV_HOLD EQUIV_REMOVED_PORTS EQUIV_WALL_SECONDS EQUIV_RENAME

.PHONY: layout-netlist equiv scan-sim four-state gating-test gating-self-check

layout-netlist:
	@RUN_STAGE="$(RUN_STAGE)" bash scripts/layout_netlist.sh $(LAYOUT_NETLIST) $(NETLIST_STAGES)

# Leave the scan outputs out of both sides, because the RTL ties them to 0. A netlist with
# clock trees is proved against the placed one, which is proved against the RTL.
equiv: layout-netlist
	@RUN_STAGE="$(RUN_STAGE)" bash scripts/equiv_inputs.sh $(CHECK_DIR)/equiv_inputs $(EQUIV_NETLIST) \
		"$$(cat $(CHECK_DIR)/$(DESIGN).stage)" $(EQUIV_BASE_STAGE)
	@$(RUN_EQUIV) $(CHECK_DIR)/equiv $$(cat $(CHECK_DIR)/equiv_inputs/chain)

scan-sim: layout-netlist
	@SIM="$(RUN_SIM_NETLIST)" bash tests/scan/run_scan_sim.sh $(CHECK_DIR)/scan $(SCAN_NETLIST) \
		$(BUILD_DIR)/reports/scan_chains.txt

four-state:
	@SIM="$(RUN_SIM)" bash tests/four_state/run_four_state.sh $(CHECK_DIR)/four_state $(FOUR_STATE_RUNS)

# Clock gates against the accesses that open them, and the check's own test on a faulty copy
gating-test:
	@SIM="$(RUN_SIM)" bash tests/gating/run_gating.sh $(CHECK_DIR)/gating

gating-self-check:
	@SIM="$(RUN_SIM)" bash tests/gating/run_gating.sh $(CHECK_DIR)/gating --self-check

# Due-time queues filled past slot 4, and the run's own test on a faulty copy
.PHONY: queue-test queue-self-check
queue-test:
	@SIM="$(RUN_SIM)" bash tests/queue/run_queue.sh $(CHECK_DIR)/queue

queue-self-check:
	@SIM="$(RUN_SIM)" bash tests/queue/run_queue.sh $(CHECK_DIR)/queue --self-check

# Unit benches of the target synthesizer and the ring bridge, and their test on faulty copies
.PHONY: unit-test unit-self-check
unit-test:
	@SIM="$(RUN_SIM)" bash tests/units/run_units.sh $(CHECK_DIR)/units

unit-self-check:
	@SIM="$(RUN_SIM)" bash tests/units/run_units.sh $(CHECK_DIR)/units --self-check

# Compare the hand-off LEF's pins, outline and obstructions with another build's, such as
# a release rebuilt from its own commit
LEF_REFERENCE ?=
.PHONY: lef-compare
lef-compare: $(HANDOFF_DIR)/manifest.txt
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare: FAIL: name the reference LEF in LEF_REFERENCE"; exit 1; }
	python3 scripts/compare_lef.py $(LEF_REFERENCE) $(HANDOFF_DIR)/$(DESIGN).lef

# Whole sign-off of release 3.0 and of its two ECOs
# A release run passes SIGNOFF_OPTIONS=--release, which fails on any open item.
SIGNOFF_OPTIONS ?=

.PHONY: signoff signoff-base
signoff: finish
	@status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
		$(MAKE) --no-print-directory signoff-status || status=1; \
		$(MAKE) --no-print-directory signoff-slip || status=1; exit $$status

signoff-base: finish
	bash scripts/signoff_all.sh $(SIGNOFF_OPTIONS)

# Engineering change: DAC synchronized status
# The ECO edits the finished layout of release 3.0 in a folder of its own. That folder
# holds the result under the finished stage's name, so that the hand-off rules and checks
# above run on it with BUILD_DIR pointing there, and with -o keeping them from the flow.
ECO := status
ECO_DIR := build/$(DESIGN)_$(ECO)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := design.json doc model rtl tb tests tools
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" FINISH_SCRIPT=flow/eco_status.tcl \
	-o $(ECO_DIR)/stamps/6_1_finish.md5 -o $(ECO_DIR)/6_1_finish.odb
ECO_CHECKS := eco-check-floorplan eco-clock-report eco-hold-table eco-hold-share eco-reset-removal eco-equiv \
	eco-scan-sim eco-four-state eco-gating-test eco-lef-compare spare-reach
ECO_CONFIGS := signoff/rtg_status.toml signoff/rtg_110_status.toml

SLIP_DIR := build/$(DESIGN)_slip

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(SLIP_DIR)),)

.PHONY: eco-source eco-synth eco-layout eco-status eco-plan signoff-status spare-reach spare-reach-test $(ECO_CHECKS)

eco-source: $(ECO_DIR)/design.json
eco-synth: eco-source
	@$(ECO_MAKE) synth
eco-layout: eco-synth $(ECO_DIR)/6_1_finish.odb
eco-status: eco-layout
	@$(ECO_MAKE) handoff
	@$(ECO_MAKE) grade-handoff-sdc GRADE_SDC=constraints/func.sdc GRADE=100

# Patched copy of the sources, with its design description
$(ECO_DIR)/stamps/source.md5: $(ECO_PATCHES) scripts/prefix_design.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*') FORCE
	$(call write_stamp,$(ECO_PATCHES) scripts/prefix_design.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),$(ECO_COPIED))

$(ECO_DIR)/design.json: $(ECO_DIR)/stamps/source.md5
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/prefix_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@.new
	mv $@.new $@

# Counts of the change and the spare clusters on the finished layout, without routing
eco-plan: | $(BUILD_DIR)/6_1_finish.odb
	@mkdir -p $(ECO_DIR)/plan/reports
	BUILD_DIR=$(ECO_DIR)/plan HANDOFF_DIR=$(ECO_DIR)/plan/handoff ECO_START_DIR=$(BUILD_DIR) ECO_STAGE=6_1_finish \
		ECO_PLAN_ONLY=1 $(RUN_STAGE) flow/eco_status.tcl > $(ECO_DIR)/plan/eco_plan.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/plan/eco_plan.log; exit 1; }
	@grep '^eco_status: \(found\|scan\|change\|spare: [0-9]* clusters\|fill\|plan\)' $(ECO_DIR)/plan/eco_plan.log

# The ECO on the finished layout, the same edit on the placed one for the equivalence proof
# and the floorplan check, and the change alone on the synthesized netlist for the sign-off
# command's equivalence check
$(ECO_DIR)/stamps/6_1_finish.md5: $(ROUTE_COMMON) flow/eco_status.tcl $(STAMPS)/6_1_finish.md5 \
		$(STAMPS)/3_4_detail_place.md5 $(STAMPS)/synth.md5 FORCE
	$(call write_stamp,$(ROUTE_COMMON) flow/eco_status.tcl $(STAMPS)/6_1_finish.md5 $(STAMPS)/3_4_detail_place.md5 $(STAMPS)/synth.md5,threads $(THREADS) route threads $(ROUTE_THREADS))

$(ECO_DIR)/6_1_finish.odb: $(ECO_DIR)/stamps/6_1_finish.md5 | $(BUILD_DIR)/6_1_finish.odb $(BUILD_DIR)/3_4_detail_place.odb
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	cp $(BUILD_DIR)/reports/floorplan.txt $(ECO_DIR)/reports/
	@for stage in synth 3_4_detail_place 6_1_finish; do \
		log=$(ECO_DIR)/logs/eco_$$stage.log; \
		BUILD_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff ECO_START_DIR=$(BUILD_DIR) ECO_STAGE=$$stage \
			$(RUN_STAGE) flow/eco_status.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^eco_status: \(found\|scan\|change\|spare: [0-9]* clusters\|fill\|route\|path\|after\|3_4\|synth\)' $$log; \
	done

# Checks of the ECO layout
eco-check-floorplan: eco-status
	python3 scripts/check_floorplan.py $(ECO_DIR)
eco-clock-report: eco-status
	@$(ECO_MAKE) clock-report CLOCK_STAGE=6_1_finish
eco-hold-table eco-hold-share eco-reset-removal: eco-status
	@$(ECO_MAKE) $(patsubst eco-%,%,$@)
eco-equiv eco-scan-sim: eco-layout
	@$(ECO_MAKE) $(patsubst eco-%,%,$@)
eco-lef-compare: eco-status
	@$(ECO_MAKE) lef-compare LEF_REFERENCE=$(HANDOFF_DIR)/$(DESIGN).lef
eco-four-state: eco-source
	@cd $(ECO_SOURCE) && SIM="$(RUN_SIM)" RTL_FILES="$(RTL_FILES)" \
		bash tests/four_state/run_four_state.sh $(abspath $(ECO_DIR))/checks/four_state $(FOUR_STATE_RUNS)
eco-gating-test: eco-source
	@cd $(ECO_SOURCE) && SIM="$(RUN_SIM)" RTL_FILES="$(RTL_FILES)" \
		bash tests/gating/run_gating.sh $(abspath $(ECO_DIR))/checks/gating

# Every register within reach of a spare cluster, and the check's own test on bad inputs. For a
# register beyond the reach, the check also reports the nearest room for the widest spare cell in
# release 3.0's finished layout, with the flow's macro halo counted as taken. A miss no larger
# than the row of tb/pending gives, in flip-flops and reach, is reported open; any other fails.
SPARE_REACH_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(addprefix $(MACRO_VIEWS)/,$(addsuffix .lef,$(MACROS)))
MACRO_HALO := $(shell sed -n 's/^set macro_halo //p' flow/settings.tcl)
spare-reach: eco-layout
	python3 scripts/spare_reach.py $(ECO_DIR)/6_1_finish.def $(addprefix --lef ,$(SPARE_REACH_LEFS)) \
		--start $(BUILD_DIR)/6_1_finish.def --halo $(MACRO_HALO) --report $(ECO_DIR)/reports/spare_reach.txt \
		--pending $(PENDING) --row spare-reach
spare-reach-test:
	python3 -m pytest -q tests/test_spare_reach.py

# Whole sign-off of the ECO
signoff-status: eco-status
	SIGNOFF_CONFIGS="$(ECO_CONFIGS)" SIGNOFF_CHECKS="$(ECO_CHECKS)" bash scripts/signoff_all.sh $(SIGNOFF_OPTIONS)

# Engineering change: DAC sync slip
# A metal-only ECO on the status ECO's finished layout: it reconnects spare cells and moves,
# adds or removes no cell. Its folder is kept like the status ECO's, and its sources take
# both patch sets in turn.
SLIP_SOURCE := $(SLIP_DIR)/source
SLIP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/slip/*.patch))
SLIP_RTL := $(addprefix $(SLIP_SOURCE)/,$(RTL_FILES))
SLIP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SLIP_DIR) RTL_FILES="$(SLIP_RTL)" FINISH_SCRIPT=flow/eco_slip.tcl \
	-o $(SLIP_DIR)/stamps/6_1_finish.md5 -o $(SLIP_DIR)/6_1_finish.odb
SLIP_CHECKS := slip-check-floorplan slip-clock-report slip-hold-table slip-hold-share slip-reset-removal slip-equiv \
	slip-scan-sim slip-four-state slip-gating-test slip-lef-compare slip-gds-layers slip-spare-reach
SLIP_CONFIGS := signoff/rtg_slip.toml signoff/rtg_110_slip.toml

# Contact, metal and via layers of sky130A (drawing, pin and label) above the local interconnect,
# which a metal-only ECO may change. The li1 landing of a new contact lies within the cell's pin.
METAL_LAYERS := 67/44 68/20 68/16 68/5 68/44 69/20 69/16 69/5 69/44 70/20 70/16 70/5 70/44 71/20 71/16 71/5 71/44 \
	72/20 72/16 72/5

.PHONY: slip-source slip-synth slip-layout slip-eco signoff-slip $(SLIP_CHECKS) gds-layers-test

slip-source: $(SLIP_DIR)/design.json
slip-synth: slip-source
	@$(SLIP_MAKE) synth
slip-layout: slip-synth $(SLIP_DIR)/6_1_finish.odb
slip-eco: slip-layout
	@$(SLIP_MAKE) handoff
	@$(SLIP_MAKE) grade-handoff-sdc GRADE_SDC=constraints/func.sdc GRADE=100

$(SLIP_DIR)/stamps/source.md5: $(SLIP_PATCHES) scripts/prefix_design.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*') FORCE
	$(call write_stamp,$(SLIP_PATCHES) scripts/prefix_design.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),$(ECO_COPIED))

$(SLIP_DIR)/design.json: $(SLIP_DIR)/stamps/source.md5
	rm -rf $(SLIP_SOURCE)
	mkdir -p $(SLIP_SOURCE)
	cp -r $(ECO_COPIED) $(SLIP_SOURCE)/
	@for patch in $(SLIP_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(SLIP_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/prefix_design.py $(SLIP_SOURCE)/design.json $(SLIP_SOURCE) > $@.new
	mv $@.new $@

# The spare cells chosen on the status ECO's finished layout, the edit on its placed database
# for the equivalence proof and the floorplan check and on its synthesized netlist for the
# sign-off command's equivalence check, then the ECO on the finished layout, written last
$(SLIP_DIR)/stamps/6_1_finish.md5: $(ROUTE_COMMON) flow/eco_slip.tcl $(ECO_DIR)/stamps/6_1_finish.md5 FORCE
	$(call write_stamp,$(ROUTE_COMMON) flow/eco_slip.tcl $(ECO_DIR)/stamps/6_1_finish.md5,threads $(THREADS) route threads $(ROUTE_THREADS))

$(SLIP_DIR)/6_1_finish.odb: $(SLIP_DIR)/stamps/6_1_finish.md5 | $(ECO_DIR)/6_1_finish.odb
	@mkdir -p $(SLIP_DIR)/logs $(SLIP_DIR)/reports
	cp $(ECO_DIR)/reports/floorplan.txt $(SLIP_DIR)/reports/
	@for step in choice 3_4_detail_place synth 6_1_finish; do \
		log=$(SLIP_DIR)/logs/eco_$$step.log; \
		stage=$$step; plan=; \
		if [ $$step = choice ]; then stage=6_1_finish; plan=1; fi; \
		BUILD_DIR=$(SLIP_DIR) HANDOFF_DIR=$(SLIP_DIR)/handoff ECO_START_DIR=$(ECO_DIR) ECO_STAGE=$$stage ECO_PLAN_ONLY=$$plan \
			$(RUN_STAGE) flow/eco_slip.tcl > $$log 2>&1 || { grep '^eco_slip:' $$log | tail -20; tail -5 $$log; exit 1; }; \
		grep '^eco_slip: \(found\|spare\|scan\|change\|route\|path\|after\|plan\|3_4\|synth\)' $$log; \
	done

# Checks of the slip ECO's layout. The floorplan check takes only the flip-flops that its row in
# tb/pending names as left out of scan.
slip-check-floorplan: slip-eco
	python3 scripts/check_floorplan.py $(SLIP_DIR) --pending $(PENDING) --row slip-check-floorplan
slip-clock-report: slip-eco
	@$(SLIP_MAKE) clock-report CLOCK_STAGE=6_1_finish
slip-hold-table slip-hold-share slip-reset-removal: slip-eco
	@$(SLIP_MAKE) $(patsubst slip-%,%,$@)
slip-scan-sim: slip-layout
	@$(SLIP_MAKE) scan-sim

# Prove the layout with the spare flip-flop under its RTL register's name
slip-equiv: slip-layout
	@$(SLIP_MAKE) equiv EQUIV_RENAME="$$(awk '$$1 == "slip_flop" {print $$2}' $(SLIP_DIR)/reports/slip_cells.txt)=u_reg_file.dac_slip"
slip-lef-compare: slip-eco
	@$(SLIP_MAKE) lef-compare LEF_REFERENCE=$(ECO_DIR)/handoff/$(DESIGN).lef
slip-four-state: slip-source
	@cd $(SLIP_SOURCE) && SIM="$(RUN_SIM)" RTL_FILES="$(RTL_FILES)" \
		bash tests/four_state/run_four_state.sh $(abspath $(SLIP_DIR))/checks/four_state $(FOUR_STATE_RUNS)
slip-gating-test: slip-source
	@cd $(SLIP_SOURCE) && SIM="$(RUN_SIM)" RTL_FILES="$(RTL_FILES)" \
		bash tests/gating/run_gating.sh $(abspath $(SLIP_DIR))/checks/gating

# Layers of the slip ECO's GDS that differ from the status ECO's, which must all be metal or via
slip-gds-layers: slip-eco
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_DIR)/handoff/$(DESIGN).gds $(SLIP_DIR)/handoff/$(DESIGN).gds --top $(DESIGN) \
		--allow $(METAL_LAYERS) --report $(SLIP_DIR)/reports/gds_layers.txt
gds-layers-test:
	python3 -m pytest -q tests/test_gds_layers.py

# Spare reach after the ECO, where used spare cells no longer count
slip-spare-reach: slip-layout
	python3 scripts/spare_reach.py $(SLIP_DIR)/6_1_finish.def $(addprefix --lef ,$(SPARE_REACH_LEFS)) \
		--start $(BUILD_DIR)/6_1_finish.def --halo $(MACRO_HALO) --report $(SLIP_DIR)/reports/spare_reach.txt \
		--pending $(PENDING) --row slip-spare-reach

# Whole sign-off of the slip ECO
signoff-slip: slip-eco
	SIGNOFF_CONFIGS="$(SLIP_CONFIGS)" SIGNOFF_CHECKS="$(SLIP_CHECKS)" bash scripts/signoff_all.sh $(SIGNOFF_OPTIONS)

endif
