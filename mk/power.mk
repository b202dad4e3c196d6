# POWER BREAKDOWN
# Power by group and register banks by unit, from a sign-off run folder of
# each level whose power check ran ('make power-breakdown
# POWER_RINGLET_RUN=... POWER_MAC_RUN=...'). The partition's figure for the
# top's copies is read from the partition's run.
POWER_RINGLET_RUN ?= $(BUILD)/signoff/rpr_ringlet
POWER_MAC_RUN ?= $(BUILD)/signoff/rpr_mac
POWER_OUT ?= $(BUILD)/power
POWER_TYPICAL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# One bank gate's power at 115 MHz: the mean of the top's ingress FIFO entry
# gates on the release 1.1 workload (run power-breakdown-11).
POWER_GATE_UW := 1.78

# Never gated: synchronizer stages, Gray pointers and the partitions' gate enables.
POWER_NEVER := '*gray*' '*.stage1_q' '*.stage2_q' '*.sync_q*' '*core_gate_q*' '*tx_gate_q*'

# $(1) level, $(2) run folder, $(3) more options
define power_breakdown
	@mkdir -p $(POWER_OUT)
	$(call run_power_split,$(2),$(POWER_TYPICAL_LIB) $(sort $(wildcard $(2)/power/macro*.lib)),$(POWER_OUT)/$(1).clock_pins.tsv,$(POWER_OUT)/$(1).split.log)
	python3 scripts/power_breakdown.py --run $(2) --split $(POWER_OUT)/$(1).clock_pins.tsv --gate-uw $(POWER_GATE_UW) \
	  $(addprefix --never ,$(POWER_NEVER)) $(3) --out $(POWER_OUT)/$(1).txt --banks $(POWER_OUT)/$(1).banks.tsv
endef

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	$(call power_breakdown,rpr_ringlet,$(POWER_RINGLET_RUN),)
	$(call power_breakdown,rpr_mac,$(POWER_MAC_RUN),--copies 4 --partition-mw \
	  $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(POWER_RINGLET_RUN)/report.json))

# A copy of the partition's run with one instance's power unreadable must be
# refused, with exit 1 and the line named.
power-breakdown-bad: $(POWER_OUT)/rpr_ringlet.clock_pins.tsv
	@rm -rf $(POWER_OUT)/bad && mkdir -p $(POWER_OUT)/bad/power
	@cp $(POWER_RINGLET_RUN)/report.json $(POWER_OUT)/bad/
	@ln -s $(abspath $(POWER_RINGLET_RUN))/activity $(POWER_OUT)/bad/activity
	@sed '5s/\t[^\t]*$$/\tunknown/' $(POWER_RINGLET_RUN)/power/instances.tsv > $(POWER_OUT)/bad/power/instances.tsv
	@status=0; python3 scripts/power_breakdown.py --run $(POWER_OUT)/bad --split $< --gate-uw $(POWER_GATE_UW) \
	  --out $(POWER_OUT)/bad/out.txt --banks $(POWER_OUT)/bad/banks.tsv 2> $(POWER_OUT)/bad/err.txt || status=$$?; \
	  cat $(POWER_OUT)/bad/err.txt; \
	  test $$status -eq 1 && grep -q '^FAIL bad input: .*instances.tsv:5: total_w is not a number' $(POWER_OUT)/bad/err.txt \
	  || { echo "the power breakdown took a bad input (exit $$status)"; exit 1; }
	@echo "the power breakdown refuses the bad input"

# CLOCK SPREAD
# Clock arrivals at a stage's registers, those behind bank gates apart from
# the rest ('make clock-spread-LEVEL SPREAD_STAGE=cts').
SPREAD_STAGE ?= cts
.PHONY: clock-spread-rpr_ringlet clock-spread-rpr_mac
clock-spread-rpr_ringlet clock-spread-rpr_mac: clock-spread-%: $(BUILD)/%/$(SPREAD_STAGE).odb scripts/clock_spread.tcl
	$(call run_layout_script,FLOW_BLOCK=$* FLOW_STAGE=$(SPREAD_STAGE) SPREAD_BUILD=$(BUILD)/$* \
	  SPREAD_OUT=$(BUILD)/$*/$(SPREAD_STAGE).spread.txt,$(BUILD)/$*/$(SPREAD_STAGE).spread.log,scripts/clock_spread.tcl) > /dev/null
	@cat $(BUILD)/$*/$(SPREAD_STAGE).spread.txt

# POWER ESTIMATE
# A placed or tree-stage database with wires estimated from the placement,
# and the activity of a sign-off power run on the same RTL
# ('make power-estimate-LEVEL ESTIMATE_STAGE=cts ESTIMATE_RUN=...').
ESTIMATE_STAGE ?= cts
ESTIMATE_RUN ?= $(BUILD)/signoff/$*
.PHONY: power-estimate-rpr_ringlet power-estimate-rpr_mac
power-estimate-rpr_ringlet power-estimate-rpr_mac: power-estimate-%: $(BUILD)/%/$(ESTIMATE_STAGE).odb scripts/power_estimate.tcl
	$(call run_power_estimate,$*,$(ESTIMATE_STAGE),$(ESTIMATE_RUN)/activity/activity.tcl,$(BUILD)/$*/$(ESTIMATE_STAGE).power.txt,$(BUILD)/$*/$(ESTIMATE_STAGE).power.log)
	@cat $(BUILD)/$*/$(ESTIMATE_STAGE).power.txt
