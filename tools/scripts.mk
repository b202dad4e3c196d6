# ONE-OFF LAYOUT SCRIPTS
# $(1) block, $(2) log file, $(3) script
run_script = cd $(ROOT) && FLOW_BLOCK=$(1) $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(3)
