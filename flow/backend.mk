# Back end of tfm_engine: clock tree, routing, ECO, final database, GDS and hand-off views.
# Included by the Makefile after tools/tools.mk. Each stage keeps its database in its own folder
# under the results folder and reruns only when its input, scripts or settings change.

# Fast corner views, for hold
fast_libs = $(foreach g,AO_$(1)VT_FF_nldm_211120.lib.gz INVBUF_$(1)VT_FF_nldm_220122.lib.gz \
  OA_$(1)VT_FF_nldm_211120.lib.gz SEQ_$(1)VT_FF_nldm_220123.lib SIMPLE_$(1)VT_FF_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(g))
export FAST_LIBS := $(foreach vt,$(VT_TAGS),$(call fast_libs,$(vt)))

# Typical corner views, for power
typical_libs = $(foreach g,AO_$(1)VT_TT_nldm_211120.lib.gz INVBUF_$(1)VT_TT_nldm_220122.lib.gz \
  OA_$(1)VT_TT_nldm_211120.lib.gz SEQ_$(1)VT_TT_nldm_220123.lib SIMPLE_$(1)VT_TT_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(g))
export TYPICAL_LIBS := $(foreach vt,$(VT_TAGS),$(call typical_libs,$(vt)))

export SHIFT_SDC_FILE := constraints/shift.sdc

# Stage databases
PLACED_DB := $(RESULTS_DIR)/3_place.odb
ECO_DB := $(RESULTS_DIR)/eco/6_eco.odb
CTS_DB := $(RESULTS_DIR)/cts/4_cts.odb
ROUTE_DB := $(RESULTS_DIR)/route/5_route.odb
FINAL_DIR := $(RESULTS_DIR)/final
FINAL_DB := $(FINAL_DIR)/$(TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
VIEWS_DIR := $(RESULTS_DIR)/views
export PLACED_DB CTS_DB ROUTE_DB ECO_DB FINAL_DIR FINAL_DB FINAL_GDS VIEWS_DIR

# Clock tree settings
# The tree is built of super-low threshold buffers, whose count stays near 1% of the cells.
export CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_GATE_CELLS := ICG*_ASAP7_75t_*
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 40
export CTS_MAX_SKEW := 50
export CTS_MAX_SLEW := 45
export SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_SL
# Each SRAM's clock gate drives its macro pin alone. The macro's 25 fF pin left an x2 gate's edge at
# 100 ps at SS, where the sign-off allows 60 ps at TT, and the 5.33 size brings it to about 43 ps.
export SRAM_GATE_CELL := ICGx5p33DC_ASAP7_75t_SL
export SRAM_GATE_DELAY := 45
# Placement estimates put the SRAM clock buffers' wires about 25 ps later, against the registers,
# than extraction of the routed design does, so aiming them at the registers' mean here lands
# them about 25 ps early in the end.
export SRAM_CLOCK_ADVANCE := 0
export SRAM_TAP_REACH := 120
export SRAM_TAP_TOLERANCE := 10
export SRAM_TAP_ROUNDS := 4
export SRAM_BUFFER_DELAY := 35
export SRAM_WIRE_DELAY := 0.05
export SRAM_WIRE_RC := 0.0016
export SETUP_MARGIN := 5
export HOLD_MARGIN := 10
export HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
CTS_VARS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_GATE_CELLS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
  CTS_MAX_SLEW SRAM_CLOCK_BUFFER SRAM_GATE_CELL SRAM_GATE_DELAY SRAM_CLOCK_ADVANCE SRAM_TAP_REACH SRAM_TAP_TOLERANCE SRAM_TAP_ROUNDS SRAM_BUFFER_DELAY SRAM_WIRE_DELAY \
  SRAM_WIRE_RC SETUP_MARGIN HOLD_MARGIN HOLD_CELLS

# Routing settings
export ROUTE_ITERATIONS := 64
export CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
ROUTE_VARS := ROUTE_ITERATIONS FILL_CELLS

# ECO settings
export ECO_SETUP_MARGIN := 0
export ECO_HOLD_MARGIN := 0
export ECO_SLEW_MARGIN ?= 0
ECO_VARS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN

.PHONY: cts route eco final gds views

# Clock tree, SRAM clock taps, setup and hold repair
cts: $(CTS_DB)
cts_INPUTS := flow/corners.tcl flow/cts.tcl scripts/clock_report.tcl $(SDC_FILE)
$(CTS_DB): $(PLACED_DB) $(STAMP_DIR)/cts.sha $(RESULTS_DIR)/cts.vars
	@mkdir -p $(@D)
	$(ROUTER_RUN) -log $(@D)/cts.log flow/cts.tcl > /dev/null
	@$(call unmatched_gate,$(@D)/cts.log)

# Power of the tree stage on a workload's activity (ACTIVITY: a sign-off power run's activity file
# made on this stage's netlist), judged before routing
STAGE_POWER_DIR := $(RESULTS_DIR)/cts/power
.PHONY: cts-power
cts-power: $(CTS_DB)
	@test -f "$(ACTIVITY)" || (echo "cts-power: no activity file '$(ACTIVITY)'"; exit 1)
	@mkdir -p $(STAGE_POWER_DIR)
	STAGE_DEF=$(basename $(CTS_DB)).def ACTIVITY=$(ACTIVITY) POWER_TABLE=$(STAGE_POWER_DIR)/instances.tsv \
	  $(VIEW_TIMER_RUN) scripts/stage_power.tcl > $(STAGE_POWER_DIR)/power.log 2>&1 \
	  || (tail -20 $(STAGE_POWER_DIR)/power.log; exit 1)
	@grep -E "^Total|^Clock|^Macro|^Sequential|^Combinational|stage power" $(STAGE_POWER_DIR)/power.log
	@awk '/^stage power:/ { found = 1; share = $$NF; gsub(/[()%]/, "", share); if (share + 0 > 5) exit 1 } \
	  END { if (!found) exit 1 }' $(STAGE_POWER_DIR)/power.log \
	  || (echo "cts-power: more than 5% of the pins without the workload's activity, or no count"; exit 1)

# Global route, antenna repair, detailed route and fill
route: $(ROUTE_DB)
route_INPUTS := flow/corners.tcl flow/route.tcl scripts/clock_report.tcl
$(ROUTE_DB): $(CTS_DB) $(STAMP_DIR)/route.sha $(RESULTS_DIR)/route.vars
	@mkdir -p $(@D)
	$(ROUTER_RUN) -log $(@D)/route.log flow/route.tcl > /dev/null
	@$(call unmatched_gate,$(@D)/route.log)

# Last repairs on the routed database
eco: $(ECO_DB)
eco_INPUTS := flow/corners.tcl flow/eco.tcl
$(ECO_DB): $(ROUTE_DB) $(STAMP_DIR)/eco.sha $(RESULTS_DIR)/route.vars $(RESULTS_DIR)/eco.vars
	@mkdir -p $(@D)
	$(ROUTER_RUN) -log $(@D)/eco.log flow/eco.tcl > /dev/null
	@$(call unmatched_gate,$(@D)/eco.log)

# Released layouts, each rebuilt from its own release commit in build/released and checked against
# the hashes of its closure build, the GDS with its dates set to zero. Release 1.4's tree builds
# and checks releases 1.1 to 1.3 itself (its make released), then its own speed grade. The build
# gets a clean environment, so that nothing this make exports reaches the older Makefile.
RELEASE_1V4 := 5bc0727
RELEASED_DIR := build/released
RELEASED_ENV := env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp LANG=C.UTF-8 FLOW_HOME="$$FLOW_HOME" \
  PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE"
.PHONY: released
released:
	rm -rf $(RELEASED_DIR)/1v4
	mkdir -p $(RELEASED_DIR)/1v4
	git archive $(RELEASE_1V4) | tar -x -C $(RELEASED_DIR)/1v4
	$(RELEASED_ENV) $(MAKE) -C $(RELEASED_DIR)/1v4 released
	$(RELEASED_ENV) $(MAKE) -C $(RELEASED_DIR)/1v4 CONFIG=fast gds
	cd $(RELEASED_DIR)/1v4 && sha256sum --check --strict $(CURDIR)/flow/release_1v4.sha256
	cd $(RELEASED_DIR)/1v4 && python3 $(CURDIR)/scripts/gds_digest.py build/fast/final/$(TOP).gds \
	  | diff - $(CURDIR)/flow/release_1v4_gds.sha256 && echo "build/fast/final/$(TOP).gds: OK"

# Final database, DEF, netlist, SDC and SPEF of each corner
final: $(FINAL_DB)
final_INPUTS := flow/corners.tcl flow/final.tcl scripts/clock_report.tcl $(SHIFT_SDC_FILE)
$(FINAL_DB): $(ECO_DB) $(STAMP_DIR)/final.sha
	@mkdir -p $(@D)
	$(ROUTER_RUN) -log $(@D)/final.log flow/final.tcl > /dev/null
	@$(call unmatched_gate,$(@D)/final.log)
	FINAL_MODE=shift $(ROUTER_RUN) -log $(@D)/final_shift.log flow/final.tcl > /dev/null || (rm -f $@; exit 1)
	@$(call unmatched_gate,$(@D)/final_shift.log) || (rm -f $@; exit 1)

# GDS: the final DEF streamed with the platform's layer map and merged with the cells' GDS
gds: $(FINAL_GDS)
gds_INPUTS := flow/gds.py
$(FINAL_GDS): $(FINAL_DB) $(STAMP_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; exit 1)

# Hand-off views for integration, each from the final database: GDS, LEF abstract, SS and FF
# timing models (one corner a session), the netlist with its scan chains, SPEF of both corners, the
# SDC of each mode, the west-edge pin order, which must equal the committed order that
# flow/pins.tcl places, and the list of spare cells, which fails on a spare lost since placement.
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_west_pins.txt \
  $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc \
  $(VIEWS_DIR)/$(TOP)_spares.txt
views: $(VIEW_FILES)
	python3 scripts/check_west_pins.py $(VIEWS_DIR)/$(TOP)_west_pins.txt flow/pins_west.txt
ifneq ($(PINS_REFERENCE),)
	python3 scripts/def_pins.py $(FINAL_DIR)/$(TOP).def > $(VIEWS_DIR)/$(TOP)_pins.txt
	grep -v '^#' $(PINS_REFERENCE) | diff - $(VIEWS_DIR)/$(TOP)_pins.txt > $(VIEWS_DIR)/pins.diff \
	  || (head -20 $(VIEWS_DIR)/pins.diff; echo "pins: the outline or pins differ from $(PINS_REFERENCE)"; exit 1)
	@echo "pins: outline and all $$(($$(grep -vc '^#' $(PINS_REFERENCE)) - 2)) pins equal to $(PINS_REFERENCE)"
endif
views_INPUTS := $(SDC_FILE) $(SHIFT_SDC_FILE) flow/views.tcl
view_session = mkdir -p $(VIEWS_DIR)/logs && \
  VIEW=$(1) $(ROUTER_RUN) -log $(VIEWS_DIR)/logs/views_$(1).log flow/views.tcl > /dev/null
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_west_pins.txt &: $(FINAL_DB) $(STAMP_DIR)/views.sha
	$(call view_session,abstract)
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DB) $(STAMP_DIR)/views.sha
	$(call view_session,$*)
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DB) $(STAMP_DIR)/views.sha
	$(call view_session,$*)
$(VIEWS_DIR)/$(TOP)_spares.txt: $(FINAL_DB) $(STAMP_DIR)/views.sha
	$(call view_session,spares)
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).v $@
$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP)_$*.spef $@

# Read-back of the views: the LEF and each timing model at a trial top of two instances, and the
# netlist, SPEF and SDC timed flat, one corner a session. The SDC is read without the build's
# CLOCK_PERIOD_PS, as a top level reads it, and its clock periods must be the configuration's. The views are read by OpenROAD, whose
# timer the sign-off uses, rather than by the router that wrote them.
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_TIMER_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
VIEWS_CHECK_RUNS := model_slow model_fast flat_slow flat_fast shift_slow
.PHONY: views-check
views-check: views
	@mkdir -p $(VIEWS_CHECK_DIR)
	@for run in $(VIEWS_CHECK_RUNS); do \
	  start=$$(date +%s); \
	  env -u CLOCK_PERIOD_PS CORE_PERIOD_PS=$(CLOCK_PERIOD_PS) PORT_TIMING=$$run VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	    $(VIEW_TIMER_RUN) scripts/port_timing.tcl \
	    > $(VIEWS_CHECK_DIR)/$$run.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/$$run.log; exit 1; }; \
	  echo "views-check $$run: $$(( $$(date +%s) - start )) s"; \
	done
	python3 scripts/port_timing_table.py $(VIEWS_CHECK_DIR) $(VIEWS_CHECK_RUNS)
