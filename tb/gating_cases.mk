# ------------------------------------------------------------------
# gating_cases.mk   Clock gating case bench and its faults
# ------------------------------------------------------------------

CASES_DIR     := $(BUILD)/gating_cases
CASES_LOGS    := $(CASES_DIR)/logs
CASES_FAULTS  := $(CASES_DIR)/faults
CASES_BENCH   := tb/dmap_gating_cases_tb.sv
CASES_RUNS    := preload_abandon lookup_repeat test_shift
CASES_PERIODS := 0.842 0.941
CASES_TIMEOUT ?= 300

# The speed grade's RTL in the order of its design description, and the
# macro and cell models that sign-off takes
CASES_RTL     := $(patsubst build/eco12/src/rtl/%,%,$(shell sed -n '/"files"/,/]/p' eco/design_fast.json \
                   | grep -o 'build/eco12/src/rtl/[a-z_0-9]*\.v'))
CASES_MODELS  := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
                 models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

# $(call cases_files,RTL FOLDER) is the file list of the bench
cases_files = $(addprefix $(1)/,$(CASES_RTL)) $(CASES_MODELS) $(CASES_BENCH)

# $(call cases_command,FILE LIST,RUN,PERIOD) runs the bench in four states
cases_command = timeout $(CASES_TIMEOUT) $(call check_simulation,dmap_gating_cases_tb) -f $(1) \
    +test=$(2) +period_ns=$(3)

# ==================================================================
# Runs at both clock periods
# ==================================================================

$(CASES_DIR)/files.f: eco/design_fast.json $(FAST_SRC)/applied
	mkdir -p $(CASES_DIR)
	printf '%s\n' $(call cases_files,$(FAST_SRC)/rtl) > $@

gating-cases-bench: $(CASES_DIR)/files.f
	@mkdir -p $(CASES_LOGS)
	@for period in $(CASES_PERIODS); do for run in $(CASES_RUNS); do \
	    log=$(CASES_LOGS)/$$run-$$period.log; \
	    start=$$(date +%s%N); \
	    $(call cases_command,$(CASES_DIR)/files.f,$$run,$$period) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    printf '%-24s %4d.%02d s  %s\n' $$run-$$period $$((ms / 1000)) $$((ms % 1000 / 10)) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; done; \
	test -z "$$failed"

# ==================================================================
# Faults
# ==================================================================

# Each patch under tests/faults/gating_cases_* breaks one gate of a case
# in a copy of the speed grade's RTL. Its header names the run that must
# catch it (run:) and the messages that the run must print (expect:).
# The target passes only when that run fails so at both periods.
CASES_FAULT_NAMES := $(patsubst tests/faults/gating_cases_%.patch,%,$(wildcard tests/faults/gating_cases_*.patch))

$(CASES_FAULTS)/%/files.f: tests/faults/gating_cases_%.patch $(FAST_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(FAST_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	sed -n 's/^expect: //p' $< > $(@D)/expect
	echo 'BENCH FAIL' >> $(@D)/expect
	sed -n 's/^run: //p' $< > $(@D)/run
	printf '%s\n' $(call cases_files,$(@D)/rtl) > $@

gating-cases-faults: $(foreach fault,$(CASES_FAULT_NAMES),$(CASES_FAULTS)/$(fault)/files.f)
	@test -n "$(CASES_FAULT_NAMES)" || { echo "gating-cases-faults: FAIL no fault patches"; exit 1; }
	@for fault in $(CASES_FAULT_NAMES); do \
	    folder=$(CASES_FAULTS)/$$fault; \
	    for period in $(CASES_PERIODS); do \
	        log=$$folder/$$period.log; \
	        if $(CHECK_EXPECT_FAILURE) $$folder/expect $$log \
	            $(call cases_command,$$folder/files.f,$$(cat $$folder/run),$$period) > $$folder/$$period.check; then \
	            printf '%-24s %s  %s\n' $$fault $$period "$$(grep -m 1 -E -- "$$(head -n 1 $$folder/expect)" $$log | cut -c 1-150)"; \
	        else \
	            printf '%-24s %s  FAIL %s\n' $$fault $$period "$$(cat $$folder/$$period.check)"; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	test -z "$$failed" && echo "gating-cases-faults: PASS the bench failed on all $(words $(CASES_FAULT_NAMES)) faults"

.PHONY: gating-cases-bench gating-cases-faults
