include tools/scripts.mk

# HAND-OFF VIEWS
# GDS, abstract, Liberty by corner, netlist, parasitics, constraints by mode
# and the pin order of the block, gathered in build/handoff/.
HANDOFF := $(BUILD)/handoff

$(BUILD)/rpr_mac/handoff/rpr_mac.v: $(BUILD)/rpr_mac/final.odb scripts/handoff.tcl
	$(call run_script,rpr_mac,$(BUILD)/rpr_mac/handoff.log,scripts/handoff.tcl)

$(BUILD)/rpr_mac/views/rpr_mac.sdc: constraints/rpr_mac.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/rpr_mac/views/rpr_mac_%.lib: $(BUILD)/rpr_mac/final.odb $(BUILD)/rpr_mac/views/rpr_mac.sdc flow/lib/views.tcl
	$(call run_views,rpr_mac,final,$*)

.PHONY: handoff
handoff: final-rpr_mac $(BUILD)/rpr_mac/handoff/rpr_mac.v \
	$(foreach corner,slow typical fast,$(BUILD)/rpr_mac/views/rpr_mac_$(corner).lib)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/rpr_mac/final.gds $(BUILD)/rpr_mac/views/rpr_mac.lef $(BUILD)/rpr_mac/views/rpr_mac_*.lib $(HANDOFF)/
	cp $(BUILD)/rpr_mac/handoff/rpr_mac.v $(BUILD)/rpr_mac/handoff/rpr_mac.spef $(HANDOFF)/
	cp constraints/rpr_mac.func.sdc constraints/rpr_mac.shift.sdc $(HANDOFF)/
	python3 scripts/pin_order.py $(BUILD)/rpr_mac/final.def $(HANDOFF)/rpr_mac.pins.tsv

# SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each level,
# partition first because the top's check of levels reads its verdict, then
# the project's own checks. One whole run at a time.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff
signoff: final-rpr_ringlet views-rpr_ringlet final-rpr_mac
	@failed=0; \
	signoff run signoff/rpr_ringlet.toml --out $(SIGNOFF_OUT)/rpr_ringlet || failed=1; \
	signoff run signoff/rpr_mac.toml --out $(SIGNOFF_OUT)/rpr_mac || failed=1; \
	for check in check-floorplan-rpr_ringlet check-floorplan-rpr_mac check-xprop-rpr_ringlet check-xprop-rpr_mac check-scan-rpr_ringlet \
	    check-scan-rpr_mac check-flat-timing check-clock-targets handoff; do \
	  $(MAKE) --no-print-directory FLAT_TOP_RUN=$(SIGNOFF_OUT)/rpr_mac FLAT_BLOCK_RUN=$(SIGNOFF_OUT)/rpr_ringlet \
	    $$check || { echo "failed: $$check"; failed=1; }; \
	done; \
	exit $$failed

# README PICTURE
# A small copy of the top's layout picture, committed with the README.
doc/images/rpr_mac.png: $(BUILD)/rpr_mac/final.png
	convert $< -resize 420x -strip PNG8:$@
