# ------------------------------------------------------------------
# llr_port_bench.mk   Near-tie LLR bench at the ports of DMAP
# ------------------------------------------------------------------

LLR_PORT_DIR     := $(BUILD)/llr_port_bench
LLR_PORT_CASES   := $(LLR_PORT_DIR)/cases
LLR_PORT_LOGS    := $(LLR_PORT_DIR)/logs
LLR_PORT_SRC     := $(BUILD)/fast/src
LLR_PORT_BENCH   := tb/dmap_llr_port_tb.sv
LLR_PORT_RUNS    := compare metric
LLR_PORT_PERIODS := 0.842 0.941
LLR_PORT_TIMEOUT ?= 300

# The RTL files of the speed grade's design description, taken from the
# speed grade's sources, with the cell and macro models that sign-off takes
LLR_PORT_RTL     := $(shell sed -n '/"files"/,/]/p' eco/design_fast.json | grep -o 'rtl/[a-z_0-9]*\.v')
LLR_PORT_MODELS  := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
                    models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

# $(call llr_port_runs,FILE LIST,LOG PREFIX) runs the bench once per run
# and period and sets failed when one does not pass
llr_port_runs = for period in $(LLR_PORT_PERIODS); do for run in $(LLR_PORT_RUNS); do \
	    log=$(LLR_PORT_LOGS)/$(2)$$run-$$period.log; \
	    start=$$(date +%s%N); \
	    timeout $(LLR_PORT_TIMEOUT) $(call check_simulation,dmap_llr_port_tb) -f $(1) \
	        +test=$$run +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    printf '%-26s %4d.%02d s  %s\n' $(2)$$run-$$period $$((ms / 1000)) $$((ms % 1000 / 10)) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; done

# ==================================================================
# Cases
# ==================================================================

$(LLR_PORT_CASES)/done: tests/gen_llr_port_cases.py $(V12_SRC)/applied
	rm -rf $(LLR_PORT_CASES)
	mkdir -p $(LLR_PORT_DIR)
	$(PYTHON) tests/gen_llr_port_cases.py --model $(V12_SRC)/model --out $(LLR_PORT_CASES) \
	    > $(LLR_PORT_DIR)/gen_llr_port_cases.log 2>&1 \
	    || { cat $(LLR_PORT_DIR)/gen_llr_port_cases.log; exit 1; }
	cat $(LLR_PORT_DIR)/gen_llr_port_cases.log
	touch $@

$(LLR_PORT_DIR)/files.f: eco/design_fast.json $(LLR_PORT_SRC)/applied
	mkdir -p $(LLR_PORT_DIR)
	printf '%s\n' $(addprefix $(LLR_PORT_SRC)/,$(LLR_PORT_RTL)) $(LLR_PORT_MODELS) $(LLR_PORT_BENCH) > $@

llr-port-cases: $(LLR_PORT_CASES)/done

# ==================================================================
# Runs at both clock periods
# ==================================================================

llr-port-bench: $(LLR_PORT_CASES)/done $(LLR_PORT_DIR)/files.f
	@mkdir -p $(LLR_PORT_LOGS)
	@$(call llr_port_runs,$(LLR_PORT_DIR)/files.f,); \
	test -z "$$failed"

# ==================================================================
# Faults
# ==================================================================

# Each patch tests/faults/llr_port_*.patch changes one instance of the LLR
# dimension in a copy of the speed grade's RTL. Its header names the run
# that must catch it (run:) and the messages that the run must print
# (expect:). The target passes only when that run fails with them at both
# periods.
LLR_PORT_FAULTS := $(patsubst tests/faults/llr_port_%.patch,%,$(wildcard tests/faults/llr_port_*.patch))

$(LLR_PORT_DIR)/faults/%/files.f: tests/faults/llr_port_%.patch $(LLR_PORT_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LLR_PORT_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	sed -n 's/^expect: //p' $< > $(@D)/expect
	sed -n 's/^run: //p' $< > $(@D)/run
	printf '%s\n' $(addprefix $(@D)/,$(LLR_PORT_RTL)) $(LLR_PORT_MODELS) $(LLR_PORT_BENCH) > $@

llr-port-bench-faults: $(LLR_PORT_CASES)/done \
                       $(foreach fault,$(LLR_PORT_FAULTS),$(LLR_PORT_DIR)/faults/$(fault)/files.f)
	@test -n "$(LLR_PORT_FAULTS)" || { echo "llr-port-bench-faults: FAIL no fault patches"; exit 1; }
	@for fault in $(LLR_PORT_FAULTS); do \
	    folder=$(LLR_PORT_DIR)/faults/$$fault; \
	    for period in $(LLR_PORT_PERIODS); do \
	        printf '%-24s %s  ' $$fault $$period; \
	        $(CHECK_EXPECT_FAILURE) $$folder/expect $$folder/$$period.log \
	            timeout $(LLR_PORT_TIMEOUT) $(call check_simulation,dmap_llr_port_tb) -f $$folder/files.f \
	            +test=$$(cat $$folder/run) +period_ns=$$period || failed=1; \
	    done; \
	done; \
	test -z "$$failed"

.PHONY: llr-port-cases llr-port-bench llr-port-bench-faults

# Sign-off runs the bench as an extra bench of the speed grade
fast-bench-sources: llr-port-cases
