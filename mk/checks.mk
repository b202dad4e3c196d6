include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks

# MODELS AND SOURCES
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach memory,$(SRAMS),$(SRAM_VIEWS)/verilog/$(memory).v) \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_DEFINES := FUNCTIONAL

check_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

check_comma := ,

# The newest stage netlist of a level, from which the chains are read.
latest_netlist = $(firstword $(wildcard $(foreach stage,final route cts place global,$(BUILD)/$(1)/$(stage).v)))

# X PROPAGATION
# After reset with every clock running, no control output may be unknown.
# Each level runs as RTL and as its synthesized netlist, the top's linked
# with the partition's.
XPROP_RINGLET_NETLIST ?= $(BUILD)/rpr_ringlet/synth.v
XPROP_MAC_NETLIST ?= $(BUILD)/rpr_mac/synth.v
XPROP_RINGLET_PARAMETERS = $(if $(RINGLET_PARAMS),$(word 1,$(RINGLET_PARAMS))=$(word 2,$(RINGLET_PARAMS)))

# $(1) run name, $(2) bench top, $(3) sources, $(4) parameters
define xprop_run
	@mkdir -p $(CHECKS_DIR)/xprop
	@status=0; $(call simulate_check,$(2),$(3),$(4),$(KIT_DEFINES),,$(CHECKS_DIR)/xprop/$(1).log) || status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/xprop/$(1).log | sed 's/^/$(1): /'; \
	  test $$status -eq 0 && grep -q '^xprop: every control output known' $(CHECKS_DIR)/xprop/$(1).log \
	  || { tail -n 5 $(CHECKS_DIR)/xprop/$(1).log; echo "$(1): x propagation check failed (exit $$status)"; exit 1; }
endef

.PHONY: check-xprop-rpr_ringlet check-xprop-rpr_mac check-xprop-bad
check-xprop-rpr_ringlet: $(XPROP_RINGLET_NETLIST)
	$(call xprop_run,rpr_ringlet_rtl,xprop_ringlet_tb,$(call check_rtl,rpr_ringlet) scripts/xprop_ringlet_tb.sv,$(XPROP_RINGLET_PARAMETERS))
	$(call xprop_run,rpr_ringlet_netlist,xprop_ringlet_tb,$(XPROP_RINGLET_NETLIST) scripts/xprop_ringlet_tb.sv,)

check-xprop-rpr_mac: $(XPROP_MAC_NETLIST) $(XPROP_RINGLET_NETLIST)
	$(call xprop_run,rpr_mac_rtl,xprop_mac_tb,$(call check_rtl,rpr_mac) scripts/xprop_mac_tb.sv,)
	$(call xprop_run,rpr_mac_netlist,xprop_mac_tb,$(XPROP_MAC_NETLIST) $(XPROP_RINGLET_NETLIST) scripts/xprop_mac_tb.sv,)

# A reset synchronizer whose second stage samples itself leaves its domain
# unknown. The check must end with exit 1 and name the outputs behind it.
XPROP_BAD_OUTPUTS := add_credit fair_adv_valid fair_rcv_valid
check-xprop-bad:
	@mkdir -p $(CHECKS_DIR)/xprop
	@status=0; $(call simulate_check,xprop_ringlet_tb,$(subst rtl/lib/reset_sync.sv,tests/cases/xprop_reset_sync_slip.sv,\
	  $(call check_rtl,rpr_ringlet)) scripts/xprop_ringlet_tb.sv,$(XPROP_RINGLET_PARAMETERS),$(KIT_DEFINES),,\
	  $(CHECKS_DIR)/xprop/bad.log) || status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/xprop/bad.log; \
	  test $$status -eq 1 || { echo "the x propagation check ended with $$status on the bad reset synchronizer"; exit 1; }
	@for output in $(XPROP_BAD_OUTPUTS); do \
	  grep -q "^FAIL $$output" $(CHECKS_DIR)/xprop/bad.log || { echo "the x propagation check missed $$output"; exit 1; }; \
	done
	@echo "the x propagation check refuses the bad reset synchronizer"

# SCAN SHIFT
# A random pattern goes through every chain in test mode with scan enabled,
# and must leave each chain intact after exactly its length in shifts.
SCAN_RINGLET_NETLIST ?= $(call latest_netlist,rpr_ringlet)
SCAN_RINGLET_CHAINS ?= $(BUILD)/rpr_ringlet/scan_chains.tsv
SCAN_MAC_NETLIST ?= $(call latest_netlist,rpr_mac)
SCAN_MAC_CHAINS ?= $(BUILD)/rpr_mac/scan_chains.tsv
SCAN_SEED ?= 1

# $(1) run name, $(2) netlists, $(3) defines, $(4) chain tables, $(5) scan ports
define scan_simulate
	@mkdir -p $(CHECKS_DIR)/scan
	@for input in $(2) $(filter %.tsv,$(4)); do \
	  test -f $$input || { echo "scan shift $(1): $$input is missing"; exit 1; }; \
	done
	@rm -f $(CHECKS_DIR)/scan/$(1).response $(CHECKS_DIR)/scan/$(1).txt
	@cycles=$$(python3 scripts/scan_shift.py prepare $(4) --ports $(5) --seed $(SCAN_SEED) \
	  --pattern $(CHECKS_DIR)/scan/$(1).pattern) && \
	  $(call simulate_check,scan_shift_tb,$(2) scripts/scan_shift_tb.sv,CHAINS=$(5) CYCLES=$$cycles,\
	  $(KIT_DEFINES) $(3),+pattern=$(CHECKS_DIR)/scan/$(1).pattern +response=$(CHECKS_DIR)/scan/$(1).response,\
	  $(CHECKS_DIR)/scan/$(1).log) || { tail -n 5 $(CHECKS_DIR)/scan/$(1).log; echo "scan shift $(1): the simulation failed"; exit 1; }
endef

scan_judge = python3 scripts/scan_shift.py judge $(2) --ports $(3) --pattern $(CHECKS_DIR)/scan/$(1).pattern \
	--response $(CHECKS_DIR)/scan/$(1).response --report $(CHECKS_DIR)/scan/$(1).txt

SCAN_MAC_TABLES = --chains $(SCAN_MAC_CHAINS) --block-chains $(SCAN_RINGLET_CHAINS) \
	--block-offsets 0$(check_comma)4$(check_comma)8$(check_comma)12

.PHONY: check-scan-rpr_ringlet check-scan-rpr_mac check-scan-bad
check-scan-rpr_ringlet:
	$(call scan_simulate,rpr_ringlet,$(SCAN_RINGLET_NETLIST),,--chains $(SCAN_RINGLET_CHAINS),4)
	$(call scan_judge,rpr_ringlet,--chains $(SCAN_RINGLET_CHAINS),4)

# The partitions' chains leave the top on scan ports 4N to 4N+3.
check-scan-rpr_mac:
	$(call scan_simulate,rpr_mac,$(SCAN_MAC_NETLIST) $(SCAN_RINGLET_NETLIST),SCAN_TOP_MAC,$(SCAN_MAC_TABLES),20)
	$(call scan_judge,rpr_mac,$(SCAN_MAC_TABLES),20)

# The broken stand-in has a clock gate that test mode leaves shut (chain 1)
# and a flop whose scan enable is tied low (chain 2). Chains 0 and 3 must pass.
SCAN_BAD_CASE := tests/cases/scan_broken_chains
check-scan-bad:
	$(call scan_simulate,bad,$(SCAN_BAD_CASE).v,,--chains $(SCAN_BAD_CASE).tsv,4)
	@status=0; $(call scan_judge,bad,--chains $(SCAN_BAD_CASE).tsv,4) > /dev/null || status=$$?; \
	  cat $(CHECKS_DIR)/scan/bad.txt; \
	  test $$status -eq 1 || { echo "the scan shift check ended with $$status on the broken chains"; exit 1; }
	@grep -q '^FAIL chain 1 ' $(CHECKS_DIR)/scan/bad.txt && grep -q '^FAIL chain 2 ' $(CHECKS_DIR)/scan/bad.txt \
	  && grep -q '^PASS chain 0 ' $(CHECKS_DIR)/scan/bad.txt && grep -q '^PASS chain 3 ' $(CHECKS_DIR)/scan/bad.txt \
	  || { echo "the scan shift check did not single out chains 1 and 2"; exit 1; }
	@echo "the scan shift check refuses the broken chains"

# FLAT TIMING
# The top's netlist is linked with the partition's, and each level takes the
# parasitics that its own sign-off run extracted, corner by corner.
FLAT_TOP_RUN ?= $(BUILD)/signoff/rpr_mac
FLAT_BLOCK_RUN ?= $(BUILD)/signoff/rpr_ringlet
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BLOCK_NETLIST ?= $(FLAT_BLOCK_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_RUN)/parasitics
FLAT_BLOCK_PARASITICS ?= $(FLAT_BLOCK_RUN)/parasitics
FLAT_INSTANCES := u_ringlet0 u_ringlet1 u_ringlet2 u_ringlet3
FLAT_LIMITS := signoff/rpr_mac.limits.toml
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

# Skew and insertion delay from the block's ports (clock, skew, insertion, in ns).
CLOCK_TARGETS := core_clk 0.7 5.1 r*_rx_clk 0.5 4.6 tx_clk 0.5 4.6

# $(1) mode, $(2) corner, $(3) result file, $(4) partition parasitics. The
# parasitics are file patterns, which the session resolves to one file each.
flat_environment = FLAT_TOP=rpr_mac FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
	FLAT_TOP_SPEF="$(FLAT_TOP_PARASITICS)/$(strip $(2))*.spef" FLAT_BLOCK_SPEF="$(strip $(4))" \
	FLAT_SDC=constraints/rpr_mac.$(strip $(1)).sdc FLAT_LIMITS=$(FLAT_LIMITS) FLAT_RESULT=$(strip $(3))

flat_sources = --source "top netlist=$(FLAT_TOP_NETLIST)" --source "top parasitics=$(FLAT_TOP_PARASITICS)/CORNER*.spef" \
	--source "partition netlist=$(FLAT_BLOCK_NETLIST)" --source "partition parasitics=$(1)"

# $(1) script, $(2) sessions, $(3) partition parasitics with CORNER in place
# of the corner, $(4) folder of the results. A session that stops leaves no
# closing line in its result, which the report then refuses.
define flat_sessions
	@mkdir -p $(4)
	@for session in $(2); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  rm -f $(4)/$$session.txt; \
	  echo "flat session $$session"; \
	  $(call run_flat_session,$(1),$(4)/$$session.log,$(call flat_environment,$$mode,$$corner,\
	    $(4)/$$session.txt,$(subst CORNER,$$corner,$(3)))) \
	    || echo "flat session $$session ended with an error: $(4)/$$session.log"; \
	done
endef

.PHONY: check-flat-timing check-flat-timing-bad check-clock-targets check-clock-targets-bad
check-flat-timing:
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_SESSIONS),$(FLAT_BLOCK_PARASITICS)/CORNER*.spef,$(CHECKS_DIR)/flat)
	python3 scripts/flat_timing_report.py timing --top rpr_mac --limits $(FLAT_LIMITS) \
	  --results $(foreach session,$(FLAT_SESSIONS),$(CHECKS_DIR)/flat/$(session).txt) \
	  --expect $(subst _,:,$(FLAT_SESSIONS)) $(call flat_sources,$(FLAT_BLOCK_PARASITICS)/CORNER*.spef) \
	  --out $(CHECKS_DIR)/FLAT_TIMING.txt --resets $(CHECKS_DIR)/RESET_TIMING.txt

# Partitions read from a SPEF that holds only a port are left without
# parasitics, which the check must refuse rather than time as ideal wires.
FLAT_BAD_PARASITICS := tests/cases/flat_timing_ports_only.spef
check-flat-timing-bad:
	$(call flat_sessions,scripts/flat_timing.tcl,func_slow,$(FLAT_BAD_PARASITICS),$(CHECKS_DIR)/flat_bad)
	@status=0; python3 scripts/flat_timing_report.py timing --top rpr_mac --limits $(FLAT_LIMITS) \
	  --results $(CHECKS_DIR)/flat_bad/func_slow.txt --expect func:slow $(call flat_sources,$(FLAT_BAD_PARASITICS)) \
	  --out $(CHECKS_DIR)/flat_bad/FLAT_TIMING.txt --resets $(CHECKS_DIR)/flat_bad/RESET_TIMING.txt > /dev/null \
	  || status=$$?; \
	  grep '^problem' $(CHECKS_DIR)/flat_bad/FLAT_TIMING.txt; \
	  test $$status -eq 1 && grep -q '^problem: func slow: [0-9]* drivers without parasitics' \
	  $(CHECKS_DIR)/flat_bad/FLAT_TIMING.txt || { echo "flat timing did not refuse the missing parasitics"; exit 1; }
	@echo "flat timing refuses partitions without parasitics"

check-clock-targets:
	$(call flat_sessions,scripts/clock_targets.tcl,func_slow func_fast,$(FLAT_BLOCK_PARASITICS)/CORNER*.spef,$(CHECKS_DIR)/clocks)
	python3 scripts/flat_timing_report.py clocks --top rpr_mac --targets "$(CLOCK_TARGETS)" \
	  --results $(CHECKS_DIR)/clocks/func_slow.txt $(CHECKS_DIR)/clocks/func_fast.txt \
	  $(call flat_sources,$(FLAT_BLOCK_PARASITICS)/CORNER*.spef) --out $(CHECKS_DIR)/CLOCK_TARGETS.txt

# The measured latencies, judged against targets tighter than the tree can meet.
check-clock-targets-bad:
	@test -f $(CHECKS_DIR)/clocks/func_slow.txt -a -f $(CHECKS_DIR)/clocks/func_fast.txt \
	  || { echo "no measured latencies: run check-clock-targets first"; exit 1; }
	@status=0; python3 scripts/flat_timing_report.py clocks --top rpr_mac --targets tests/cases/clock_targets_tight.txt \
	  --results $(CHECKS_DIR)/clocks/func_slow.txt $(CHECKS_DIR)/clocks/func_fast.txt \
	  --out $(CHECKS_DIR)/clock_targets_bad.txt > /dev/null || status=$$?; \
	  grep '^problem' $(CHECKS_DIR)/clock_targets_bad.txt || true; \
	  test $$status -eq 1 && grep -q '^problem: core_clk: insertion' $(CHECKS_DIR)/clock_targets_bad.txt \
	  || { echo "the clock target check did not refuse core_clk against the tight targets"; exit 1; }
	@echo "the clock target check refuses targets that the tree misses"

# A session result whose derates were taken off and which lacks one domain's
# endpoint count must be refused for both.
FLAT_BAD_RESULT := tests/cases/flat_timing_no_derate.txt
.PHONY: check-flat-timing-report-bad
check-flat-timing-report-bad:
	@mkdir -p $(CHECKS_DIR)/flat_bad
	@status=0; python3 scripts/flat_timing_report.py timing --top rpr_mac --limits $(FLAT_LIMITS) \
	  --results $(FLAT_BAD_RESULT) --expect func:slow --out $(CHECKS_DIR)/flat_bad/REPORT_TIMING.txt \
	  --resets $(CHECKS_DIR)/flat_bad/REPORT_RESETS.txt > /dev/null || status=$$?; \
	  grep '^problem' $(CHECKS_DIR)/flat_bad/REPORT_TIMING.txt; \
	  test $$status -eq 1 && grep -q '^problem: r2_tx slow: no endpoint count' $(CHECKS_DIR)/flat_bad/REPORT_TIMING.txt \
	  && grep -q '^problem: func slow: derate late 1.000 early 1.000' $(CHECKS_DIR)/flat_bad/REPORT_TIMING.txt \
	  || { echo "the flat timing report did not refuse the missing derate and endpoint count"; exit 1; }
	@echo "the flat timing report refuses a result without derates or endpoint counts"

# RESET RESULTS
# The reset results are written from the flat run's reset lines, each level's
# sign-off report and the bench's RESTART lines of the clock stop and
# out-of-service runs. RESULTS_NAMES gives run names as PATH=NAME, and the
# document is written only with them, so that it always names its runs.
RESULTS_FLAT ?= $(CHECKS_DIR)
RESULTS_SIGNOFF ?= $(BUILD)/signoff/rpr_ringlet $(BUILD)/signoff/rpr_mac
RESULTS_NAMES ?=
RESULTS_OUT ?= doc/reset_results.rst
RESTART_RUNS ?= clock_stop-3 oos-4
RESTART_LOGS ?= $(foreach run,$(RESTART_RUNS),$(CHECKS_DIR)/restart/$(run).log)

RESTART_SOURCES = $(call check_rtl,rpr_mac) \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rpr_mac.json"))["bench"]["files"]))')
RESTART_PERIOD = $(shell python3 -c 'import json; print(json.load(open("designs/rpr_mac.json"))["clocks"][0]["period_ns"])')

# $* is TEST-SEED, run as the sign-off bench runs it, with the core period last.
$(CHECKS_DIR)/restart/%.log: FORCE
	@mkdir -p $(@D)
	@echo "bench run $*"
	@$(call simulate_check,rpr_mac_tb,$(RESTART_SOURCES),,$(KIT_DEFINES),\
	  +test=$(firstword $(subst -, ,$*)) +seed=$(lastword $(subst -, ,$*)) +period_ns=$(RESTART_PERIOD),$@) \
	  || { tail -n 5 $@; echo "bench run $* failed"; exit 1; }

.PHONY: reset-results check-reset-results-bad check-reset-results-lines
reset-results: $(RESTART_LOGS)
	@test "$(RESULTS_OUT)" != doc/reset_results.rst || test -n "$(RESULTS_NAMES)" \
	  || { echo "reset-results: give RESULTS_NAMES (PATH=RUN ...) to write doc/reset_results.rst"; exit 1; }
	python3 scripts/reset_results.py --flat $(RESULTS_FLAT) --signoff $(RESULTS_SIGNOFF) \
	  --bench-logs $(RESTART_LOGS) $(addprefix --name ,$(RESULTS_NAMES)) --out $(RESULTS_OUT)

# Hand-written RESTART lines with a loss, a duplicate, a late restart, a
# missing receive stop and an unknown clock must each be refused.
RESTART_BAD_FAULTS := "unparsed line" "no restart of ringlet 3 after its receive" "0 lost, 1 duplicated" \
	"2 lost, 0 duplicated" "after 530 periods"
check-reset-results-bad:
	@mkdir -p $(CHECKS_DIR)/restart_bad
	@status=0; python3 scripts/reset_results.py --bench-logs tests/cases/restart_lines_bad.log \
	  --out $(CHECKS_DIR)/restart_bad/reset_results.rst 2> $(CHECKS_DIR)/restart_bad/problems.txt || status=$$?; \
	  cat $(CHECKS_DIR)/restart_bad/problems.txt; \
	  test $$status -eq 1 || { echo "the reset results ended with $$status on the bad RESTART lines"; exit 1; }
	@for fault in $(RESTART_BAD_FAULTS); do \
	  grep -q "^problem: .*$$fault" $(CHECKS_DIR)/restart_bad/problems.txt \
	  || { echo "the reset results missed: $$fault"; exit 1; }; \
	done
	@echo "the reset results refuse the bad RESTART lines"

# The hand-written log holds one RESTART line for each ringlet and kind of
# stop, all within their limits, so it must pass with eight rows.
check-reset-results-lines:
	@mkdir -p $(CHECKS_DIR)/restart_lines
	python3 scripts/reset_results.py --bench-logs tests/cases/restart_lines.log \
	  --out $(CHECKS_DIR)/restart_lines/reset_results.rst
	@test $$(grep -c '^     - pass$$' $(CHECKS_DIR)/restart_lines/reset_results.rst) -eq 8 \
	  || { echo "the reset results did not pass the eight RESTART lines"; exit 1; }
	@echo "the reset results read the eight RESTART lines"

# PARTNER RATE EDGE
# The first core edge after a partition's transmit release whose partner rate
# is sent, measured at the partition's pins over random clock phases: 500
# transmit-only releases and 500 joint core and transmit releases per seed,
# each against the edge derived from the crossing's handshake.
# PARTNER_EDGE_ARGS=+hold_core=N makes each reset a pulse of N core clocks.
PARTNER_EDGE_SEEDS ?= 1 2 3
PARTNER_EDGE_TRIALS ?= 1000
PARTNER_EDGE_ARGS ?=

.PHONY: partner-edge
partner-edge:
	@mkdir -p $(CHECKS_DIR)/partner_edge
	@for seed in $(PARTNER_EDGE_SEEDS); do \
	  log=$(CHECKS_DIR)/partner_edge/seed$$seed.log; \
	  $(call simulate_check,partner_edge_tb,$(call check_rtl,rpr_ringlet) tb/rpr_tb_pkg.sv scripts/partner_edge_tb.sv,,$(KIT_DEFINES),\
	    +seed=$$seed +trials=$(PARTNER_EDGE_TRIALS) $(PARTNER_EDGE_ARGS),$$log) || { tail -n 5 $$log; echo "partner edge seed $$seed: simulation failed"; exit 1; }; \
	  grep -E '^PARTNER (mode [a-z+]+:|derivation)' $$log | sed "s/^/seed $$seed: /"; \
	  grep -q '^PARTNER PASS' $$log && ! grep -q '^PARTNER FAIL' $$log \
	    || { grep '^PARTNER FAIL' $$log; echo "partner edge seed $$seed: failed"; exit 1; }; \
	done

# CROSSING SETTLE
# The partner-rate crossing alone, with the partition's reset synchronizers,
# at the specified periods: random single, joint, overlapping and repeated
# reset pulses per trial, and the core edge after the last release from which
# both links run for good. The bound is the top's mask, edge 66 counted from
# the core request's rise. A link that leaves RUN with no reset behind it is a
# chase and fails the check.
XING_SETTLE_SEEDS ?= 1 2 3 4
XING_SETTLE_TRIALS ?= 20000
XING_SETTLE_MASK ?= 66
XING_SETTLE_SOURCES := rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/xing_link.sv rtl/lib/clock_gate.sv rtl/lib/async_fifo.sv \
	tb/models/sg13g2_slgcp_1.v scripts/xing_settle_tb.sv

# $(1) seed, $(2) trials, $(3) mask edge, $(4) log
xing_settle_run = $(call simulate_check,xing_settle_tb,$(XING_SETTLE_SOURCES),,,+seed=$(1) +trials=$(2) +mask_edge=$(3),$(4)) \
	|| { tail -n 5 $(4); echo "crossing settle seed $(1): simulation failed"; exit 1; }

.PHONY: xing-settle xing-settle-bad
xing-settle:
	@mkdir -p $(CHECKS_DIR)/xing_settle
	@for seed in $(XING_SETTLE_SEEDS); do \
	  log=$(CHECKS_DIR)/xing_settle/seed$$seed.log; \
	  $(call xing_settle_run,$$seed,$(XING_SETTLE_TRIALS),$(XING_SETTLE_MASK),$$log); \
	  grep -E '^XING (settle|worst|state|chases|periods)' $$log | sed "s/^/seed $$seed: /"; \
	  grep -q '^XING PASS' $$log && ! grep -q '^XING FAIL' $$log \
	    || { grep -m 20 -E '^XING (FAIL|LATE|CHASE)' $$log; echo "crossing settle seed $$seed: failed"; exit 1; }; \
	done

# A bound of edge 12, below most measured settle times, must fail.
XING_SETTLE_BAD_MASK := 12
xing-settle-bad:
	@mkdir -p $(CHECKS_DIR)/xing_settle
	@$(call xing_settle_run,1,600,$(XING_SETTLE_BAD_MASK),$(CHECKS_DIR)/xing_settle/bad.log)
	@grep '^XING FAIL' $(CHECKS_DIR)/xing_settle/bad.log \
	  && grep -q '^XING LATE: .* past edge $(XING_SETTLE_BAD_MASK)$$' $(CHECKS_DIR)/xing_settle/bad.log \
	  && ! grep -q '^XING PASS' $(CHECKS_DIR)/xing_settle/bad.log \
	  || { echo "the crossing settle check passed a bound of edge $(XING_SETTLE_BAD_MASK)"; exit 1; }
	@echo "the crossing settle check refuses a bound of edge $(XING_SETTLE_BAD_MASK)"

# CELLS BY UNIT
# Each level's synthesized netlist, counted by unit against the sign-off run
# that read it, is written into the plan between its markers. UNIT_RUN_NAMES
# names the runs as LEVEL=NAME.
UNIT_RUNS ?= $(BUILD)/signoff
UNIT_RUN_NAMES ?=
UNIT_ORDER := rlt_rx_if rlt_rx_parse rlt_rx_cross rlt_tx_intake rlt_ptq rlt_stq rlt_add_stage rlt_fair_cross \
	rlt_shaper rlt_fairness rlt_tx_sel rlt_tx_if rlt_copy rlt_ring_node rlt_tx \
	mac_axis_in mac_add_buf mac_rcv_buf mac_axis_out mac_ring_master mac_regs mac_fair_xchg mac_clkrst
unit_run_name = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(UNIT_RUN_NAMES))),$(UNIT_RUNS)/$(1))

# $(1) level, $(2) cell types of other levels
define unit_count
	@mkdir -p $(CHECKS_DIR)/units
	python3 scripts/unit_counts.py count --netlist $(BUILD)/$(1)/synth.v --cells $(BUILD)/$(1)/synth.cells.txt \
	  --design designs/$(1).json --liberty $(SLOW_LIB) $(SRAM_SLOW) --report $(UNIT_RUNS)/$(1)/report.json \
	  --run $(call unit_run_name,$(1)) $(if $(2),--boundaries $(2)) --out $(CHECKS_DIR)/units/$(1).json
endef

.PHONY: unit-counts check-unit-counts-bad
unit-counts:
	$(call unit_count,rpr_ringlet,)
	$(call unit_count,rpr_mac,rpr_ringlet)
	python3 scripts/unit_counts.py place --levels $(CHECKS_DIR)/units/rpr_ringlet.json $(CHECKS_DIR)/units/rpr_mac.json \
	  --order $(UNIT_ORDER) --plan doc/plan.rst

# The partition's netlist counted against the top's sign-off report must be
# refused, both for the netlist and for its totals.
check-unit-counts-bad:
	@mkdir -p $(CHECKS_DIR)/units_bad
	@status=0; python3 scripts/unit_counts.py count --netlist $(BUILD)/rpr_ringlet/synth.v \
	  --cells $(BUILD)/rpr_ringlet/synth.cells.txt --design designs/rpr_ringlet.json --liberty $(SLOW_LIB) $(SRAM_SLOW) \
	  --report $(UNIT_RUNS)/rpr_mac/report.json --run bad --out $(CHECKS_DIR)/units_bad/rpr_ringlet.json \
	  2> $(CHECKS_DIR)/units_bad/problems.txt || status=$$?; \
	  cat $(CHECKS_DIR)/units_bad/problems.txt; \
	  test $$status -eq 1 && grep -q '^problem: .* is not the netlist that' $(CHECKS_DIR)/units_bad/problems.txt \
	  && grep -q '^problem: registers: 6634 counted' $(CHECKS_DIR)/units_bad/problems.txt \
	  || { echo "the unit counts did not refuse the partition's netlist against the top's report"; exit 1; }
	@echo "the unit counts refuse a netlist that the sign-off report did not read"

# BENCH SEED SWEEP
# Every listed test of one bench, once for each seed of SWEEP_SEEDS, with the
# listed extra plusargs and then_seed one above the seed. The runs go side by
# side, each pinned to one of SWEEP_CORES. Not part of CI.
SWEEP_CONFIG ?= signoff/rpr_ringlet.toml
SWEEP_TOP    ?= rpr_ringlet_tb
SWEEP_SEEDS  ?= 1-30
SWEEP_CORES  ?= 9-14
SWEEP_OUT    ?= $(BUILD)/sweep/$(SWEEP_TOP)
SWEEP_MODELS  = $(foreach memory,$(SRAMS),$(SRAM_VIEWS)/verilog/$(memory).v) \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench-sweep
bench-sweep:
	python3 scripts/bench_sweep.py --config $(SWEEP_CONFIG) --top $(SWEEP_TOP) --seeds $(SWEEP_SEEDS) \
	  --cores $(SWEEP_CORES) --out $(SWEEP_OUT) --sim "$(call sweep_simulator,$(SWEEP_TOP))"

# SPARE CELLS
# Each level's spares by region and kind in its routed layout, its final and
# hand-off netlists and its GDS, and none in a scan chain. The hand-off
# netlists are built first, so this runs after 'make handoff' or builds them.
# The rules below are expanded here, before mk/handoff.mk is read, so the
# hand-off folder is named here too.
HANDOFF ?= $(BUILD)/handoff
SPARE_COUNTS = python3 scripts/spare_counts.py --lef $(CELL_LEF)
define spare_rules
.PHONY: spare-counts-$(1)
spare-counts-$(1): $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1).v
	@mkdir -p $(CHECKS_DIR)
	$(SPARE_COUNTS) --level $(1) --def $(BUILD)/$(1)/final.def --netlist final=$(BUILD)/$(1)/final.v \
	  --netlist handoff=$(HANDOFF)/$(1).v --gds $(BUILD)/$(1)/final.gds --chains $(BUILD)/$(1)/scan_chains.tsv \
	  | tee $(CHECKS_DIR)/spares_$(1).txt
endef
$(foreach level,rpr_ringlet rpr_mac,$(eval $(call spare_rules,$(level))))
.PHONY: spare-counts
spare-counts: spare-counts-rpr_ringlet spare-counts-rpr_mac

# A copy of the partition's layout with one spare moved a site, a netlist
# without another and a chain table that holds a third must be refused for
# each, by a clean verdict (exit 1).
BAD_SPARE_FAULTS := "gds: no sg13g2_inv_2 at the place of spare_add_000_inv" "bad: spare_core_001_inv is missing" \
	"scan: spare_receive_009_sdfrbpq is in chain 0"
.PHONY: check-spare-counts-bad
check-spare-counts-bad: $(BUILD)/rpr_ringlet/final.gds
	@mkdir -p $(CHECKS_DIR)/spares_bad
	awk '$$2 == "spare_add_000_inv" && $$5 == "PLACED" { $$7 += 480; print "    " $$0; next } { print }' \
	  $(BUILD)/rpr_ringlet/final.def > $(CHECKS_DIR)/spares_bad/final.def
	grep -v 'spare_core_001_inv ' $(BUILD)/rpr_ringlet/final.v > $(CHECKS_DIR)/spares_bad/final.v
	{ cat $(BUILD)/rpr_ringlet/scan_chains.tsv; printf '0\t9999\tspare_receive_009_sdfrbpq\trx_clk\t0\t0\n'; } \
	  > $(CHECKS_DIR)/spares_bad/scan_chains.tsv
	@status=0; $(SPARE_COUNTS) --level rpr_ringlet --def $(CHECKS_DIR)/spares_bad/final.def \
	  --netlist bad=$(CHECKS_DIR)/spares_bad/final.v --gds $(BUILD)/rpr_ringlet/final.gds \
	  --chains $(CHECKS_DIR)/spares_bad/scan_chains.tsv > $(CHECKS_DIR)/spares_bad/result.txt || status=$$?; \
	  tail -n 5 $(CHECKS_DIR)/spares_bad/result.txt; \
	  test $$status -eq 1 || { echo "the spare count ended with $$status on the bad copies"; exit 1; }
	@for fault in $(BAD_SPARE_FAULTS); do \
	  grep -q "^FAIL $$fault" $(CHECKS_DIR)/spares_bad/result.txt || { echo "the spare count missed: $$fault"; exit 1; }; \
	done
	@echo "the spare count refuses the bad copies"
