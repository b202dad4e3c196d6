# HAND-OFF SESSIONS
# Two threads, fixed, so that the hand-off runs beside other work and a rerun
# writes the same views.
HANDOFF_THREADS := 2

# $(1) environment, $(2) log, $(3) script
run_handoff = cd $(ROOT) && env $(1) $(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	-log $(2) $(3) > /dev/null

# The parasitics come from the stock OpenROAD, whose extractor is the one that
# sign-off runs. The router's own extractor read the same rules to 4% more
# capacitance over the top and 14 to 19% more on the TopMetal1 nets of its
# worst path, 0.21 ns of setup slack.
EXTRACT_EXE ?= openroad
run_handoff_extraction = cd $(ROOT) && env $(1) $(EXTRACT_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	-log $(2) $(3) > /dev/null

# The same in an empty environment but for the kit's folders and a path to
# the router alone, as a chip team would load the views.
HANDOFF_CLEAN_PATH := $(patsubst %/,%,$(dir $(shell command -v $(PNR_EXE)))):/usr/bin:/bin
run_handoff_clean = cd $(ROOT) && env -i PATH=$(HANDOFF_CLEAN_PATH) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(1) \
	$(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit -log $(2) $(3) > /dev/null
