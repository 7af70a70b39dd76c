# ------------------------------------------------------------------
# fast_src.mk   Speed grade sources and benches at 842 ps
# ------------------------------------------------------------------

# The speed grade keeps the release 1.2 RTL and cases and changes only
# its benches, by its own patch on a copy of the release 1.2 sources.
FAST_BENCH_PATCH := eco/dmap_fast_bench.patch
FAST_SRC         := $(BUILD)/fast/src
FAST_CONFIG      := signoff/dmap_fast.toml
FAST_TB_PERIOD   := 0.842

# ==================================================================
# Sources of the speed grade
# ==================================================================

$(eval $(call stage_stamp,fast_src,$(FAST_BENCH_PATCH),))

$(FAST_SRC)/applied: $(STAMPS)/fast_src.stamp $(V12_SRC)/applied
	rm -rf $(FAST_SRC)
	mkdir -p $(dir $(FAST_SRC))
	cp -r $(V12_SRC) $(FAST_SRC)
	rm -f $(FAST_SRC)/applied
	patch -d $(FAST_SRC) -p1 --quiet --no-backup-if-mismatch < $(FAST_BENCH_PATCH)
	touch $@

fast-src: $(FAST_SRC)/applied

.PHONY: fast-src

# ==================================================================
# Bench runs
# ==================================================================

FAST_TB_DIR         := $(BUILD)/fast_bench
FAST_TB_RTL         := $(patsubst $(V12_SRC)/%,%,$(V12_RTL_FILES))
FAST_TB_MODELS      := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
                       models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v
FAST_TB_RUNS        := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' eco/design_fast.json)
FAST_TB_GATING_RUNS := traffic reset scan

# Sign-off builds the bench of eco/design_fast.json and runs all twelve
# runs at 842 ps.
fast-bench: fast-src
	$(SIGNOFF) run $(FAST_CONFIG) --only design,bench -j 4 --out $(FAST_TB_DIR)/signoff-842

# The main and gating benches in four states from SOURCES, at
# BENCH_PERIOD_NS, with their logs in BENCH_DIR
fast-four-state-runs:
	@mkdir -p $(BENCH_DIR)
	@cd $(SOURCES) && \
	    $(call four_state_runs,dmap_tb,$(FAST_TB_RTL) $(FAST_TB_MODELS) tb/dmap_tb.sv,$(MAIN_RUNS),); \
	    $(call four_state_runs,dmap_gating_tb,$(FAST_TB_RTL) $(FAST_TB_MODELS) tb/dmap_gating_tb.sv,$(GATING_RUNS),gating_); \
	    test -z "$$failed" || { grep -h "ERROR" $(BENCH_DIR)/*.log | head -n 5; exit 1; }

# $(call fast_four_state,SOURCES,LOG FOLDER,PERIOD,MAIN RUNS,GATING RUNS)
fast_four_state = $(MAKE) -s fast-four-state-runs SOURCES=$(CURDIR)/$(1) \
    BENCH_DIR=$(CURDIR)/$(2) BENCH_PERIOD_NS=$(3) MAIN_RUNS="$(4)" GATING_RUNS="$(5)"

# Every run of both benches at 941 and 842 ps, and the lookup run at the
# ends of the range
fast-bench-periods: fast-src
	@status=0; \
	    for period in 0.941 $(FAST_TB_PERIOD); do \
	        echo "period $$period ns"; \
	        $(call fast_four_state,$(FAST_SRC),$(FAST_TB_DIR)/periods/$$period,$$period,$(FAST_TB_RUNS),$(FAST_TB_GATING_RUNS)) \
	            || status=1; \
	    done; \
	    for period in 0.800 1.000; do \
	        echo "period $$period ns"; \
	        $(call fast_four_state,$(FAST_SRC),$(FAST_TB_DIR)/periods/$$period,$$period,lookup,) || status=1; \
	    done; \
	    exit $$status

.PHONY: fast-bench fast-four-state-runs fast-bench-periods

# ==================================================================
# Time-out trials against their faults
# ==================================================================

# Each fault is applied to a copy of the speed grade's sources, and the
# lookup run must fail on it with the message of the patch's expect line
# at 941 and at 842 ps. The release 1.2 bench itself must still fail
# lookup at 842 ps.
FAST_TB_FAULTS      := lookup_timeout_at_read lookup_timeout_early
FAST_TB_FAULT_DIR   := $(FAST_TB_DIR)/faults
FAST_TB_ORIGIN_FAIL := lookup: no cfg_clk edge between the time-out edge and the edge after it

fast-bench-faults: fast-src
	@for fault in $(FAST_TB_FAULTS); do \
	    rm -rf $(FAST_TB_FAULT_DIR)/$$fault; \
	    mkdir -p $(FAST_TB_FAULT_DIR)/$$fault; \
	    cp -r $(FAST_SRC) $(FAST_TB_FAULT_DIR)/$$fault/src; \
	    patch -d $(FAST_TB_FAULT_DIR)/$$fault/src -p1 --quiet --no-backup-if-mismatch < tests/faults/$$fault.patch || exit 1; \
	    sed -n 's/^expect: //p' tests/faults/$$fault.patch > $(FAST_TB_FAULT_DIR)/$$fault/expect; \
	    for period in 0.941 $(FAST_TB_PERIOD); do \
	        log=$(FAST_TB_FAULT_DIR)/$$fault/check-$$period.log; \
	        $(CHECK_EXPECT_FAILURE) $(FAST_TB_FAULT_DIR)/$$fault/expect $$log \
	            $(call fast_four_state,$(FAST_TB_FAULT_DIR)/$$fault/src,$(FAST_TB_FAULT_DIR)/$$fault/$$period,$$period,lookup,) \
	            > /dev/null || { echo "$$fault at $$period ns: FAIL the lookup run did not fail as expected, see $$log"; exit 1; }; \
	        printf '%-24s %s ns  fails: %s\n' $$fault $$period "$$(grep -h -m 1 ERROR $$log)"; \
	    done; \
	done
	@mkdir -p $(FAST_TB_DIR)/release_1_2
	@echo '$(FAST_TB_ORIGIN_FAIL)' > $(FAST_TB_DIR)/release_1_2/expect
	@log=$(FAST_TB_DIR)/release_1_2/check.log; \
	    $(CHECK_EXPECT_FAILURE) $(FAST_TB_DIR)/release_1_2/expect $$log \
	        $(call fast_four_state,$(V12_SRC),$(FAST_TB_DIR)/release_1_2/runs,$(FAST_TB_PERIOD),lookup,) \
	        > /dev/null || { echo "release 1.2 bench: FAIL its lookup run did not fail as expected, see $$log"; exit 1; }; \
	    printf '%-24s %s ns  fails: %s\n' release_1_2_bench $(FAST_TB_PERIOD) "$$(grep -h -m 1 ERROR $$log)"
	@echo "fast-bench-faults: PASS the lookup run failed on every fault and on the release 1.2 bench"

.PHONY: fast-bench-faults

# ==================================================================
# Reset runs in four states and scan shift
# ==================================================================

# The project checks run from the patched sources, whose reset bench
# takes the period, on the final netlist and chain record of the speed
# grade. The scan bench shifts at its own 10 ns and has no main period.
FAST_TB_CELLS   := $(FAST_TB_DIR)/cells/cells.f
FAST_TB_NETLIST  = $(FAST_DIR)/final.v
FAST_TB_CHAINS   = $(FAST_DIR)/scan_chains.txt

$(FAST_TB_CELLS): $(CHECK_SCRIPT)/cell_models.sh
	$(CHECK_SCRIPT)/cell_models.sh $(CURDIR)/$(dir $@)

# $(call fast_xstate,LABEL,DIR,FILES) from within the patched sources
fast_xstate = env SIMULATE='$(call check_simulation,dmap_xcheck_tb) +period_ns=$(FAST_TB_PERIOD)' \
    $(CURDIR)/$(CHECK_SCRIPT)/xstate.sh $(1) $(CURDIR)/$(2) $(CURDIR)/$(FAST_TB_CELLS) $(3)

fast-xstate: fast-src $(FAST_TB_CELLS)
	@cd $(FAST_SRC) && status=0; \
	    $(call fast_xstate,rtl,$(FAST_TB_DIR)/xstate,$(FAST_TB_RTL)) || status=1; \
	    $(call fast_xstate,netlist,$(FAST_TB_DIR)/xstate,$(CURDIR)/$(FAST_TB_NETLIST)) || status=1; \
	    exit $$status

# Must fail at 842 ps on the release 1.2 RTL without the lane valid reset
fast-xstate-selftest: fast-src $(FAST_TB_CELLS)
	@$(CHECK_BAD_INPUT) reset $(FAST_SRC)/rtl $(FAST_TB_DIR)/selftest/rtl
	@cd $(FAST_SRC) && $(CURDIR)/$(CHECK_EXPECT_FAILURE) $(CURDIR)/$(FAST_TB_DIR)/selftest/rtl.expect \
	    $(CURDIR)/$(FAST_TB_DIR)/selftest/xstate.log \
	    $(call fast_xstate,selftest,$(FAST_TB_DIR)/selftest/xstate, \
	        $(addprefix $(CURDIR)/$(FAST_TB_DIR)/selftest/,$(FAST_TB_RTL)))

fast-scan: fast-src $(FAST_TB_CELLS)
	@cd $(FAST_SRC) && env SIMULATE='$(call check_simulation,dmap_scan_tb)' \
	    $(CURDIR)/$(CHECK_SCRIPT)/scan.sh $(CURDIR)/$(FAST_TB_DIR)/scan $(CURDIR)/$(FAST_TB_CELLS) \
	    $(CURDIR)/$(FAST_TB_NETLIST) $(CURDIR)/$(FAST_TB_CHAINS)

.PHONY: fast-xstate fast-xstate-selftest fast-scan

# ==================================================================
# Sources of sign-off
# ==================================================================

# Sign-off builds nothing, so the patched sources and the cases of every
# extra bench of the speed grade are made first. Each bench's own make
# file adds its cases here.
fast-bench-sources: fast-src edge-bench-cases llr-dim-cases

.PHONY: fast-bench-sources
