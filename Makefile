ROOT  := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

# KIT
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LEFS  := $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
SRAM_SLOW  := $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
CELL_GDS   := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS   := $(foreach m,$(SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)

# RTL
# A level's file list is its design description, else the library and its own folder.
rtl_files = $(shell test -f designs/$(1).json \
	&& python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json \
	|| echo rtl/lib/rpr_pkg.sv $(filter-out rtl/lib/rpr_pkg.sv,$(wildcard rtl/lib/*.sv)) $(2))

RINGLET_RTL    := $(call rtl_files,rpr_ringlet,rtl/ringlet/rlt_cfg_pkg.sv $(filter-out rtl/ringlet/rlt_cfg_pkg.sv,$(wildcard rtl/ringlet/*.sv)))
# No overrides: synthesis takes the RTL's parameter defaults, as sign-off does.
RINGLET_PARAMS :=

# CONTENT STAMPS
# A stamp holds the sum of a stage's inputs and of the stamp before it. It is
# rewritten only when that sum changes, so a stage reruns on a change of content
# and never on a new date alone.
define stamp
	@mkdir -p $(dir $(1))
	@( cat $(2) /dev/null; echo '$(3)' ) | sha256sum > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: FORCE
FORCE:

# LAYOUT STAGES
# $(1) block, $(2) stage, $(3) stage before, $(4) its own scripts. The database
# of the stage before is an input by date too, so a removed one is made again.
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).stamp FORCE
	$$(call stamp,$$@,$$< $(4),)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp $(if $(filter synth,$(3)),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(3).odb)
	$$(call run_layout,$(1),$(2))
endef

# The abstract and timing views come from this stage's database.
VIEWS_STAGE ?= final

# BLOCK RULES
# $(1) block, $(2) RTL files, $(3) parameters
define block_rules
$(BUILD)/$(1)/synth.stamp: $(2) constraints/$(1).func.sdc tools/synth.tcl FORCE
	$$(call stamp,$$@,$(2) constraints/$(1).func.sdc tools/synth.tcl,$(3))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	rm -rf $(BUILD)/$(1)/stages
	cd $(ROOT) && SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_RTL="$(2)" SYNTH_PARAMETERS="$(3)" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_CELL_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(SRAM_SLOW)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	$$(call synthesize,$(BUILD)/$(1))

# Logic cells leave out macros, ties and buffers, as sign-off counts them.
$(BUILD)/$(1)/synth.counts.txt: $(BUILD)/$(1)/synth.v
	awk '/^ +[0-9]+ +[0-9.]+ +(sg13g2|RM_)/ { all += $$$$1; \
	  if ($$$$3 ~ /^RM_/) macros += $$$$1; else if ($$$$3 ~ /_(buf|tiehi|tielo)/) spare += $$$$1 } \
	  END { printf "cells %d\nmacros %d\nbuffers and ties %d\nlogic cells %d\nlogic cells with buffers and ties %d\n", \
	  all, macros, spare, all - macros - spare, all - macros }' $(BUILD)/$(1)/synth.cells.txt > $$@

$(call stage_rules,$(1),floorplan,synth,flow/lib/run.tcl flow/lib/procs.tcl flow/$(1)/setup.tcl tools/tools.mk flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/pin_order_11.tsv scripts/scan_swap.tcl constraints/$(1).func.sdc)
$(call stage_rules,$(1),global,floorplan,flow/$(1)/global.tcl flow/lib/spares.tcl scripts/scan_stitch.tcl)
$(call stage_rules,$(1),place,global,flow/$(1)/place.tcl)
$(call stage_rules,$(1),cts,place,flow/$(1)/cts.tcl)
$(call stage_rules,$(1),route,cts,flow/$(1)/route.tcl)
$(call stage_rules,$(1),eco,route,flow/lib/eco.tcl)
$(call stage_rules,$(1),final,eco,flow/$(1)/final.tcl)

# GDS
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/lib/gds.py
	$$(call run_stream,$(BUILD)/$(1)/final.def,$$@,$(PLATFORM)/sg13g2.map,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_GDS) $(SRAM_GDS))

# VIEWS
# Timing views are written from the functional constraints without their
# driving cells, which write_timing_model would count into every arc.
$(BUILD)/$(1)/views/$(1).sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/$$(VIEWS_STAGE).odb $(BUILD)/$(1)/views/$(1).sdc flow/lib/views.tcl
	$$(call run_views,$(1),$$(VIEWS_STAGE),$$*)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib

.PHONY: views-$(1)
views-$(1): $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/lib/picture.tcl
	$$(call run_viewer,$(1),$$*)

.PHONY: synth-$(1) floorplan-$(1) ci-place-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth.counts.txt
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
ci-place-$(1): $(BUILD)/$(1)/global.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
endef

$(eval $(call block_rules,rpr_ringlet,$(RINGLET_RTL),$(RINGLET_PARAMS)))

# SLACK BY MODE
# Setup of one stage at the slow corner, in each mode in a session of its own
# ('make slack-LEVEL', SLACK_STAGE=place by default).
SLACK_STAGE ?= place
SLACK_MODES := func shift
define slack_rules
.PHONY: slack-$(1)
slack-$(1): $(BUILD)/$(1)/$(SLACK_STAGE).odb flow/lib/mode_timing.tcl
	$(foreach mode,$(SLACK_MODES),$$(call run_layout_script,FLOW_BLOCK=$(1) FLOW_STAGE=$(SLACK_STAGE) FLOW_MODE=$(mode),\
	  $(BUILD)/$(1)/$(SLACK_STAGE).$(mode).slack.log,flow/lib/mode_timing.tcl) > /dev/null;)
	@cat $(foreach mode,$(SLACK_MODES),$(BUILD)/$(1)/$(SLACK_STAGE).$(mode).slack.txt)
endef
$(foreach level,rpr_ringlet rpr_mac,$(eval $(call slack_rules,$(level))))

# CHECKS
.PHONY: check-floorplan-rpr_ringlet check-floorplan-bad
check-floorplan-rpr_ringlet: $(BUILD)/rpr_ringlet/global.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/rpr_ringlet/global.def --settings flow/rpr_ringlet/setup.tcl

# SUPPLY FEED POINTS
# Both sign-off configurations take their feed points from the top's routed
# DEF, the partition's from the vias that feed its straps.
# They are written again, and committed, whenever the die changes size.
.PHONY: feed-points
feed-points: $(BUILD)/rpr_mac/final.odb
	python3 scripts/feed_points.py --def $(BUILD)/rpr_mac/final.def --config signoff/rpr_mac.toml \
	  --partition-config signoff/rpr_ringlet.toml --partition-lef $(BUILD)/rpr_ringlet/views/rpr_ringlet.lef

# The top's routed layout, measured against its floorplan targets. An earlier
# stage can stand in (MAC_FLOORPLAN_STAGE=place).
MAC_FLOORPLAN_STAGE ?= final
.PHONY: check-floorplan-rpr_mac check-floorplan-rpr_mac-bad
MAC_FLOORPLAN_CHECK = python3 scripts/check_mac_floorplan.py --settings flow/rpr_mac/setup.tcl \
	--ringlet-lef $(BUILD)/rpr_ringlet/views/rpr_ringlet.lef
check-floorplan-rpr_mac: $(BUILD)/rpr_mac/$(MAC_FLOORPLAN_STAGE).odb
	$(MAC_FLOORPLAN_CHECK) --def $(BUILD)/rpr_mac/$(MAC_FLOORPLAN_STAGE).def

# A copy of that layout with u_ringlet1 unmirrored, one SRAM of the lower row
# flipped, r1_rxd[0] moved to the west edge, a channel limit under the built
# channels, the north band's spares renamed to a region that does not exist
# and one south spare moved up into the SRAM rows (y 450 um) must be refused
# for each of these faults.
BAD_MAC_FLOORPLAN_FAULTS := "partition orientation: u_ringlet1" "SRAM orientation" "pin side: r1_rxd\[0\]" "channel" \
	"spares: region north has none" "spare place: spare_south_000_inv"
check-floorplan-rpr_mac-bad: $(BUILD)/rpr_mac/$(MAC_FLOORPLAN_STAGE).odb
	@mkdir -p $(BUILD)/checks
	sed -e 's/^\(    - u_ringlet1 rpr_ringlet + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' \
	  -e '0,/RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \1 \2 ) FS ;/' \
	  -e '/^    - r1_rxd\[0\] /,/\(PLACED\|FIXED\)/s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) )/\1 ( 360 \2 )/' \
	  -e 's/spare_north_/spare_roof_/g' \
	  -e 's/^\(    - spare_south_000_inv sg13g2_inv_2 + PLACED ( [0-9]*\) [0-9]* )/\1 450000 )/' \
	  $(BUILD)/rpr_mac/$(MAC_FLOORPLAN_STAGE).def > $(BUILD)/checks/bad_mac.def
	@status=0; $(MAC_FLOORPLAN_CHECK) --def $(BUILD)/checks/bad_mac.def --channel-limit 30 \
	  > $(BUILD)/checks/bad_mac_floorplan.txt || status=$$?; cat $(BUILD)/checks/bad_mac_floorplan.txt; \
	  test $$status -eq 1 || { echo "the top floorplan check ended with $$status on the bad layout"; exit 1; }
	@for fault in $(BAD_MAC_FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$fault" $(BUILD)/checks/bad_mac_floorplan.txt || { echo "the top floorplan check missed: $$fault"; exit 1; }; \
	done
	@echo "the top floorplan check refuses the bad layout"

# The kept bad floorplan must be refused for its known faults, and by a clean
# verdict (exit 1), not by a crash. Its spares leave two regions empty, a
# spare input open, another on a port and a spare output driving a flop.
BAD_FLOORPLAN_FAULTS := "macro orientation" "macro order" "keep-out" "pin side" "supply symmetry" "ring pins" "scan chain 0: clocked by" \
	"spares: region transmit has none" "spares: region add has none" "spares: region receive has no inv" \
	"spare tie: spare_receive_000_nand2 B is open" "spare tie: spare_core_000_inv A is not on a tie cell" \
	"spare output: spare_core_000_inv Y"
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@status=0; python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --settings flow/rpr_ringlet/setup.tcl \
	  > $(BUILD)/checks/bad_floorplan.txt || status=$$?; cat $(BUILD)/checks/bad_floorplan.txt; \
	  test $$status -eq 1 || { echo "the floorplan check ended with $$status on the bad floorplan"; exit 1; }
	@for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$fault" $(BUILD)/checks/bad_floorplan.txt || { echo "the floorplan check missed: $$fault"; exit 1; }; \
	done
	@grep -v spare_ tests/cases/bad_floorplan.def > $(BUILD)/checks/bad_floorplan_no_spares.def
	@python3 scripts/check_floorplan.py --def $(BUILD)/checks/bad_floorplan_no_spares.def --settings flow/rpr_ringlet/setup.tcl \
	  > $(BUILD)/checks/bad_floorplan_no_spares.txt || true
	@grep -q "^FAIL spares: none in the layout" $(BUILD)/checks/bad_floorplan_no_spares.txt \
	  || { echo "the floorplan check missed a layout without spares"; exit 1; }
	@echo "the floorplan check refuses the bad floorplan"

-include flow/rpr_mac/rules.mk

# MODELS AND THE PROJECT'S OWN CHECKS
include $(sort $(wildcard mk/*.mk))
