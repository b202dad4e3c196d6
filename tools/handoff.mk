# HAND-OFF SESSIONS
# Two threads, fixed, so that the hand-off runs beside other work and a rerun
# writes the same views.
HANDOFF_THREADS := 2

# $(1) environment, $(2) log, $(3) script
run_handoff = cd $(ROOT) && env $(1) $(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	-log $(2) $(3) > /dev/null

# The same in an empty environment but for the kit's folders and a path to
# the router alone, as a chip team would load the views.
HANDOFF_CLEAN_PATH := $(patsubst %/,%,$(dir $(shell command -v $(PNR_EXE)))):/usr/bin:/bin
run_handoff_clean = cd $(ROOT) && env -i PATH=$(HANDOFF_CLEAN_PATH) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(1) \
	$(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit -log $(2) $(3) > /dev/null
