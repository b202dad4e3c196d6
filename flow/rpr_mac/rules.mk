include tools/equiv.mk

# TOP LEVEL
# The four partitions are black boxes in the top's synthesis and layout. They
# take the abstract and timing views that the partition's flow writes.
MAC_RTL       := $(call rtl_files,rpr_mac,)
RINGLET_VIEWS ?= $(BUILD)/rpr_ringlet/views
export RINGLET_VIEWS
MAC_SRAM      := RM_IHPSG13_1P_512x64_c2_bm_bist
# Synthesis takes the partitions without their views, so that it runs the
# same from a clean checkout, where the views do not exist yet, as later.
MAC_LIBS      := $(SRAM_VIEWS)/lib/$(MAC_SRAM)_slow_1p08V_125C.lib
MAC_LEFS      := $(CELL_LEF) $(SRAM_VIEWS)/lef/$(MAC_SRAM).lef

$(BUILD)/rpr_mac/synth.stamp: $(MAC_RTL) constraints/rpr_mac.func.sdc tools/synth.tcl FORCE
	$(call stamp,$@,$(MAC_RTL) constraints/rpr_mac.func.sdc tools/synth.tcl $(MAC_LIBS),)

$(BUILD)/rpr_mac/synth.v: $(BUILD)/rpr_mac/synth.stamp
	rm -rf $(BUILD)/rpr_mac/stages
	cd $(ROOT) && SYNTH_TOP=rpr_mac SYNTH_OUT=$(BUILD)/rpr_mac SYNTH_RTL="$(MAC_RTL)" SYNTH_PARAMETERS="" \
	SYNTH_BLACKBOXES=rpr_ringlet SYNTH_SDC=constraints/rpr_mac.func.sdc SYNTH_CELL_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIBS="$(MAC_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(MAC_LEFS)" \
	$(call synthesize,$(BUILD)/rpr_mac)
	@test "$$(grep -c '^ *rpr_ringlet ' $(BUILD)/rpr_mac/synth.v)" = 4 \
	  || { echo "synthesis did not keep the four partitions as black boxes"; exit 1; }

$(eval $(call stage_rules,rpr_mac,floorplan,synth,$(wildcard flow/lib/*.tcl) flow/rpr_mac/setup.tcl tools/tools.mk \
	flow/rpr_mac/floorplan.tcl flow/rpr_mac/pdn.tcl flow/rpr_mac/pin_order_11.tsv scripts/scan_swap.tcl constraints/rpr_mac.func.sdc \
	$(RINGLET_VIEWS)/rpr_ringlet.lef $(wildcard $(RINGLET_VIEWS)/rpr_ringlet_slow.lib)))
$(eval $(call stage_rules,rpr_mac,global,floorplan,flow/rpr_mac/global.tcl flow/lib/spares.tcl scripts/scan_stitch.tcl))
$(eval $(call stage_rules,rpr_mac,place,global,flow/rpr_mac/place.tcl))
$(eval $(call stage_rules,rpr_mac,cts,place,flow/rpr_mac/cts.tcl))
$(eval $(call stage_rules,rpr_mac,route,cts,flow/rpr_mac/route.tcl))
$(eval $(call stage_rules,rpr_mac,eco,route,flow/lib/eco.tcl))
$(eval $(call stage_rules,rpr_mac,final,eco,flow/rpr_mac/final.tcl))

# TOP GDS
# The partitions' and SRAMs' own layouts go under the top's empty cells.
# KLayout takes LEF paths from the DEF's folder, so they are given whole.
RINGLET_GDS ?= $(BUILD)/rpr_ringlet/final.gds
MAC_GDS     := $(CELL_GDS) $(SRAM_VIEWS)/gds/$(MAC_SRAM).gds

# The partition's abstract gives the stream its size, without which a
# mirrored copy lands one partition width off.
RINGLET_LEF ?= $(RINGLET_VIEWS)/rpr_ringlet.lef

$(BUILD)/rpr_mac/final.gds: $(BUILD)/rpr_mac/final.odb flow/rpr_mac/gds.py $(RINGLET_GDS) $(RINGLET_LEF)
	$(STREAM_EXE) -zz -rd def_file=$(BUILD)/rpr_mac/final.def -rd gds_file=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files="$(abspath $(TECH_LEF) $(MAC_LEFS) $(RINGLET_LEF))" -rd gds_files="$(MAC_GDS)" -rd block_gds="$(RINGLET_GDS)" \
	  -r flow/rpr_mac/gds.py > $(BUILD)/rpr_mac/gds.log 2>&1
	@! grep 'creating dummy macro' $(BUILD)/rpr_mac/gds.log || { rm -f $@; echo "the stream lacks an abstract"; exit 1; }

$(BUILD)/rpr_mac/final.png: $(BUILD)/rpr_mac/final.odb flow/lib/picture.tcl
	$(call run_viewer,rpr_mac,final)

$(BUILD)/rpr_mac/place.png: $(BUILD)/rpr_mac/place.odb flow/lib/picture.tcl
	$(call run_viewer,rpr_mac,place)

# CLOCK ARRIVALS
# The tree's insertion delay at the partitions' clock pins and the top's
# registers, one corner a session, on the extracted final database.
$(BUILD)/rpr_mac/final.clock_%.txt: $(BUILD)/rpr_mac/final.odb flow/rpr_mac/clock_report.tcl
	$(call run_layout_script,FLOW_CORNER=$*,$(BUILD)/rpr_mac/final.clock_$*.log,flow/rpr_mac/clock_report.tcl) > /dev/null

.PHONY: clocks-rpr_mac
clocks-rpr_mac: $(BUILD)/rpr_mac/final.clock_slow.txt $(BUILD)/rpr_mac/final.clock_fast.txt

.PHONY: synth-rpr_mac floorplan-rpr_mac global-rpr_mac place-rpr_mac cts-rpr_mac route-rpr_mac final-rpr_mac
synth-rpr_mac: $(BUILD)/rpr_mac/synth.v
floorplan-rpr_mac: $(BUILD)/rpr_mac/floorplan.odb
global-rpr_mac: $(BUILD)/rpr_mac/global.odb
place-rpr_mac: $(BUILD)/rpr_mac/place.odb
cts-rpr_mac: $(BUILD)/rpr_mac/cts.odb
route-rpr_mac: $(BUILD)/rpr_mac/route.odb
final-rpr_mac: $(BUILD)/rpr_mac/final.odb $(BUILD)/rpr_mac/final.gds

# PLACED DESIGN CHECKS
# $(1) block, $(2) stage. Fails on a constraint that names nothing, a macro
# that is loose, off the grid, outside the die or overlapping, or a supply pin
# left open. Unconstrained endpoints are judged by the early sign-off run on
# the same placement, which knows the exempt ones (forwarded clock outputs,
# inputs bounded by set_max_delay).
define placed_check
.PHONY: check-placed-$(1)
check-placed-$(1): $(BUILD)/$(1)/$(2).odb
	$$(call run_layout_script,CHECK_BLOCK=$(1) CHECK_STAGE=$(2),$(BUILD)/$(1)/$(2).checks.log,scripts/ci_placed_checks.tcl) > /dev/null
	@$$(call no_unmatched_names,$(BUILD)/$(1)/$(2).checks.log)
	@grep -q "^placed checks: pass" $(BUILD)/$(1)/$(2).checks.log
endef
$(eval $(call placed_check,rpr_ringlet,global))
$(eval $(call placed_check,rpr_mac,place))

# A copy of the placed partition, in which tests/cases/spares_broken.tcl
# empties the add region, frees a receive gate and a transmit tie cell, sets a
# receive flop dont_touch, cuts a core input from its tie and wires a core
# output to the next spare, must be refused for each fault by a clean verdict.
BAD_PLACED_FAULTS := "spares: region add has none" "spare gates are not dont_touch" "spare flops are dont_touch" \
	"spare tie cells are not dont_touch" "spare inputs are not on a tie cell" "spare outputs drive a load"
.PHONY: check-placed-bad
check-placed-bad: $(BUILD)/rpr_ringlet/global.odb
	@mkdir -p $(BUILD)/checks
	$(call run_layout_script,BAD_SOURCE=$< BAD_OUT=$(BUILD)/checks/spares_broken.odb,$(BUILD)/checks/spares_broken.log,\
	  tests/cases/spares_broken.tcl) > /dev/null
	$(call run_layout_script,CHECK_BLOCK=rpr_ringlet CHECK_STAGE=global CHECK_DB=$(BUILD)/checks/spares_broken.odb,\
	  $(BUILD)/checks/spares_broken.checks.log,scripts/ci_placed_checks.tcl) > /dev/null
	@grep "^placed checks:" $(BUILD)/checks/spares_broken.checks.log
	@grep -q "^placed checks: [0-9]* failed" $(BUILD)/checks/spares_broken.checks.log \
	  || { echo "the placed checks gave no verdict on the broken spares"; exit 1; }
	@for fault in $(BAD_PLACED_FAULTS); do \
	  grep -q "^placed checks: FAIL .*$$fault" $(BUILD)/checks/spares_broken.checks.log \
	    || { echo "the placed checks missed: $$fault"; exit 1; }; \
	done
	@echo "the placed checks refuse the broken spares"

# CONTINUOUS INTEGRATION
# Each step runs on its own and leaves a result file, so one failure does not
# hide the others. Mutants cost most of the time; CI_MUTANTS=0 leaves them
# out of a local run.
CI_MUTANTS ?= 1
CI_STEPS := signoff-rpr_ringlet signoff-rpr_mac $(if $(filter 1,$(CI_MUTANTS)),mutants-rpr_ringlet mutants-rpr_mac) \
	place-rpr_ringlet equiv-rpr_ringlet early-rpr_ringlet early-rpr_mac floorplan-rpr_ringlet pins-rpr_ringlet

.PHONY: ci ci-tools $(addprefix ci-step-,$(CI_STEPS))
ci-tools:
	@echo $(ci_tool_names)

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@failed=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-step-$$step > $(BUILD)/ci/$$step.log 2>&1; then result=pass; \
	  else result=fail; failed=1; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(BUILD)/ci/$$step.result; \
	  echo "$$result  $$step  ($$(( $$(date +%s) - start )) s)"; \
	  if [ $$result = fail ]; then tail -n 15 $(BUILD)/ci/$$step.log | sed 's/^/    /'; fi; \
	done; exit $$failed

define signoff_steps
ci-step-signoff-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage --out $(BUILD)/ci/signoff-$(1)

ci-step-mutants-$(1):
	signoff run signoff/$(1).toml --only mutants --out $(BUILD)/ci/mutants-$(1)
endef
$(foreach level,rpr_ringlet rpr_mac,$(eval $(call signoff_steps,$(level))))

ci-step-place-rpr_ringlet:
	$(MAKE) --no-print-directory ci-place-rpr_ringlet
	$(MAKE) --no-print-directory check-placed-rpr_ringlet

ci-step-equiv-rpr_ringlet:
	$(MAKE) --no-print-directory equiv-rpr_ringlet

ci-step-early-rpr_ringlet: $(BUILD)/rpr_ringlet/global.odb
	signoff run signoff/rpr_ringlet.toml --early $(BUILD)/rpr_ringlet/global.def --out $(BUILD)/ci/early-rpr_ringlet

ci-step-early-rpr_mac: $(BUILD)/rpr_mac/synth.v
	signoff run signoff/rpr_mac.toml --early $(BUILD)/rpr_mac/synth.v --out $(BUILD)/ci/early-rpr_mac

ci-step-floorplan-rpr_ringlet:
	$(MAKE) --no-print-directory check-floorplan-rpr_ringlet

ci-step-pins-rpr_ringlet:
	$(MAKE) --no-print-directory check-pins-rpr_ringlet
