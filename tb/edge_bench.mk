# ------------------------------------------------------------------
# edge_bench.mk   Control edge bench of the speed grade
# ------------------------------------------------------------------

EDGE_DIR     := $(BUILD)/edge_bench
EDGE_CASES   := $(EDGE_DIR)/cases
EDGE_LOGS    := $(EDGE_DIR)/logs
EDGE_BENCH   := tb/dmap_edge_tb.sv
EDGE_RUNS    := bin_shift bin_offset prior_1 prior_3 prior_5 prior_7 rate \
                freeze_accumulate freeze_table preload
EDGE_PERIODS := 0.941 0.842
EDGE_TIMEOUT ?= 300
EDGE_JOBS    ?= $(THREADS)

# The release 1.2 RTL of the speed grade's design description, with the
# macro and cell models that sign-off takes
EDGE_RTL     := $(shell sed -n '/"files"/,/]/p' eco/design_fast.json | grep -o 'build/eco12/src/rtl/[a-z_0-9]*\.v')
EDGE_MODELS  := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
                models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

# $(call edge_runs,FILE LIST,RUNS,PERIODS,LOG PREFIX,EXTRA PLUSARGS) runs
# the bench once per run and period and sets failed when one does not pass
edge_runs = for period in $(3); do for run in $(2); do \
	    log=$(EDGE_LOGS)/$(4)$$run-$$period.log; \
	    start=$$(date +%s%N); \
	    timeout $(EDGE_TIMEOUT) $(call check_simulation,dmap_edge_tb) -f $(1) \
	        +test=$$run +period_ns=$$period $(5) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    printf '%-34s %4d.%02d s  %s\n' $(4)$$run-$$period $$((ms / 1000)) $$((ms % 1000 / 10)) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; done

# ==================================================================
# Cases
# ==================================================================

$(EDGE_CASES)/done: tests/gen_edge_cases.py $(V12_SRC)/applied
	rm -rf $(EDGE_CASES)
	mkdir -p $(EDGE_DIR)
	$(PYTHON) tests/gen_edge_cases.py --jobs $(EDGE_JOBS) --out $(EDGE_CASES) > $(EDGE_DIR)/gen_edge_cases.log 2>&1 \
	    || { cat $(EDGE_DIR)/gen_edge_cases.log; exit 1; }
	cat $(EDGE_DIR)/gen_edge_cases.log
	touch $@

$(EDGE_DIR)/files.f: eco/design_fast.json $(V12_SRC)/applied
	mkdir -p $(EDGE_DIR)
	printf '%s\n' $(EDGE_RTL) $(EDGE_MODELS) $(EDGE_BENCH) > $@

edge-bench-cases: $(EDGE_CASES)/done

# ==================================================================
# Runs at both clock periods
# ==================================================================

edge-bench: $(EDGE_CASES)/done $(EDGE_DIR)/files.f
	@mkdir -p $(EDGE_LOGS)
	@$(call edge_runs,$(EDGE_DIR)/files.f,$(EDGE_RUNS),$(EDGE_PERIODS),,); \
	test -z "$$failed"

# The long variant for CI: every run at eight cfg_clk phases and three
# further probe starts, which moves the access edge over the modelled range
# against both the traffic and the clk grid.
EDGE_SWEEP_PHASES := 233.5 733.5 1233.5 1733.5 2233.5 2733.5 3233.5 3733.5
EDGE_SWEEP_SHIFTS := 1 2 3

$(EDGE_DIR)/sweep/shift%/done: tests/gen_edge_cases.py $(V12_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tests/gen_edge_cases.py --jobs $(EDGE_JOBS) --shift $* --out $(@D) > $(@D)/gen_edge_cases.log 2>&1 \
	    || { cat $(@D)/gen_edge_cases.log; exit 1; }
	touch $@

edge-bench-sweep: $(EDGE_CASES)/done $(EDGE_DIR)/files.f \
                  $(foreach shift,$(EDGE_SWEEP_SHIFTS),$(EDGE_DIR)/sweep/shift$(shift)/done)
	@mkdir -p $(EDGE_LOGS)/sweep
	@for phase in $(EDGE_SWEEP_PHASES); do \
	    $(call edge_runs,$(EDGE_DIR)/files.f,$(EDGE_RUNS),$(EDGE_PERIODS),sweep/phase$$phase-,+cfg_phase_ps=$$phase); \
	done; \
	for shift in $(EDGE_SWEEP_SHIFTS); do \
	    $(call edge_runs,$(EDGE_DIR)/files.f,$(EDGE_RUNS),$(EDGE_PERIODS),sweep/shift$$shift-,+cases=$(EDGE_DIR)/sweep/shift$$shift/); \
	done; \
	test -z "$$failed"

# ==================================================================
# Faults
# ==================================================================

# Each patch under tests/faults/edge_* moves one field by one edge in a
# copy of the release 1.2 RTL. Its header names the run that must catch
# it (run:) and the message that the run must print (expect:). The target
# passes only when that run fails with that message at both periods.
EDGE_FAULTS := $(patsubst tests/faults/edge_%.patch,%,$(wildcard tests/faults/edge_*.patch))

$(EDGE_DIR)/faults/%/files.f: tests/faults/edge_%.patch $(V12_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(V12_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	sed -n 's/^expect: //p' $< > $(@D)/expect
	echo 'BENCH FAIL' >> $(@D)/expect
	sed -n 's/^run: //p' $< > $(@D)/run
	printf '%s\n' $(patsubst build/eco12/src/rtl/%,$(@D)/rtl/%,$(EDGE_RTL)) \
	    $(EDGE_MODELS) $(EDGE_BENCH) > $@

edge-bench-faults: $(EDGE_CASES)/done $(foreach fault,$(EDGE_FAULTS),$(EDGE_DIR)/faults/$(fault)/files.f)
	@for fault in $(EDGE_FAULTS); do \
	    folder=$(EDGE_DIR)/faults/$$fault; \
	    for period in $(EDGE_PERIODS); do \
	        printf '%-26s %s  ' $$fault $$period; \
	        $(CHECK_EXPECT_FAILURE) $$folder/expect $$folder/$$period.log \
	            timeout $(EDGE_TIMEOUT) $(call check_simulation,dmap_edge_tb) -f $$folder/files.f \
	            +test=$$(cat $$folder/run) +period_ns=$$period || failed=1; \
	    done; \
	done; \
	test -z "$$failed"

# ==================================================================
# Cross-check on the freeze faults of the scale unit bench
# ==================================================================

# Every run on each fault, at both periods. The target lists the runs
# that fail and passes in any case, because the bench is not required to
# catch these faults.
EDGE_CROSS := scale_freeze_accumulate_write scale_freeze_table_entry

$(EDGE_DIR)/cross/%/files.f: tests/faults/%.patch $(V12_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(V12_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	printf '%s\n' $(patsubst build/eco12/src/rtl/%,$(@D)/rtl/%,$(EDGE_RTL)) \
	    $(EDGE_MODELS) $(EDGE_BENCH) > $@

edge-bench-cross: $(EDGE_CASES)/done $(foreach fault,$(EDGE_CROSS),$(EDGE_DIR)/cross/$(fault)/files.f)
	@mkdir -p $(EDGE_LOGS)/cross
	@for fault in $(EDGE_CROSS); do \
	    $(call edge_runs,$(EDGE_DIR)/cross/$$fault/files.f,$(EDGE_RUNS),$(EDGE_PERIODS),cross/$$fault-,); \
	done

.PHONY: edge-bench-cases edge-bench edge-bench-sweep edge-bench-faults edge-bench-cross
