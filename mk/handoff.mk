include tools/handoff.mk

# HAND-OFF VIEWS
# Both levels' layout, netlists, parasitics, timing models and constraints,
# the top's abstract and pin order, and a manifest, in one folder. Logs,
# check reports and work files go to its work folder.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LEVELS := rpr_ringlet rpr_mac
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef \
	$(HANDOFF)/$(level).v $(HANDOFF)/$(level).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).sdc)) \
	$(HANDOFF)/rpr_mac.pins.tsv

# LAYOUT
# The top's GDS already holds the partitions' and the SRAMs' layouts, which
# its stream merges in.
$(HANDOFF)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

# PARTITION VIEWS
# The views that the top was built and signed off with.
$(HANDOFF)/rpr_ringlet.lef: $(BUILD)/rpr_ringlet/views/rpr_ringlet.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rpr_ringlet_%.lib: $(BUILD)/rpr_ringlet/views/rpr_ringlet_%.lib
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# One session a corner, on the routed DEF with the extractor that sign-off
# runs, so that the chip team times the block as it was signed off.
define handoff_parasitics
$(HANDOFF)/$(1)_%.spef: $(BUILD)/$(1)/final.odb scripts/handoff_parasitics.tcl
	@mkdir -p $(HANDOFF_WORK)
	$$(call run_handoff_extraction,FLOW_BLOCK=$(1) FLOW_CORNER=$$* HANDOFF_DIR=$(HANDOFF),$(HANDOFF_WORK)/$(1)_$$*.parasitics.log,scripts/handoff_parasitics.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_parasitics,$(level))))

# NETLISTS AND THE TOP'S ABSTRACT
define handoff_netlists
$(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v $(if $(2),$(HANDOFF)/$(1).lef) &: $(BUILD)/$(1)/final.odb scripts/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	$$(call run_handoff,FLOW_BLOCK=$(1) HANDOFF_DIR=$(HANDOFF) $(2),$(HANDOFF_WORK)/$(1).netlists.log,scripts/handoff.tcl)
endef
$(eval $(call handoff_netlists,rpr_ringlet,))
$(eval $(call handoff_netlists,rpr_mac,HANDOFF_ABSTRACT=1))

# CONSTRAINTS
# The committed constraints are read on the extracted layout, where the
# sign-off helper turns each port budget into a delay against a named
# register, and are written back with every delay, clock and reference
# explicit. The timing summary of that session is the reference for the
# constraint check.
define handoff_constraints
$(HANDOFF)/$(1).%.sdc: constraints/$(1).%.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) \
	scripts/handoff_sdc.tcl
	$$(call run_handoff,FLOW_BLOCK=$(1) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$* HANDOFF_SDC_OUT=$$@ \
	  HANDOFF_SUMMARY=$(HANDOFF_WORK)/$(1).$$*.reference.txt,$(HANDOFF_WORK)/$(1).$$*.resolve.log,scripts/handoff_sdc.tcl)
	@$$(call no_unmatched_names,$(HANDOFF_WORK)/$(1).$$*.resolve.log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

# TOP TIMING MODELS
# One corner a session, on that corner's hand-off parasitics and the resolved
# functional constraints without their driving cells.
$(HANDOFF_WORK)/rpr_mac.views.sdc: $(HANDOFF)/rpr_mac.func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/rpr_mac_%.lib: $(HANDOFF)/rpr_mac_%.spef $(HANDOFF_WORK)/rpr_mac.views.sdc scripts/handoff_liberty.tcl
	$(call run_handoff,FLOW_BLOCK=rpr_mac FLOW_CORNER=$* HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/rpr_mac.views.sdc,$(HANDOFF_WORK)/rpr_mac_$*.liberty.log,scripts/handoff_liberty.tcl)

# PIN ORDER
$(HANDOFF)/rpr_mac.pins.tsv: $(BUILD)/rpr_mac/final.odb $(HANDOFF)/rpr_mac.func.sdc scripts/pin_order.py
	python3 scripts/pin_order.py $(BUILD)/rpr_mac/final.def $@ --sdc $(HANDOFF)/rpr_mac.func.sdc

# HAND-OFF
# Files of an earlier hand-off that are no view of this one are removed, so
# that the folder holds exactly what the manifest lists.
.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_FILES)

handoff: final-rpr_mac views-rpr_ringlet handoff-views check-handoff-gds check-handoff-lef check-handoff-sdc \
	check-handoff-pins
	@for file in $(HANDOFF)/*; do \
	  if [ -f $$file ] && [ $$file != $(HANDOFF)/MANIFEST.txt ] && ! echo " $(HANDOFF_FILES) " | grep -q " $$file "; then \
	    echo "removed $$file, no view of this hand-off"; rm $$file; \
	  fi; \
	done
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --build $(BUILD) --views-stage $(VIEWS_STAGE) \
	  --out $(HANDOFF)/MANIFEST.txt

# HAND-OFF CHECKS
# Each check has a -bad target, which runs it on a bad input from tests/cases
# and passes only if the check refuses it for each of the listed faults.
.PHONY: check-handoff-gds check-handoff-lef check-handoff-sdc check-handoff-pins
.PHONY: check-handoff-gds-bad check-handoff-lef-bad check-handoff-sdc-bad check-handoff-pins-bad

HANDOFF_GDS_CHECK = python3 scripts/check_handoff_gds.py --kit-gds $(SRAM_GDS)
HANDOFF_BLOCK_GDS = rpr_ringlet:$(BUILD)/rpr_ringlet/final.gds:$(BUILD)/rpr_ringlet/final.def

check-handoff-gds: $(HANDOFF)/rpr_mac.gds $(HANDOFF)/rpr_ringlet.gds
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_GDS_CHECK) --gds $(HANDOFF)/rpr_ringlet.gds --top rpr_ringlet --def $(BUILD)/rpr_ringlet/final.def \
	  > $(HANDOFF_WORK)/rpr_ringlet.gds.txt || { cat $(HANDOFF_WORK)/rpr_ringlet.gds.txt; exit 1; }
	$(HANDOFF_GDS_CHECK) --gds $(HANDOFF)/rpr_mac.gds --top rpr_mac --def $(BUILD)/rpr_mac/final.def \
	  --block $(HANDOFF_BLOCK_GDS) > $(HANDOFF_WORK)/rpr_mac.gds.txt || { cat $(HANDOFF_WORK)/rpr_mac.gds.txt; exit 1; }
	@grep -h "^macros" $(HANDOFF_WORK)/rpr_ringlet.gds.txt $(HANDOFF_WORK)/rpr_mac.gds.txt

# A small layout with a second top cell, an empty SRAM, no 512x32 SRAMs and
# partitions drawn as a bare outline, written by its script.
BAD_HANDOFF_GDS_FAULTS := "top cell" "macros: 0 of RM_IHPSG13_1P_512x32" "missing layout" "block copy"
check-handoff-gds-bad:
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) tests/cases/bad_handoff_gds.py $(HANDOFF_WORK)/bad_handoff.gds
	@status=0; $(HANDOFF_GDS_CHECK) --gds $(HANDOFF_WORK)/bad_handoff.gds --top rpr_mac --def $(BUILD)/rpr_mac/final.def \
	  --block $(HANDOFF_BLOCK_GDS) > $(HANDOFF_WORK)/bad_gds.txt || status=$$?; cat $(HANDOFF_WORK)/bad_gds.txt; \
	  test $$status -eq 1 || { echo "the GDS check ended with $$status on the bad layout"; exit 1; }
	@for fault in $(BAD_HANDOFF_GDS_FAULTS); do \
	  grep -q "^FAIL $$fault" $(HANDOFF_WORK)/bad_gds.txt || { echo "the GDS check missed: $$fault"; exit 1; }; \
	done
	@echo "the GDS check refuses the bad layout"

HANDOFF_LEF_CHECK = python3 scripts/check_abstract.py --settings flow/rpr_mac/setup.tcl --tech-lef $(TECH_LEF)

check-handoff-lef: $(HANDOFF)/rpr_mac.lef $(HANDOFF)/rpr_mac.pins.tsv
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF)/rpr_mac.lef --pins $(HANDOFF)/rpr_mac.pins.tsv > $(HANDOFF_WORK)/rpr_mac.lef.txt \
	  || { cat $(HANDOFF_WORK)/rpr_mac.lef.txt; exit 1; }
	@cat $(HANDOFF_WORK)/rpr_mac.lef.txt

# An abstract with a receive pin on the wrong edge, a client pin on the wrong
# layer, the core clock off the centre, VDD on two layers and no VSS, and an
# obstruction on TopMetal2 in place of TopMetal1.
BAD_HANDOFF_LEF_FAULTS := "pin side: r0_rxd\[0\]" "pin layer: s_axis_tvalid" "pin centre: core_clk" "supply pin: VDD" \
	"supply pin: VSS" "obstruction: none on TopMetal1" "obstruction: TopMetal2"
check-handoff-lef-bad:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; $(HANDOFF_LEF_CHECK) --lef tests/cases/bad_abstract.lef > $(HANDOFF_WORK)/bad_lef.txt || status=$$?; \
	  cat $(HANDOFF_WORK)/bad_lef.txt; \
	  test $$status -eq 1 || { echo "the abstract check ended with $$status on the bad abstract"; exit 1; }
	@for fault in $(BAD_HANDOFF_LEF_FAULTS); do \
	  grep -q "^FAIL $$fault" $(HANDOFF_WORK)/bad_lef.txt || { echo "the abstract check missed: $$fault"; exit 1; }; \
	done
	@echo "the abstract check refuses the bad abstract"

HANDOFF_PINS_CHECK = python3 scripts/check_pin_order.py --settings flow/rpr_mac/setup.tcl

check-handoff-pins: $(HANDOFF)/rpr_mac.pins.tsv
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_PINS_CHECK) --pins $< --reference $(PIN_ORDER_101_rpr_mac) > $(HANDOFF_WORK)/rpr_mac.pins.txt \
	  || { cat $(HANDOFF_WORK)/rpr_mac.pins.txt; exit 1; }
	@cat $(HANDOFF_WORK)/rpr_mac.pins.txt

BAD_HANDOFF_PINS_FAULTS := "pin centre: tx_clk" "pin side: ring_clk" "pin side: r1_rxd\[0\]" "pin layer: r2_txd\[0\]" \
	"pin domain: m_axis_tready" "pin domain: rr_in_valid"
check-handoff-pins-bad:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; $(HANDOFF_PINS_CHECK) --pins tests/cases/bad_pin_order.tsv > $(HANDOFF_WORK)/bad_pins.txt || status=$$?; \
	  cat $(HANDOFF_WORK)/bad_pins.txt; \
	  test $$status -eq 1 || { echo "the pin order check ended with $$status on the bad pin order"; exit 1; }
	@for fault in $(BAD_HANDOFF_PINS_FAULTS); do \
	  grep -q "^FAIL $$fault" $(HANDOFF_WORK)/bad_pins.txt || { echo "the pin order check missed: $$fault"; exit 1; }; \
	done
	@echo "the pin order check refuses the bad pin order"

# PIN ORDER OF RELEASE 1.0.1
# Every pin of release 1.1 keeps its edge and its order within its group,
# and the check lists the pins that release lacks. Each level is held to it on
# its placed DEF. The bad case is the top's order of 1.0.1 with two client data
# pins swapped, r0_rxd[0] moved to the east edge, m_axis_tlast left out,
# s_axis_send[12] at the end of its group and s_axis_send[13] among the
# m_axis pins.
PIN_ORDER_101_rpr_ringlet := flow/rpr_ringlet/pin_order_101.tsv
PIN_ORDER_101_rpr_mac := flow/rpr_mac/pin_order_101.tsv
PIN_ORDER_11_rpr_ringlet := flow/rpr_ringlet/pin_order_11.tsv
PIN_ORDER_11_rpr_mac := flow/rpr_mac/pin_order_11.tsv
PIN_CHECK_STAGE_rpr_ringlet := global
PIN_CHECK_STAGE_rpr_mac := place

define pin_order_check
.PHONY: check-pins-$(1)
check-pins-$(1): $(BUILD)/$(1)/$(PIN_CHECK_STAGE_$(1)).odb
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_pin_order.py --def $(BUILD)/$(1)/$(PIN_CHECK_STAGE_$(1)).def --reference $(PIN_ORDER_11_$(1)) \
	  > $(BUILD)/checks/$(1).pins.txt || { cat $(BUILD)/checks/$(1).pins.txt; exit 1; }
	@cat $(BUILD)/checks/$(1).pins.txt
endef
$(foreach level,rpr_ringlet rpr_mac,$(eval $(call pin_order_check,$(level))))

BAD_PIN_ORDER_FAULTS := "pin order: s_axis_tdata\[" "pin edge: r0_rxd\[0\] moved from the west to the east" \
	"pin gone: m_axis_tlast" "added pin: s_axis_send\[13\]"
.PHONY: check-pins-bad
check-pins-bad:
	@mkdir -p $(BUILD)/checks
	awk -f tests/cases/pin_order_faults.awk $(PIN_ORDER_101_rpr_mac) > $(BUILD)/checks/bad_pin_order_101.tsv
	@status=0; python3 scripts/check_pin_order.py --pins $(BUILD)/checks/bad_pin_order_101.tsv \
	  --reference $(PIN_ORDER_101_rpr_mac) > $(BUILD)/checks/bad_pin_order_101.txt || status=$$?; \
	  cat $(BUILD)/checks/bad_pin_order_101.txt; \
	  test $$status -eq 1 || { echo "the pin order check ended with $$status on the bad pin order"; exit 1; }
	@for fault in $(BAD_PIN_ORDER_FAULTS); do \
	  grep -q "^FAIL $$fault" $(BUILD)/checks/bad_pin_order_101.txt || { echo "the pin order check missed: $$fault"; exit 1; }; \
	done
	@grep -q "^added: s_axis_send\[12\] " $(BUILD)/checks/bad_pin_order_101.txt \
	  && ! grep -q "^FAIL added pin: s_axis_send\[12\]" $(BUILD)/checks/bad_pin_order_101.txt \
	  || { echo "the pin order check did not list s_axis_send[12] as added at the end of its group"; exit 1; }
	@echo "the pin order check refuses the bad pin order"

# STAND-ALONE CONSTRAINTS
# A hand-off constraint file must call nothing of the sign-off helper, load in
# a session with an empty environment where any source command is refused,
# name nothing that is missing, and time the layout exactly as the committed
# constraints do. $(1) level, $(2) constraint file, $(3) reference summary,
# $(4) name of the run. Prints a FAIL line for each fault and ends with 1.
HELPER_CALLS := ^[[:space:]]*source[[:space:]]|/opt/signoff|at_mean_arrival|mean_clock_arrival

define handoff_sdc_check
	failed=0; \
	if grep -n -E '$(HELPER_CALLS)' $(2) > $(HANDOFF_WORK)/$(4).helper.txt; then \
	  echo "FAIL helper: $(2) still calls the sign-off helper"; head -n 3 $(HANDOFF_WORK)/$(4).helper.txt; failed=1; \
	fi; \
	if ! ( $(call run_handoff_clean,FLOW_BLOCK=$(1) HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(2) \
	    HANDOFF_SUMMARY=$(HANDOFF_WORK)/$(4).txt,$(HANDOFF_WORK)/$(4).log,scripts/handoff_sdc.tcl) ); then \
	  echo "FAIL clean session: $(2) does not load on its own"; grep -m 3 '^Error' $(HANDOFF_WORK)/$(4).log; failed=1; \
	elif ! ( $(call no_unmatched_names,$(HANDOFF_WORK)/$(4).log) ); then \
	  echo "FAIL names: $(2) names what the design lacks"; failed=1; \
	elif ! diff $(3) $(HANDOFF_WORK)/$(4).txt > $(HANDOFF_WORK)/$(4).diff; then \
	  echo "FAIL timing: $(2) times the layout otherwise than the committed constraints"; \
	  head -n 6 $(HANDOFF_WORK)/$(4).diff; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "$(2): stands alone and times as the committed constraints"; fi; \
	test $$failed -eq 0
endef

HANDOFF_SDC_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode)))
handoff_sdc_run = ( $(call handoff_sdc_check,$(firstword $(subst ., ,$(1))),$(HANDOFF)/$(1).sdc,$(HANDOFF_WORK)/$(1).reference.txt,$(1).clean) )

check-handoff-sdc: $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF)/$(run).sdc)
	@status=0; $(foreach run,$(HANDOFF_SDC_RUNS),$(call handoff_sdc_run,$(run)) || status=1;) exit $$status

# A small constraint file that still sources the helper for a client budget.
# The check must name the helper line, and the clean session must refuse it.
BAD_HANDOFF_SDC := tests/cases/handoff_sources_helper.sdc
check-handoff-sdc-bad: $(HANDOFF)/rpr_mac.func.sdc
	@status=0; ( $(call handoff_sdc_check,rpr_mac,$(BAD_HANDOFF_SDC),$(HANDOFF_WORK)/rpr_mac.func.reference.txt,bad_sdc) ) \
	  > $(HANDOFF_WORK)/bad_sdc.txt || status=$$?; \
	  cat $(HANDOFF_WORK)/bad_sdc.txt; \
	  test $$status -eq 1 || { echo "the constraint check ended with $$status on the bad constraints"; exit 1; }
	@for fault in "helper" "clean session"; do \
	  grep -q "^FAIL $$fault" $(HANDOFF_WORK)/bad_sdc.txt || { echo "the constraint check missed: $$fault"; exit 1; }; \
	done
	@grep -q "the constraints source /opt/signoff/sdc.tcl" $(HANDOFF_WORK)/bad_sdc.log \
	  || { echo "the clean session did not stop at the helper"; exit 1; }
	@echo "the constraint check refuses constraints that source the helper"
