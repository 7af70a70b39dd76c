# ------------------------------------------------------------------
# port_reset_bench.mk   Main reset against control port accesses
# ------------------------------------------------------------------

PORT_DIR      := $(BUILD)/port_reset
PORT_LOGS     := $(PORT_DIR)/logs
PORT_BENCH    := tb/dmap_port_reset_tb.sv
PORT_RUNS     := preload split write_first
PORT_PATCH    := eco/dmap_1_2_1.patch
PORT_UNMENDED := $(PORT_DIR)/unmended
PORT_TIMEOUT  ?= 120

# The RTL in the order of the release 1.2 design description, and the
# macro and cell models that sign-off takes
PORT_RTL      := $(notdir $(shell sed -n '/"files"/,/]/p' eco/design_1_2.json | grep -o 'rtl/[a-z_0-9]*\.v'))
PORT_MODELS   := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
                 models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

# The mended RTL has a main reset synchronizer in the control port, whose
# first stage the split run adds to the flops that it splits.
PORT_DEFINES_mended   := +define+DMAP_MAIN_SYNC
PORT_DEFINES_unmended :=

# Messages that each run must print on the unmended RTL
PORT_EXPECT_preload     := bin [0-9]+ reads 00000000_00000000 after the cut preload
PORT_EXPECT_split       := no cfg_ack within 20 us for the read of ID, .*\(hang\)
PORT_EXPECT_write_first := cfg_rdata is unknown \(x+\) at the cfg_clk

# $(call port_files,RTL FOLDER) is the file list of the bench
port_files = $(addprefix $(1)/,$(PORT_RTL)) $(PORT_MODELS) $(PORT_BENCH)

# $(call port_command,SOURCE,RUN) runs the bench in four states
port_command = timeout $(PORT_TIMEOUT) $(call check_simulation,dmap_port_reset_tb) \
    -f $(PORT_DIR)/$(1).f $(PORT_DEFINES_$(1)) +test=$(2)

# ==================================================================
# Sources
# ==================================================================

# The unmended RTL is release 1.2 with the control port mend taken back
$(PORT_UNMENDED)/applied: $(V12_SRC)/applied $(PORT_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(V12_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -R -p1 --quiet --no-backup-if-mismatch < $(PORT_PATCH)
	touch $@

$(PORT_DIR)/mended.f: eco/design_1_2.json $(V12_SRC)/applied
	mkdir -p $(@D)
	printf '%s\n' $(call port_files,$(V12_SRC)/rtl) > $@

$(PORT_DIR)/unmended.f: eco/design_1_2.json $(PORT_UNMENDED)/applied
	mkdir -p $(@D)
	printf '%s\n' $(call port_files,$(PORT_UNMENDED)/rtl) > $@

$(PORT_UNMENDED)/%.expect: tb/port_reset_bench.mk $(PORT_UNMENDED)/applied
	printf '%s\n' '$(PORT_EXPECT_$*)' 'BENCH FAIL' > $@

# ==================================================================
# Runs
# ==================================================================

port-reset-bench: $(PORT_DIR)/mended.f
	@mkdir -p $(PORT_LOGS)
	@for run in $(PORT_RUNS); do \
	    log=$(PORT_LOGS)/mended-$$run.log; \
	    start=$$(date +%s%N); \
	    $(call port_command,mended,$$run) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    printf '%-22s %4d.%02d s  %s\n' mended-$$run $$((ms / 1000)) $$((ms % 1000 / 10)) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	test -z "$$failed"

# Every run must fail on the unmended RTL with its own message and end
# with BENCH FAIL, and the target passes only when all of them do.
port-reset-bench-unmended: $(PORT_DIR)/unmended.f $(foreach run,$(PORT_RUNS),$(PORT_UNMENDED)/$(run).expect)
	@mkdir -p $(PORT_LOGS)
	@for run in $(PORT_RUNS); do \
	    log=$(PORT_LOGS)/unmended-$$run.log; \
	    expect=$(PORT_UNMENDED)/$$run.expect; \
	    start=$$(date +%s%N); \
	    $(CHECK_EXPECT_FAILURE) $$expect $$log $(call port_command,unmended,$$run) > $(PORT_LOGS)/unmended-$$run.check; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ]; then \
	        printf '%-22s %4d.%02d s  %s\n' unmended-$$run $$((ms / 1000)) $$((ms % 1000 / 10)) \
	            "$$(grep -m 1 -E -- "$$(head -n 1 $$expect)" $$log | cut -c 1-150)"; \
	    else \
	        printf '%-22s %4d.%02d s  FAIL %s (last line: %s)\n' unmended-$$run $$((ms / 1000)) $$((ms % 1000 / 10)) \
	            "$$(cat $(PORT_LOGS)/unmended-$$run.check)" "$$last"; \
	        failed=1; \
	    fi; \
	done; \
	test -z "$$failed" && echo "port-reset-bench-unmended: PASS all $(words $(PORT_RUNS)) runs failed on the unmended RTL as expected"


# ==================================================================
# Faults
# ==================================================================

# Each patch under tests/faults/port_reset_* spoils the mended RTL in a
# copy. Its header names the run that must catch it (run:) and the
# message that the run must print (expect:), and the target passes only
# when every patch fails so.
PORT_FAULTS      := $(PORT_DIR)/faults
PORT_FAULT_NAMES := $(patsubst tests/faults/port_reset_%.patch,%,$(wildcard tests/faults/port_reset_*.patch))

$(PORT_FAULTS)/%/files.f: tests/faults/port_reset_%.patch eco/design_1_2.json $(V12_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(V12_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	sed -n 's/^expect: //p' $< > $(@D)/expect
	echo 'BENCH FAIL' >> $(@D)/expect
	sed -n 's/^run: //p' $< > $(@D)/run
	printf '%s\n' $(call port_files,$(@D)/rtl) > $@

port-reset-bench-faults: $(foreach fault,$(PORT_FAULT_NAMES),$(PORT_FAULTS)/$(fault)/files.f)
	@test -n "$(PORT_FAULT_NAMES)" || { echo "port-reset-bench-faults: FAIL no fault patches"; exit 1; }
	@for fault in $(PORT_FAULT_NAMES); do \
	    folder=$(PORT_FAULTS)/$$fault; \
	    if $(CHECK_EXPECT_FAILURE) $$folder/expect $$folder/run.log \
	        timeout $(PORT_TIMEOUT) $(call check_simulation,dmap_port_reset_tb) -f $$folder/files.f \
	            $(PORT_DEFINES_mended) +test=$$(cat $$folder/run) > $$folder/run.check; then \
	        printf '%-10s %s\n' $$fault "$$(grep -m 1 -E -- "$$(head -n 1 $$folder/expect)" $$folder/run.log | cut -c 1-150)"; \
	    else \
	        printf '%-10s FAIL %s\n' $$fault "$$(cat $$folder/run.check)"; \
	        failed=1; \
	    fi; \
	done; \
	test -z "$$failed" && echo "port-reset-bench-faults: PASS the bench failed on all $(words $(PORT_FAULT_NAMES)) faults"

.PHONY: port-reset-bench port-reset-bench-unmended port-reset-bench-faults
