# ------------------------------------------------------------------
# sram_clock_bench.mk   SRAM port clock bench of the low-power grade
# ------------------------------------------------------------------

SRAM_BENCH_DIR     := $(BUILD)/sram_clock_bench
SRAM_BENCH         := tb/dmap_sram_clock_tb.sv
SRAM_BENCH_RUNS    := workload readback_at_lookup preload_at_write first_read_after_reset \
                      same_address shift test_mode
SRAM_BENCH_PERIOD  := 0.941
SRAM_BENCH_CASES   := $(LP_SRC)/tests/cases/
SRAM_BENCH_TIMEOUT ?= 300

# The RTL files of the low-power grade's design description, taken from its
# sources, with the cell and macro models that sign-off takes
SRAM_BENCH_RTL     := $(shell sed -n '/"files"/,/]/p' eco/design_low_power.json | grep -o 'rtl/[a-z_0-9]*\.v')
SRAM_BENCH_MODELS  := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
                      models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

# The final netlist runs with the kit's cell models and the macro model
SRAM_BENCH_NETLIST := $(BUILD)/dmap_low_power/final.v
SRAM_BENCH_CELLS   := $(SRAM_BENCH_DIR)/cells/cells.f

# $(call sram_bench_command,FILE LIST,RUN) runs the bench in four states
sram_bench_command = timeout $(SRAM_BENCH_TIMEOUT) $(call check_simulation,dmap_sram_clock_tb) -f $(1) \
    +test=$(2) +period_ns=$(SRAM_BENCH_PERIOD) +cases=$(SRAM_BENCH_CASES)

# $(call sram_bench_runs,FILE LIST,LOG FOLDER) runs every run once and sets
# failed when one does not pass
sram_bench_runs = for run in $(SRAM_BENCH_RUNS); do \
	    log=$(2)/$$run.log; \
	    start=$$(date +%s%N); \
	    $(call sram_bench_command,$(1),$$run) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    printf '%-24s %4d.%02d s  %s\n' $$run $$((ms / 1000)) $$((ms % 1000 / 10)) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done

# ==================================================================
# Runs on the RTL
# ==================================================================

$(SRAM_BENCH_DIR)/rtl.f: eco/design_low_power.json $(LP_SRC)/applied
	mkdir -p $(@D)
	printf '%s\n' $(addprefix $(LP_SRC)/,$(SRAM_BENCH_RTL)) $(SRAM_BENCH_MODELS) $(SRAM_BENCH) > $@

sram-clock-bench: $(SRAM_BENCH_DIR)/rtl.f
	@mkdir -p $(SRAM_BENCH_DIR)/rtl
	@$(call sram_bench_runs,$(SRAM_BENCH_DIR)/rtl.f,$(SRAM_BENCH_DIR)/rtl); \
	grep -h '^SHARE' $(SRAM_BENCH_DIR)/rtl/workload.log; \
	test -z "$$failed"

# ==================================================================
# Runs on the final netlist
# ==================================================================

$(SRAM_BENCH_CELLS): $(CHECK_SCRIPT)/cell_models.sh
	$(CHECK_SCRIPT)/cell_models.sh $(dir $@)

sram-clock-bench-netlist: $(SRAM_BENCH_CELLS) $(LP_SRC)/applied
	@test -s $(SRAM_BENCH_NETLIST) \
	    || { echo "sram-clock-bench-netlist: FAIL $(SRAM_BENCH_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SRAM_BENCH_DIR)/netlist
	@printf '%s\n' $(SRAM_BENCH_NETLIST) models/fakeregfile_128x64.v "-f $(SRAM_BENCH_CELLS)" \
	    $(SRAM_BENCH) > $(SRAM_BENCH_DIR)/netlist.f
	@$(call sram_bench_runs,$(SRAM_BENCH_DIR)/netlist.f,$(SRAM_BENCH_DIR)/netlist); \
	grep -h '^SHARE' $(SRAM_BENCH_DIR)/netlist/workload.log; \
	test -z "$$failed"

# ==================================================================
# Faults
# ==================================================================

# Each patch tests/faults/sram_clock_*.patch breaks one SRAM port clock
# gate in a copy of the low-power grade's RTL. Its header names the run
# that must catch it (run:) and the messages that the run must print
# (expect:). The target passes only when every such run fails with them.
SRAM_BENCH_FAULTS := $(patsubst tests/faults/sram_clock_%.patch,%,$(wildcard tests/faults/sram_clock_*.patch))

$(SRAM_BENCH_DIR)/faults/%/files.f: tests/faults/sram_clock_%.patch $(LP_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	sed -n 's/^expect: //p' $< > $(@D)/expect
	echo 'BENCH FAIL' >> $(@D)/expect
	sed -n 's/^run: //p' $< > $(@D)/run
	printf '%s\n' $(addprefix $(@D)/,$(SRAM_BENCH_RTL)) $(SRAM_BENCH_MODELS) $(SRAM_BENCH) > $@

sram-clock-bench-faults: $(foreach fault,$(SRAM_BENCH_FAULTS),$(SRAM_BENCH_DIR)/faults/$(fault)/files.f)
	@test -n "$(SRAM_BENCH_FAULTS)" || { echo "sram-clock-bench-faults: FAIL no fault patches"; exit 1; }
	@for fault in $(SRAM_BENCH_FAULTS); do \
	    folder=$(SRAM_BENCH_DIR)/faults/$$fault; \
	    if $(CHECK_EXPECT_FAILURE) $$folder/expect $$folder/run.log \
	        $(call sram_bench_command,$$folder/files.f,$$(cat $$folder/run)) > $$folder/check.log; then \
	        printf '%-22s %-20s %s\n' $$fault $$(cat $$folder/run) \
	            "$$(grep -m 1 -E -- "$$(head -n 1 $$folder/expect)" $$folder/run.log | cut -c 1-150)"; \
	    else \
	        printf '%-22s %-20s FAIL %s\n' $$fault $$(cat $$folder/run) "$$(cat $$folder/check.log)"; \
	        failed=1; \
	    fi; \
	done; \
	test -z "$$failed" && echo "sram-clock-bench-faults: PASS the bench failed on all $(words $(SRAM_BENCH_FAULTS)) faults"

.PHONY: sram-clock-bench sram-clock-bench-netlist sram-clock-bench-faults
