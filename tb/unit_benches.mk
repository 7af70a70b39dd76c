# ------------------------------------------------------------------
# unit_benches.mk   Scale unit and LLR dimension benches
# ------------------------------------------------------------------

UNIT_DIR      := $(BUILD)/unit_bench
UNIT_LOGS     := $(UNIT_DIR)/logs
UNIT_CASES    := $(UNIT_DIR)/llr_dim
UNIT_FAULTS   := $(UNIT_DIR)/faults
UNIT_PERIOD   := 0.842
UNIT_TIMEOUT  ?= 600
UNIT_RUNS     := exhaustive sampled

# RTL of each bench, below the release 1.2 rtl folder or a fault copy,
# and the cell and macro models that sign-off takes
SCALE_RTL      := dmap_adapt.v dmap_sram_2p.v dmap_clock_gate.v
SCALE_MODELS   := models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v
LLR_DIM_RTL    := dmap_llr_dim.v dmap_clock_gate.v
LLR_DIM_MODELS := models/ICGx1_ASAP7_75t_R.v

# $(call unit_command,TOP,RTL FOLDER,RTL FILES,MODELS,RUN) is the command
# line of one run
unit_command = timeout $(UNIT_TIMEOUT) $(call check_simulation,$(1)) \
    $(addprefix $(2)/,$(3)) $(4) tb/$(1).sv +test=$(5) +seed=1 +period_ns=$(UNIT_PERIOD)

# $(call unit_runs,TOP,RTL FILES,MODELS,RUNS) runs the bench on the release
# 1.2 RTL once per run, prints time and last line, and sets failed when a
# run does not pass
unit_runs = for run in $(4); do \
	    log=$(UNIT_LOGS)/$(1)-$$run.log; \
	    start=$$(date +%s%N); \
	    $(call unit_command,$(1),$(V12_SRC)/rtl,$(2),$(3),$$run) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    printf '%-30s %4d.%02d s  %s\n' $(1)-$$run $$((ms / 1000)) $$((ms % 1000 / 10)) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done

# ==================================================================
# LLR dimension cases
# ==================================================================

$(UNIT_CASES)/done: tests/gen_llr_dim_cases.py $(V12_SRC)/applied
	rm -rf $(UNIT_CASES)
	mkdir -p $(UNIT_DIR)
	$(PYTHON) tests/gen_llr_dim_cases.py --model $(V12_SRC)/model --out $(UNIT_CASES) \
	    > $(UNIT_DIR)/gen_llr_dim_cases.log 2>&1 \
	    || { cat $(UNIT_DIR)/gen_llr_dim_cases.log; exit 1; }
	cat $(UNIT_DIR)/gen_llr_dim_cases.log
	touch $@

llr-dim-cases: $(UNIT_CASES)/done

# ==================================================================
# Runs on release 1.2
# ==================================================================

scale-bench: v12-src
	@mkdir -p $(UNIT_LOGS)
	@$(call unit_runs,dmap_scale_tb,$(SCALE_RTL),$(SCALE_MODELS),$(UNIT_RUNS)); \
	test -z "$$failed"

llr-dim-bench: v12-src $(UNIT_CASES)/done
	@mkdir -p $(UNIT_LOGS)
	@$(call unit_runs,dmap_llr_dim_tb,$(LLR_DIM_RTL),$(LLR_DIM_MODELS),$(UNIT_RUNS)); \
	test -z "$$failed"

unit-benches: scale-bench llr-dim-bench

# ==================================================================
# Faults
# ==================================================================

# Each patch in tests/faults is applied to a copy of the release 1.2 RTL.
# Its expect: lines are the messages that the exhaustive run must print
# on it. A patch named scale_* goes to the scale unit bench, and
# llr_dim_* to the LLR dimension bench.
UNIT_FAULT_PATCHES := $(sort $(wildcard tests/faults/scale_*.patch tests/faults/llr_dim_*.patch))
UNIT_FAULT_NAMES   := $(basename $(notdir $(UNIT_FAULT_PATCHES)))

fault_top   = $(if $(filter scale_%,$(1)),dmap_scale_tb,dmap_llr_dim_tb)
fault_rtl   = $(if $(filter scale_%,$(1)),$(SCALE_RTL),$(LLR_DIM_RTL))
fault_model = $(if $(filter scale_%,$(1)),$(SCALE_MODELS),$(LLR_DIM_MODELS))

unit-bench-faults: $(addprefix unit-bench-fault-,$(UNIT_FAULT_NAMES))
	@echo "unit-bench-faults: PASS the benches failed on all $(words $(UNIT_FAULT_NAMES)) faults"

unit-bench-fault-%: v12-src $(UNIT_CASES)/done
	@rm -rf $(UNIT_FAULTS)/$*
	@mkdir -p $(UNIT_FAULTS)/$*
	@cp -r $(V12_SRC)/rtl $(UNIT_FAULTS)/$*/rtl
	@patch -d $(UNIT_FAULTS)/$* -p1 --quiet --no-backup-if-mismatch < tests/faults/$*.patch
	@sed -n 's/^expect: //p' tests/faults/$*.patch > $(UNIT_FAULTS)/$*/expect
	@printf '%-30s ' $*; $(CHECK_EXPECT_FAILURE) $(UNIT_FAULTS)/$*/expect $(UNIT_FAULTS)/$*/run.log \
	    $(call unit_command,$(call fault_top,$*),$(UNIT_FAULTS)/$*/rtl,$(call fault_rtl,$*),$(call fault_model,$*),exhaustive)

.PHONY: llr-dim-cases scale-bench llr-dim-bench unit-benches unit-bench-faults
