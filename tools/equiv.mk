# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so each
# job runs in the real build folder with its inputs one level below, in in/.
EQUIV_ROOT    = $(realpath $(BUILD))/equiv
EQUIV_BUDGET  := 600
EQUIV_THREADS := 4
comma := ,
space := $(eval) $(eval)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# $(1) block, $(2) stage whose netlist is proved, $(3) RTL files, $(4) parameters,
# $(5) clocks, $(6) libraries, $(7) macro abstracts. Scan outputs are new
# wiring, so they leave the reference and the candidate's ports alike, and
# scan_en is held at 0. Registers are compared free, after a few settling
# ticks: a one-to-one pairing found no partner for the reference's unnamed
# registers, and a replay from reset had not ended after 10 minutes. An x in
# the reference (an index past the end of an array) may take any value in
# the netlist, as in simulation.
define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/$(2).odb
	rm -rf $(EQUIV_ROOT)/$(1) && mkdir -p $(EQUIV_ROOT)/$(1)/in
	cp -r $(BUILD)/$(1)/stages $(EQUIV_ROOT)/$(1)/in/stages
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) $(foreach pair,$(4),-G $(pair)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_ROOT)/$(1)/in/findings.txt \
	  -o $(EQUIV_ROOT)/$(1)/in/ref.v $(3) > $(EQUIV_ROOT)/$(1)/ref.log 2>&1
	EQUIV_TECH_LEF=$(TECH_LEF) EQUIV_LEFS="$(CELL_LEF) $(7)" EQUIV_ODB=$(BUILD)/$(1)/$(2).odb \
	  EQUIV_NETLIST=$(EQUIV_ROOT)/$(1)/in/net.v $(PNR_EXE) -no_init -no_splash -threads $(EQUIV_THREADS) \
	  -exit -log $(EQUIV_ROOT)/$(1)/netlist.log tools/equiv/netlist.tcl > /dev/null
	golden_x=free; if grep -q '^x ' $(EQUIV_ROOT)/$(1)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(1)|g" -e "s|@GOLDEN_X@|$$$$golden_x|" \
	  -e "s|@LIBS@|$(call yaml_list,$(6))|" -e "s|@CLOCKS@|$(call yaml_list,$(5))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/equiv/job.yaml.in > $(EQUIV_ROOT)/$(1)/job.yaml
	cd $(EQUIV_ROOT)/$(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  tail -n 3 run.log; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence of $(1): exit $$$$status, and only 0 passes"; exit 1; fi
endef

$(eval $(call equiv_rules,rpr_ringlet,global,$(RINGLET_RTL),$(RINGLET_PARAMS),core_clk tx_clk rx_clk ring_clk,\
	$(SLOW_LIB) $(SRAM_SLOW),$(SRAM_LEFS)))
