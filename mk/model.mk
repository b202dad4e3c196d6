MODEL_DIR      ?= build/model
MODEL_THREADS  ?= 4
MODEL_SECONDS  ?= 300
RUMUR          ?= rumur
MODEL_CC       ?= gcc
MODEL_CFLAGS   ?= -O2 -mcx16
PYTHON         ?= python3

MURPHI_MODELS  := crossing crossing_staging tx_select cfg_load
# Negative controls: each must stop at its own error (see MODEL_EXPECT below).
FAIL_MODELS    := crossing_view_down crossing_staging_view_down crossing_staging_held \
                  tx_select_stale tx_select_shared_a cfg_load_ack_cleared

.PHONY: model model-reference model-setup
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# Once per machine: rumur from Debian, pytest from PyPI
model-setup:
	apt-get install -y rumur
	$(PYTHON) -m pip install pytest

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MURPHI_MODELS)) \
         $(addsuffix .fail,$(FAIL_MODELS)))

model-reference:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider tests

# MODEL SOURCES
# Variants are the same model with one constant changed.
$(MODEL_DIR)/crossing.m: murphi/crossing.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/crossing_staging.m: murphi/crossing.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  ADD_STAGING: false;/  ADD_STAGING: true;/' $< > $@
	grep -q '^  ADD_STAGING: true;' $@

$(MODEL_DIR)/crossing_view_down.m: murphi/crossing.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  VIEW_AFTER_RESET_RUN: true;/  VIEW_AFTER_RESET_RUN: false;/' $< > $@
	grep -q '^  VIEW_AFTER_RESET_RUN: false;' $@

$(MODEL_DIR)/crossing_staging_view_down.m: murphi/crossing.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  ADD_STAGING: false;/  ADD_STAGING: true;/' \
	    -e 's/^  VIEW_AFTER_RESET_RUN: true;/  VIEW_AFTER_RESET_RUN: false;/' $< > $@
	grep -q '^  ADD_STAGING: true;' $@
	grep -q '^  VIEW_AFTER_RESET_RUN: false;' $@

$(MODEL_DIR)/crossing_staging_held.m: murphi/crossing.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  ADD_STAGING: false;/  ADD_STAGING: true;/' \
	    -e 's/^  HOLDS_EMPTIED: true;/  HOLDS_EMPTIED: false;/' $< > $@
	grep -q '^  ADD_STAGING: true;' $@
	grep -q '^  HOLDS_EMPTIED: false;' $@

$(MODEL_DIR)/tx_select.m: murphi/tx_select.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/tx_select_stale.m: murphi/tx_select.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  SAME_CYCLE_CREDIT: true;/  SAME_CYCLE_CREDIT: false;/' $< > $@
	grep -q '^  SAME_CYCLE_CREDIT: false;' $@

$(MODEL_DIR)/tx_select_shared_a.m: murphi/tx_select.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  SEPARATE_A: true;/  SEPARATE_A: false;/' $< > $@
	grep -q '^  SEPARATE_A: false;' $@

$(MODEL_DIR)/cfg_load.m: murphi/cfg_load.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/cfg_load_ack_cleared.m: murphi/cfg_load.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  RESET_CLEARS_ACK: false;/  RESET_CLEARS_ACK: true;/' $< > $@
	grep -q '^  RESET_CLEARS_ACK: true;' $@

# ERRORS THE NEGATIVE CONTROLS MUST STOP AT
$(MODEL_DIR)/crossing_view_down.fail: MODEL_EXPECT = entry overwritten before it was read
$(MODEL_DIR)/crossing_staging_view_down.fail: MODEL_EXPECT = entry read twice or before it was written
$(MODEL_DIR)/crossing_staging_held.fail: MODEL_EXPECT = credits and held words never exceed the free staging entries
$(MODEL_DIR)/tx_select_stale.fail: MODEL_EXPECT = A0 frame started without credit
$(MODEL_DIR)/tx_select_shared_a.fail: MODEL_EXPECT = A0 frame with credit left waiting behind another class
$(MODEL_DIR)/cfg_load_ack_cleared.fail: MODEL_EXPECT = domain takes the held word while the ring changes it

# CHECKERS
# tx_select has no liveness property, so a state without successors is an error
# there. The others end in states that only stutter and check progress by liveness.
$(MODEL_DIR)/tx_select.c $(MODEL_DIR)/tx_select_stale.c $(MODEL_DIR)/tx_select_shared_a.c: MODEL_DEADLOCK = stuck
# One thread makes the search breadth first and the first error the same each run.
$(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(FAIL_MODELS))): MODEL_THREADS = 1
MODEL_DEADLOCK ?= off

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, run make model-setup"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on exit status 0 with the checker's own "No error found".
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	start=$$(date +%s); \
	status=0; timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	echo "$* exit $$status in $$(( $$(date +%s) - start )) s" | tee -a $(MODEL_DIR)/$*.log; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$*.log \
	  || { grep -A3 -m1 -E 'error trace for|violated' $(MODEL_DIR)/$*.log; exit 1; }
	touch $@

# A negative control passes only if the checker ran to its end (exit status 1,
# no time-out) and stopped at the error named for it.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	rm -f $@
	test -n '$(MODEL_EXPECT)' || { echo "$*: no expected error given"; exit 1; }
	start=$$(date +%s); \
	status=0; timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	echo "$* exit $$status in $$(( $$(date +%s) - start )) s" | tee -a $(MODEL_DIR)/$*.log; \
	test $$status -eq 1 && grep -q 'error trace for' $(MODEL_DIR)/$*.log \
	  && grep -A3 'error trace for' $(MODEL_DIR)/$*.log | grep -qF '$(MODEL_EXPECT)' \
	  || { echo "$*: expected the checker to stop at: $(MODEL_EXPECT)"; exit 1; }
	touch $@
