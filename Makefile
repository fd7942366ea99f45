# Build of tfm_engine: synthesis, floorplan, placement and the placed timing report.
# Each stage keeps its database in the results folder and reruns only when its inputs or settings
# change. CONFIG=block, the default, is the block, every stage in build/flow. CONFIG=compact is the
# compact derivative, the block's RTL in an outline of its own, every stage in build/compact.
# CONFIG=fast is the speed grade, the block at 800 ps in the block's outline, every stage in
# build/fast. Earlier releases are built from their own commits (make released).

include tools/tools.mk

TOP := tfm_engine
THREADS ?= 8
export TOP THREADS

CONFIG ?= block
export REVISION := 2
ifeq ($(CONFIG),compact)
# Set here rather than by default, so that a call from the block's own make, which exports its
# results folder, cannot send the derivative's stages there
RESULTS_DIR := build/compact
CHECKS_DIR := $(shell realpath -m $(RESULTS_DIR))/checks
SIGNOFF_CONFIG := signoff/tfm_engine_compact.toml
CLOCK_PERIOD_PS := 889
CLOCK_PERIOD_NS := 0.889
# Outline and pins as in release 1.3
export PINS_REFERENCE := flow/pins_release_1v3.txt
else ifeq ($(CONFIG),fast)
# FAST_RESULTS keeps a trial's stages apart from build/fast
FAST_RESULTS ?= build/fast
RESULTS_DIR := $(FAST_RESULTS)
CHECKS_DIR := $(shell realpath -m $(RESULTS_DIR))/checks
SIGNOFF_CONFIG := signoff/tfm_engine_fast.toml
CLOCK_PERIOD_PS := 800
CLOCK_PERIOD_NS := 0.800
# Placement and its report list every endpoint within 100 ps of failing, for the timing plan's
# classes (scripts/slack_classes.py)
export ENDPOINT_SLACK := 100
# Its outline and pins must equal release 1.2's: the floorplan places the pins from the list that
# scripts/def_pins.py took from that release's final DEF, and make views compares
export PINS_REFERENCE := flow/pins_release_1v2.txt
else ifeq ($(CONFIG),block)
RESULTS_DIR ?= build/flow
SIGNOFF_CONFIG := signoff/tfm_engine.toml
# Outline and pins as in release 1.2
export PINS_REFERENCE := flow/pins_release_1v2.txt
CLOCK_PERIOD_PS := 889
CLOCK_PERIOD_NS := 0.889
else
$(error CONFIG is block, compact or fast)
endif
# The core clock's period, which constraints/func.sdc reads, and the bench's in ns
export CLOCK_PERIOD_PS
SYNTH_DIR := $(RESULTS_DIR)/synth
REPORT_DIR := $(RESULTS_DIR)/reports
export RESULTS_DIR SYNTH_DIR REPORT_DIR

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := R L SL
slow_libs = $(foreach g,AO_$(1)VT_SS_nldm_211120.lib.gz INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
  OA_$(1)VT_SS_nldm_211120.lib.gz SEQ_$(1)VT_SS_nldm_220123.lib SIMPLE_$(1)VT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(g))
MACROS := fakeram7_2048x39 fakeram7_64x256 fakeram7_256x256
export PLATFORM_DIR
export SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(call slow_libs,$(vt)))
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# DFFHQx4 has no scan twin, so it is barred with the kit's own list.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Design
RTL_FILES ?= $(shell python3 scripts/rtl_files.py)
export RTL_FILES
export LANES ?= 2
export SDC_FILE := constraints/func.sdc
export NETLIST := $(SYNTH_DIR)/$(TOP).v

# Synthesis settings
export SYNTH_THREADS := $(THREADS)
SYNTH_VARS := LANES REVISION DONT_USE_CELLS CLOCK_PERIOD_PS

# Floorplan settings
export ASPECT_RATIO := 1.1
ifeq ($(CONFIG),compact)
# Outline of the compact derivative: a die of at most 64,500 um2 at 1.1:1, with both rows of
# macros packed from the west edge and narrower A-scan lane channels (doc/plan.rst)
export CORE_UTILIZATION := 0.665
export CORE_WIDTH := 237.6
export CORE_HEIGHT := 261.36
export WEST_BAND := 6.48
export ASCAN_CHANNEL := 15.12
export MACRO_ROWS := packed
export PLACED_UTILIZATION_MAX := 0.75
UNIT_PICTURE_FLAGS := --east-of ascan
# The sign-off read one address net of delay bank 0, 96 um long, at 320.9 ps against 320 ps
# (runs/compact.rst), so the last slew repair keeps 5% in hand.
export ECO_SLEW_MARGIN := 5
else
export CORE_UTILIZATION := 0.53
# Outline of the two-lane synthesis: 15,923 um2 of cells and 25,358 um2 of macros at 53%.
# Empty values derive the outline from the current netlist.
export CORE_WIDTH ?= 266.112
export CORE_HEIGHT ?= 293.76
export WEST_BAND := 19.44
export ASCAN_CHANNEL := 21.6
export MACRO_ROWS := columns
export PLACED_UTILIZATION_MAX := 0.70
export ECO_SLEW_MARGIN := 0
endif
export DELAY_CHANNEL := 15.12
export PAIR_GAP := 4.32
export CORNER_BAND := 12.96
export IMAGE_GAP := 4.32
export MACRO_HALO := 2.0
export TAP_DISTANCE := 25
FLOORPLAN_VARS := SCAN_CHAINS CORE_UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT WEST_BAND ASCAN_CHANNEL \
  DELAY_CHANNEL PAIR_GAP CORNER_BAND IMAGE_GAP MACRO_HALO TAP_DISTANCE MACRO_ROWS

# Placement settings
# Cells gather at 75% around their nets although the core holds them at about a third, because
# the solver's paths are short of time on wire at lower densities.
export PLACE_DENSITY := 0.75
export SCAN_CHAINS := 16
export SCAN_ENABLE_FANOUT := 20
export SCAN_ENABLE_TRUNK_FANOUT := 8
export SCAN_ENABLE_SPAN := 40
PLACE_VARS := CLOCK_PERIOD_PS ENDPOINT_SLACK PLACE_DENSITY SCAN_CHAINS SCAN_ENABLE_FANOUT SCAN_ENABLE_TRUNK_FANOUT SCAN_ENABLE_SPAN

.PHONY: all synth floorplan place report check clean env FORCE

.DELETE_ON_ERROR:
all: report check

# The router only warns of a constraint that names nothing, so each stage's log is searched for it
unmatched_gate = if grep -E "STA-[0-9]+\] .* not found" $(1); then echo "$(1): a constraint names nothing"; exit 1; fi

# Settings files change only when a stage's settings do
$(RESULTS_DIR)/%.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(foreach v,$($(shell echo $* | tr a-z A-Z)_VARS),$(v)=$($(v)))' | cmp -s - $@ \
	  || echo '$(foreach v,$($(shell echo $* | tr a-z A-Z)_VARS),$(v)=$($(v)))' > $@

# Stage inputs by content: a stage reruns when a script, constraint or source it reads changes
# its content, not its date, so a fresh checkout over a kept build folder redoes nothing
STAMP_DIR := $(RESULTS_DIR)/stamps
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis
synth: $(NETLIST)
synth_INPUTS := $(RTL_FILES) $(wildcard design.json) tools/synth.tcl tools/tools.mk $(SDC_FILE)
$(NETLIST): $(STAMP_DIR)/synth.sha $(RESULTS_DIR)/synth.vars
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 scripts/cell_counts.py --max-slvt 28 $(NETLIST) > $(SYNTH_DIR)/cell_summary.txt || (cat $(SYNTH_DIR)/cell_summary.txt; exit 1)
	@cat $(SYNTH_DIR)/cell_summary.txt

# Floorplan, pins, taps, power grid and scan swap
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_west.txt $(PINS_REFERENCE) \
  flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl
floorplan: $(RESULTS_DIR)/2_floorplan.odb
floorplan_INPUTS := $(SDC_FILE) $(FLOORPLAN_SCRIPTS)
$(RESULTS_DIR)/2_floorplan.odb: $(NETLIST) $(STAMP_DIR)/floorplan.sha $(RESULTS_DIR)/floorplan.vars
	$(ROUTER_RUN) -log $(RESULTS_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null
	@$(call unmatched_gate,$(RESULTS_DIR)/2_floorplan.log)

# Global placement, scan stitching, repair and detailed placement
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl \
  flow/detail_place.tcl flow/endpoint_slack.tcl
place: $(RESULTS_DIR)/3_place.odb
place_INPUTS := $(SDC_FILE) $(PLACE_SCRIPTS)
$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb $(STAMP_DIR)/place.sha $(RESULTS_DIR)/place.vars
	$(ROUTER_RUN) -log $(RESULTS_DIR)/3_place.log flow/place.tcl > /dev/null
	@$(call unmatched_gate,$(RESULTS_DIR)/3_place.log)

# Placed timing, congestion and picture
report: $(REPORT_DIR)/placed_timing.rpt $(RESULTS_DIR)/placed.png
report_INPUTS := $(SDC_FILE) flow/report.tcl tools/report_hooks.tcl flow/endpoint_slack.tcl
$(REPORT_DIR)/placed_timing.rpt: $(RESULTS_DIR)/3_place.odb $(STAMP_DIR)/report.sha
	@mkdir -p $(REPORT_DIR)
	$(ROUTER_RUN) -log $(RESULTS_DIR)/4_report.log flow/report.tcl > /dev/null
picture_INPUTS := flow/picture.tcl
$(RESULTS_DIR)/placed.png: $(RESULTS_DIR)/3_place.odb $(STAMP_DIR)/picture.sha
	$(VIEWER_RUN) flow/picture.tcl > $(RESULTS_DIR)/picture.log 2>&1

# Own checks on the placed design
check: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(REPORT_DIR)
	$(ROUTER_RUN) -log $(REPORT_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
	python3 scripts/cell_counts.py --max-slvt 28 $(RESULTS_DIR)/3_place.def

clean:
	rm -rf $(RESULTS_DIR)

FORCE:

# Clock tree, routing and hand-off views
include flow/backend.mk
include tools/checks.mk

# Setup slack by class at placement, before and after its repair, and on the final layout
.PHONY: slack-classes
slack-classes: $(FINAL_DB)
	ENDPOINT_SLACK=100 $(ROUTER_RUN) -log $(REPORT_DIR)/endpoints_final.log scripts/final_endpoint_slack.tcl > /dev/null
	python3 scripts/slack_classes.py "placed, before repair=$(REPORT_DIR)/endpoints_before_repair.tsv" \
	  "placed, after repair=$(REPORT_DIR)/endpoints_placed.tsv" "final=$(REPORT_DIR)/endpoints_final.tsv" \
	  > $(REPORT_DIR)/slack_classes.rst
	@cat $(REPORT_DIR)/slack_classes.rst

# Small picture of the routed layout for the README
layout-picture: $(FINAL_DIR)/layout.png
$(FINAL_DIR)/layout.png: $(FINAL_DB) $(STAMP_DIR)/picture.sha
	PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	  $(VIEWER_RUN) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# Placed cells of the final layout coloured by unit, with the macros named
unit-picture: $(FINAL_DIR)/units.png
unit_picture_INPUTS := flow/unit_picture.py flow/units.py
$(FINAL_DIR)/units.png: $(FINAL_DB) $(STAMP_DIR)/unit_picture.sha
	$(PYTHON_EXE) flow/unit_picture.py $(FINAL_DIR)/$(TOP).def $@ $(UNIT_PICTURE_FLAGS) > $(FINAL_DIR)/units.log 2>&1 || (cat $(FINAL_DIR)/units.log; exit 1)
	@cat $(FINAL_DIR)/units.log


# Chip-enable and clock-gate rules: the bench's runs, built with the checks that look inside
# the design, which the sign-off's own bench may not do, and with the SRAM clock and corner and out
# gate checks of tests/power/clock_checks.sv bound into the bench
POWER_DIR := build/powercheck
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
POWER_RUNS := workload reset_core reset_apb backpressure handshake stream_cause
CLOCK_CHECKS := tests/power/clock_checks.sv
.PHONY: powercheck
powercheck:
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing -Wno-fatal -DPOWER_CHECKS --top-module tfm_tb -Mdir $(POWER_DIR)/obj -j 4 \
	  $(RTL_FILES) rtl/models/*.sv tb/models/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) $(CLOCK_CHECKS) > $(POWER_DIR)/build.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/build.log; exit 1)
	@failed=0; for run in $(POWER_RUNS); do \
	  args="+test=$$run"; if [ $$run = handshake ]; then args="$$args +core_period_ns=8"; fi; \
	  $(POWER_DIR)/obj/Vtfm_tb $$args +period_ns=$(CLOCK_PERIOD_NS) > $(POWER_DIR)/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(POWER_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(POWER_DIR)/$$run.log \
	    && grep -q "^power checks: [1-9]" $(POWER_DIR)/$$run.log \
	    && grep -q "^clock checks: [1-9]" $(POWER_DIR)/$$run.log && grep -q "^clock violations: total 0;" $(POWER_DIR)/$$run.log; then \
	    echo "powercheck $$run: passed, $$(grep '^power checks' $(POWER_DIR)/$$run.log)"; \
	    echo "  $$(grep '^clock checks' $(POWER_DIR)/$$run.log)"; \
	  else \
	    echo "powercheck $$run: FAILED"; grep -E "^power|^clock (checks|violations|first)|BENCH|rror" $(POWER_DIR)/$$run.log | tail -8; failed=$$((failed + 1)); \
	  fi; \
	done; [ $$failed -eq 0 ]

# Continuous integration: sign-off's function group, the flow through placement with its own
# checks, equivalence of the synthesized and placed netlists, and early sign-off on the placed DEF
.PHONY: ci signoff layout-picture unit-picture
ci:
	scripts/ci.sh

# The whole sign-off from a clean checkout: every stage to GDS and the views, the own checks, then
# the sign-off command on the final layout (SIGNOFF_FLAGS="--record" or "--release" as needed)
SIGNOFF_FLAGS ?=
signoff: gds views report check
	python3 scripts/cell_counts.py --max-slvt 28 $(FINAL_DIR)/$(TOP).def
	$(MAKE) views-check equiv xcheck scanshift powercheck PLACED_DEF=$(FINAL_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS)

# Environment of the stages, for a shell of one's own: eval $(make -s env)
env:
	@$(foreach v,CLOCK_PERIOD_PS PLATFORM_DIR SLOW_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS PLACE_SITE TAP_CELL DONT_USE_CELLS SDC_FILE NETLIST RESULTS_DIR REPORT_DIR TOP REPORT_HOOKS $(FLOORPLAN_VARS) $(PLACE_VARS),echo "export $(v)='$($(v))';";)
