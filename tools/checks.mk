# SIMULATION CHECKS
# $(1) top, $(2) sources, $(3) parameters NAME=VALUE, $(4) defines, $(5) run-time
# arguments, $(6) log. The kit's models are libraries, so they never become a
# top. Timing checks stay off, because the netlists run without delays.
CHECK_SIM_THREADS := 2
simulate_check = $(SIM_EXE) sim -nospecify --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
	--top $(1) $(addprefix -D,$(4)) $(addprefix -G ,$(3)) $(2) $(addprefix -v ,$(KIT_MODELS)) $(5) > $(6) 2>&1

# FLAT TIMING SESSIONS
# $(1) script, $(2) log, $(3) environment that names the design, mode and corner.
CHECK_PNR_THREADS := 2
run_flat_session = cd $(ROOT) && env $(3) $(PNR_EXE) -no_init -no_splash -threads $(CHECK_PNR_THREADS) -exit \
	-log $(2) $(1) > /dev/null

# UNMATCHED NAMES
# Fails when the timer's log $(1) warns that a constraint names nothing.
no_unmatched_names = ! grep -E "^\[WARNING STA-[0-9]+\].*not found" $(1)

# BENCH SEED SWEEP
# $(1) bench top. One thread a run, so that runs pinned side by side take one
# core each. The bench's sources and plusargs follow.
SWEEP_SIM_THREADS := 1
sweep_simulator = $(SIM_EXE) sim -nospecify --threads $(SWEEP_SIM_THREADS) --build-threads $(SWEEP_SIM_THREADS) \
	$(addprefix -D,$(KIT_DEFINES)) $(addprefix -v ,$(SWEEP_MODELS)) --top $(1)
