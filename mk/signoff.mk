# SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each level,
# partition first because the top's check of levels reads its verdict, then
# the project's own checks on those runs. One whole run at a time. Each run's
# main figures are judged against the committed record, runs/signoff.csv.
# The reset results go to build/ here; 'make reset-results RESULTS_NAMES=...'
# writes the document.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-floorplan-rpr_ringlet check-floorplan-rpr_mac check-xprop-rpr_ringlet check-xprop-rpr_mac \
	check-scan-rpr_ringlet check-scan-rpr_mac check-flat-timing check-clock-targets reset-results

.PHONY: signoff
signoff: final-rpr_ringlet views-rpr_ringlet final-rpr_mac
	@case " $(SIGNOFF_FLAGS) " in *" --record "*) echo "make signoff judges against the record; record with make signoff-record"; exit 1;; esac
	@failed=0; \
	signoff run signoff/rpr_ringlet.toml --out $(SIGNOFF_OUT)/rpr_ringlet $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/rpr_mac.toml --out $(SIGNOFF_OUT)/rpr_mac $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory FLAT_TOP_RUN=$(SIGNOFF_OUT)/rpr_mac FLAT_BLOCK_RUN=$(SIGNOFF_OUT)/rpr_ringlet \
	    RESULTS_OUT=$(CHECKS_DIR)/reset_results.rst $$check || { echo "failed: $$check"; failed=1; }; \
	done; \
	exit $$failed

# RECORD
# A separate, deliberate step, only after a reviewed change that moves the
# main figures: whole runs of both levels with --record rewrite
# runs/signoff.csv, which is then committed with the reason in its commit
# message. Every other run, 'make signoff' among them, is judged against it.
# The runs go where 'make signoff' puts them, because the top's levels check
# reads the partition's verdict from there.
.PHONY: signoff-record
signoff-record: final-rpr_ringlet views-rpr_ringlet final-rpr_mac
	signoff run signoff/rpr_ringlet.toml --out $(SIGNOFF_OUT)/rpr_ringlet --record
	signoff run signoff/rpr_mac.toml --out $(SIGNOFF_OUT)/rpr_mac --record
	@git diff --stat -- runs/signoff.csv
	@echo "runs/signoff.csv rewritten: commit it with the change that moved the figures"

# README PICTURE
# A small copy of the top's layout picture, committed with the README.
doc/images/rpr_mac.png: $(BUILD)/rpr_mac/final.png
	convert $< -resize 420x -strip PNG8:$@

# The placed top of a release before its routing, for its records.
doc/images/rpr_mac_place.png: $(BUILD)/rpr_mac/place.png
	convert $< -resize 420x -strip PNG8:$@

# The placed top of release 1.2 at its RTL freeze.
doc/images/rpr_mac_place_12.png: $(BUILD)/rpr_mac/place.png
	convert $< -resize 420x -strip PNG8:$@
