# Tools that run each step; the Makefile names none of them

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Router (OpenROAD command set)
ROUTER_TOOL := laypnr
ROUTER_RUN = $(ROUTER_TOOL) -no_init -no_splash -threads $(THREADS) -exit
export REPORT_HOOKS := tools/report_hooks.tcl

# Layout viewer for the placed picture
VIEWER_RUN = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(RESULTS_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit
