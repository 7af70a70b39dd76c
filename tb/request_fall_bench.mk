# ------------------------------------------------------------------
# request_fall_bench.mk   Control reset against a waiting preload
# ------------------------------------------------------------------

FALL_DIR     := $(BUILD)/request_fall
FALL_LOGS    := $(FALL_DIR)/logs
FALL_FAULTS  := $(FALL_DIR)/faults
FALL_BENCH   := tb/dmap_request_fall_tb.sv
FALL_RUNS    := sweep
FALL_SOURCES := low_power release_1_2
FALL_PERIOD  := 0.941
FALL_TIMEOUT ?= 300

# The RTL in the order of the low-power grade's design description, and
# the macro and cell models that sign-off takes. Release 1.2 has the same
# files.
FALL_RTL     := $(patsubst build/low_power/src/rtl/%,%,$(shell sed -n '/"files"/,/]/p' eco/design_low_power.json \
                  | grep -o 'build/low_power/src/rtl/[a-z_0-9]*\.v'))
FALL_MODELS  := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
                models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

# $(call fall_files,RTL FOLDER) is the file list of the bench
fall_files = $(addprefix $(1)/,$(FALL_RTL)) $(FALL_MODELS) $(FALL_BENCH)

# $(call fall_command,FILE LIST,RUN) runs the bench in four states
fall_command = timeout $(FALL_TIMEOUT) $(call check_simulation,dmap_request_fall_tb) -f $(1) \
    +test=$(2) +period_ns=$(FALL_PERIOD)

# ==================================================================
# Runs on the low-power and the release 1.2 RTL
# ==================================================================

$(FALL_DIR)/low_power.f: eco/design_low_power.json $(LP_SRC)/applied
	mkdir -p $(FALL_DIR)
	printf '%s\n' $(call fall_files,$(LP_SRC)/rtl) > $@

$(FALL_DIR)/release_1_2.f: eco/design_low_power.json $(V12_SRC)/applied
	mkdir -p $(FALL_DIR)
	printf '%s\n' $(call fall_files,$(V12_SRC)/rtl) > $@

request-fall-bench: $(foreach source,$(FALL_SOURCES),$(FALL_DIR)/$(source).f)
	@mkdir -p $(FALL_LOGS)
	@for source in $(FALL_SOURCES); do for run in $(FALL_RUNS); do \
	    log=$(FALL_LOGS)/$$source-$$run.log; \
	    start=$$(date +%s%N); \
	    $(call fall_command,$(FALL_DIR)/$$source.f,$$run) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    printf '%-24s %4d.%02d s  %s\n' $$source-$$run $$((ms / 1000)) $$((ms % 1000 / 10)) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; done; \
	test -z "$$failed"

# ==================================================================
# Faults
# ==================================================================

# Each patch under tests/faults/request_fall_* moves the write of a
# waiting preload off the edge at which the clk side sees the request
# fall, in a copy of the release 1.2 RTL. Its header names the run that
# must catch it (run:) and the messages that the run must print
# (expect:). The target passes only when every patch fails so.
FALL_FAULT_NAMES := $(patsubst tests/faults/request_fall_%.patch,%,$(wildcard tests/faults/request_fall_*.patch))

$(FALL_FAULTS)/%/files.f: tests/faults/request_fall_%.patch $(V12_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(V12_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	sed -n 's/^expect: //p' $< > $(@D)/expect
	echo 'BENCH FAIL' >> $(@D)/expect
	sed -n 's/^run: //p' $< > $(@D)/run
	printf '%s\n' $(call fall_files,$(@D)/rtl) > $@

request-fall-bench-faults: $(foreach fault,$(FALL_FAULT_NAMES),$(FALL_FAULTS)/$(fault)/files.f)
	@test -n "$(FALL_FAULT_NAMES)" || { echo "request-fall-bench-faults: FAIL no fault patches"; exit 1; }
	@for fault in $(FALL_FAULT_NAMES); do \
	    folder=$(FALL_FAULTS)/$$fault; \
	    log=$$folder/$(FALL_PERIOD).log; \
	    if $(CHECK_EXPECT_FAILURE) $$folder/expect $$log \
	        $(call fall_command,$$folder/files.f,$$(cat $$folder/run)) > $$folder/$(FALL_PERIOD).check; then \
	        printf '%-10s %s  %s\n' $$fault $(FALL_PERIOD) "$$(grep -m 1 -E -- "$$(head -n 1 $$folder/expect)" $$log | cut -c 1-150)"; \
	    else \
	        printf '%-10s %s  FAIL %s\n' $$fault $(FALL_PERIOD) "$$(cat $$folder/$(FALL_PERIOD).check)"; \
	        failed=1; \
	    fi; \
	done; \
	test -z "$$failed" && echo "request-fall-bench-faults: PASS the bench failed on all $(words $(FALL_FAULT_NAMES)) faults"

.PHONY: request-fall-bench request-fall-bench-faults
