# Own checks: equivalence of the netlists, four-state reset check and scan shift simulation
# Every input is found when a recipe runs, so this file may be included anywhere in the Makefile,
# and it leaves the Makefile's default goal as it was.
checks_default_goal := $(.DEFAULT_GOAL)

EQUIV_TOOL := eqcheck
REF_TOOL := gatesyn ref
SIM_TOOL := poppy sim
NETLIST_WRITER := openroad -no_init -no_splash -exit

CHECK_THREADS := 4

# The equivalence checker refuses paths through a symbolic link, and build is one.
CHECKS_DIR ?= $(shell realpath -m build)/checks

EQUIV_WALL_S ?= 3600
EQUIV_STAGES = $(SYNTH_DIR)/stages
PLACED_DEF ?= $(RESULTS_DIR)/3_place.def
PLACED_LOG ?= $(RESULTS_DIR)/3_place.log
PLACED_NETLIST = $(CHECKS_DIR)/placed/$(TOP).v
SCAN_PORTS := scan_out scan_apb_out
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020

.PHONY: equiv equiv-synth equiv-placed equiv-stages xcheck scanshift placed-netlist

equiv: equiv-synth equiv-placed

# The inner stages that synthesis writes beside the netlist guide the proof. A netlist older than
# the RTL is refused here, because its proof would only end without an answer.
equiv-stages: synth
	@newer="$$(find $(RTL_FILES) -newer $(NETLIST))"; \
	if [ -n "$$newer" ]; then echo "equiv: $(NETLIST) is older than" $$newer; exit 1; fi
	@test -f $(EQUIV_STAGES)/hints.lec || (echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1)

# Reference, netlist copy, job and proof, in $(1) for netlist $(2) without output ports $(3).
# The job runs inside its own folder with every input one folder below, as the checker demands.
define equiv_job
	@test -f $(2) || (echo "equiv: no netlist $(2)"; exit 1)
	rm -rf $(1) && mkdir -p $(1)/in
	@echo "equiv: reference of the RTL in $(1)/in/ref.v"
	@$(REF_TOOL) --top $(TOP) -G LANES=$(LANES) -G REVISION=$(REVISION) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(3),--remove-port $(port)) --threads $(CHECK_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || (tail -20 $(1)/ref.log; exit 1)
	$(if $(3),python3 tools/eqcheck/drop_ports.py $(2) $(1)/in/net.v --top $(TOP) $(foreach port,$(3),--port $(port)) \
	  $(if $(REGISTER_NAMES),--rename $(REGISTER_NAMES)),cp $(2) $(1)/in/net.v)
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	@libs=$$(printf "'%s', " $(SLOW_LIBS) $(MACRO_LIBS)); \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case|z) ' $(1)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@HINTS@|'in/stages'|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/eqcheck/job.yaml.in > $(1)/job.yaml; \
	echo "equiv: golden_x $$golden_x, findings:"; grep -E '^(x|undriven|full_case|parallel_case|z|latch|init) ' $(1)/in/ref.findings || true
	@cd $(1) && start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^.*\] //' | head -20; \
	echo "equiv: $(2), exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# Synthesized netlist against the RTL
equiv-synth: synth equiv-stages
	$(call equiv_job,$(CHECKS_DIR)/equiv/synth,$(NETLIST),)

# Placed netlist, scan stitched, against the RTL with scan_en held at 0
equiv-placed: placed-netlist equiv-stages
	$(call equiv_job,$(CHECKS_DIR)/equiv/placed,$(PLACED_NETLIST),$(SCAN_PORTS))

# Verilog of the placed design, taps and fill left out
PLACED_TARGET ?= place
placed-netlist: $(PLACED_TARGET)
	@test -f $(PLACED_DEF) || (echo "placed netlist: no $(PLACED_DEF)"; exit 1)
	mkdir -p $(dir $(PLACED_NETLIST))
	PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) $(NETLIST_WRITER) -threads $(CHECK_THREADS) \
	  tests/scan/placed_netlist.tcl > $(CHECKS_DIR)/placed/netlist.log 2>&1 || (tail -20 $(CHECKS_DIR)/placed/netlist.log; exit 1)

# Four-state reset check of the RTL, with the kit's clock gate model and with one that stays
# closed on an unknown enable, because the simulator takes a rise to x as a clock edge.
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_RUNS := kit kit_x_data closed closed_x_data

xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@for run in $(XCHECK_RUNS); do \
	  { for file in $(RTL_FILES) rtl/models/*.sv; do echo $$file; done; \
	    case $$run in \
	      kit*) echo "-v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" ;; \
	      closed*) echo tests/xcheck/clock_gate_closed_on_x.sv ;; \
	    esac; \
	    echo tests/xcheck/xcheck_tb.sv; } > $(XCHECK_DIR)/$$run.f; \
	  case $$run in *x_data) plusargs=+x_data ;; *) plusargs= ;; esac; \
	  $(SIM_TOOL) -f $(XCHECK_DIR)/$$run.f --top xcheck_tb -G LANES=$(LANES) -G REVISION=$(REVISION) --seed 1 --threads $(CHECK_THREADS) $$plusargs \
	    > $(XCHECK_DIR)/$$run.log 2>&1; status=$$?; \
	  line=$$(grep -E 'XCHECK (PASS|FAIL)' $(XCHECK_DIR)/$$run.log | tail -1); \
	  echo "xcheck $$run: exit $$status, $${line:-no verdict}"; \
	  if [ $$status -ne 0 ] || ! grep -q 'XCHECK PASS' $(XCHECK_DIR)/$$run.log; then \
	    grep -E 'unknown|read 0x|no pready|ERROR|error' $(XCHECK_DIR)/$$run.log | head -20; exit 1; fi; \
	done

# Scan shift through every chain of the placed netlist, with the kit's cell models. The kit models
# the regular threshold cells only, so the low and super-low threshold names are copies of them.
SCAN_DIR = $(CHECKS_DIR)/scan

scanshift: placed-netlist
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)/cells
	python3 tests/scan/scan_chains.py $(PLACED_NETLIST) --top $(TOP) --chains $(SCAN_CHAINS) \
	  --log $(PLACED_LOG) -o $(SCAN_DIR)/scan_chains.svh
	@for model in $(CELL_MODEL_FILES); do \
	  for flavor in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(CELL_MODELS)/asap7sc7p5t_$$model.v > $(SCAN_DIR)/cells/$${flavor}_$$model.v; \
	  done; \
	done
	@{ for model in $(CELL_MODEL_FILES); do echo "-v $(CELL_MODELS)/asap7sc7p5t_$$model.v"; done; \
	  for file in $(SCAN_DIR)/cells/*.v; do echo "-v $$file"; done; \
	  for file in rtl/models/*.sv; do echo $$file; done; \
	  echo $(PLACED_NETLIST); echo "-I $(SCAN_DIR)"; echo tests/scan/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f
	@start=$$(date +%s); \
	$(SIM_TOOL) -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) -nospecify \
	  > $(SCAN_DIR)/run.log 2>&1; status=$$?; \
	grep -vE 'no time unit|names an instance|more like' $(SCAN_DIR)/run.log | tail -20; \
	echo "scanshift: exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q 'SCAN PASS' $(SCAN_DIR)/run.log

# Unit benches, each from its own file list, one after another
UNIT_BENCHES := arith_tb stream_tb imaging_tb surface_tb solver_tb solver_model_tb control_tb control_frame_tb
UNIT_DIR = $(CHECKS_DIR)/unit

.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR)
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  $(SIM_TOOL) -f tests/unit/$$bench.f --top $$bench --seed 1 +seed=1 --threads $(CHECK_THREADS) \
	    > $(UNIT_DIR)/$$bench.log 2>&1; status=$$?; \
	  echo "unit $$bench: exit $$status"; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); tail -5 $(UNIT_DIR)/$$bench.log; fi; \
	done; [ $$failed -eq 0 ]

# The surface unit's bench alone, with its core resets across the extraction
.PHONY: unit-surface
unit-surface:
	@mkdir -p $(UNIT_DIR)
	@$(SIM_TOOL) -f tests/unit/surface_tb.f --top surface_tb --seed 1 +seed=1 --threads $(CHECK_THREADS) \
	  > $(UNIT_DIR)/surface_tb.log 2>&1; status=$$?; \
	grep -E '^reset sweep|^ERROR|BENCH' $(UNIT_DIR)/surface_tb.log; \
	echo "unit surface_tb: exit $$status"; \
	[ $$status -eq 0 ] && tail -1 $(UNIT_DIR)/surface_tb.log | grep -qx 'BENCH PASS'

# Core resets in phase 3 of a frame at the ports of the top, at the configuration's core period
RESET_DIR = $(CHECKS_DIR)/reset
.PHONY: reset-phase3
reset-phase3:
	@mkdir -p $(RESET_DIR)
	@$(SIM_TOOL) -f tests/reset/core_reset_tb.f --top core_reset_tb --seed 1 --threads $(CHECK_THREADS) \
	  +period_ns=$(CLOCK_PERIOD_NS) > $(RESET_DIR)/core_reset_$(CLOCK_PERIOD_PS).log 2>&1; status=$$?; \
	grep -E '^(phase 3|reference|sweep|offset|summary|BENCH)' $(RESET_DIR)/core_reset_$(CLOCK_PERIOD_PS).log; \
	echo "reset-phase3 at $(CLOCK_PERIOD_PS) ps: exit $$status"; \
	[ $$status -eq 0 ] && tail -1 $(RESET_DIR)/core_reset_$(CLOCK_PERIOD_PS).log | grep -qx 'BENCH PASS'

# The bridge and register file's bench at the block's and the speed grade's core period
.PHONY: unit-control
unit-control:
	@mkdir -p $(UNIT_DIR)
	@failed=0; for period in 889 800; do \
	  $(SIM_TOOL) -f tests/unit/control_tb.f --top control_tb --seed 1 +seed=1 +core_period_ps=$$period \
	    --threads $(CHECK_THREADS) > $(UNIT_DIR)/control_tb_$$period.log 2>&1; status=$$?; \
	  echo "unit control_tb at $$period ps: exit $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q "BENCH PASS" $(UNIT_DIR)/control_tb_$$period.log; then \
	    failed=$$((failed + 1)); tail -5 $(UNIT_DIR)/control_tb_$$period.log; fi; \
	done; [ $$failed -eq 0 ]

.DEFAULT_GOAL := $(checks_default_goal)
