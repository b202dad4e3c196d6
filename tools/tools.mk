# SYNTHESIS
SYNTH_EXE     ?= gatesyn
SYNTH_THREADS := 4
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) --run-record $(1)/synth.record.json tools/synth.tcl > $(1)/synth.log 2>&1

# PLACE AND ROUTE
# The thread count stays fixed so that a rerun gives the same layout.
PNR_EXE     ?= laypnr
PNR_THREADS := 4
run_layout = cd $(ROOT) && FLOW_BLOCK=$(1) FLOW_STAGE=$(2) $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit -log build/$(1)/$(2).log flow/lib/run.tcl

# A script of our own in the layout tool: $(1) its environment, $(2) its log,
# $(3) the script.
run_layout_script = cd $(ROOT) && $(1) $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(3)

run_views = cd $(ROOT) && FLOW_BLOCK=$(1) FLOW_STAGE=$(2) FLOW_CORNER=$(3) $(PNR_EXE) -no_init -no_splash \
	-threads $(PNR_THREADS) -exit -log build/$(1)/views/$(3).log flow/lib/views.tcl

# PICTURES
# The router draws nothing, so the stock OpenROAD renders the saved DEF.
VIEWER_EXE ?= openroad
run_viewer = cd $(ROOT) && QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$(1) FLOW_STAGE=$(2) \
	$(VIEWER_EXE) -no_init -no_splash -threads 4 -exit -log build/$(1)/$(2).picture.log flow/lib/picture.tcl

# GDS
# KLayout streams the routed DEF and merges the kit's cell layouts.
STREAM_EXE ?= klayout
run_stream = $(STREAM_EXE) -zz -rd def_file=$(1) -rd gds_file=$(2) -rd layer_map=$(3) -rd lef_files="$(4)" \
	-rd gds_files="$(5)" -r flow/lib/gds.py

# SIMULATION AND EQUIVALENCE
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# The programs that CI must find on the path.
ci_tool_names = $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(VIEWER_EXE)

# POWER SPLIT
# The stock OpenROAD reads the sign-off's own database of the power run.
# $(1) run folder, $(2) Liberty files, $(3) output, $(4) log
run_power_split = POWER_RUN=$(1) POWER_LIBS="$(2)" POWER_OUT=$(3) $(VIEWER_EXE) -no_init -no_splash -threads 4 -exit \
	-log $(4) scripts/power_split.tcl > /dev/null

# POWER ESTIMATE
# $(1) level, $(2) stage, $(3) activity file, $(4) output, $(5) log
run_power_estimate = FLOW_BLOCK=$(1) FLOW_STAGE=$(2) ESTIMATE_BUILD=$(BUILD)/$(1) ESTIMATE_ACTIVITY=$(3) ESTIMATE_OUT=$(4) \
	$(VIEWER_EXE) -no_init -no_splash -threads 4 -exit -log $(5) scripts/power_estimate.tcl > /dev/null
