# ------------------------------------------------------------------
# checks.mk   Project sign-off checks and their self-test
# ------------------------------------------------------------------

ifndef SIM
include tools/tools.mk
endif
ifndef check_simulation
include tools/checks_sim.mk
endif

PYTHON             ?= python3
THREADS            ?= 4
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

CHECKS_DIR         := build/checks
CHECK_SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECK_SCRIPT       := scripts/checks
CHECK_CELL_LIST    := $(CHECKS_DIR)/cells/cells.f

# ==================================================================
# Inputs
# ==================================================================

# The checks read what the layout flow and sign-off have written. They
# fail where a file is missing and never start those runs.
CHECK_LAYOUT_DIR    ?= $(or $(LAYOUT_DIR),build/dmap)
CHECK_DEF           ?= $(CHECK_LAYOUT_DIR)/final.def
CHECK_NETLIST       ?= $(CHECK_LAYOUT_DIR)/final.v
CHECK_START_DEF     ?= $(CHECK_LAYOUT_DIR)/4_place.def
CHECK_CHAINS        ?= $(CHECK_LAYOUT_DIR)/scan_chains.txt
CHECK_SDC           ?= constraints/dmap_func.sdc
CHECK_SHIFT_SDC     ?= constraints/dmap_shift.sdc
CHECK_RTL           ?= $(or $(RTL_FILES),$(sort $(wildcard rtl/*.v)))

# Parasitics extracted by sign-off. A layout that is not routed yet is
# timed with 'estimate' instead.
CHECK_PARASITICS_SS ?= build/signoff/dmap/parasitics/SS.spef
CHECK_PARASITICS_FF ?= build/signoff/dmap/parasitics/FF.spef

# Hand-off views made by 'make views'
CHECK_VIEWS_DIR       ?= $(CHECK_LAYOUT_DIR)/views
CHECK_VIEW_SDC        ?= $(CHECK_VIEWS_DIR)/dmap_func.sdc
CHECK_SHIFT_VIEW_SDC  ?= $(CHECK_VIEWS_DIR)/dmap_shift.sdc

# ==================================================================
# Commands
# ==================================================================

CHECK_TIMEOUT  ?= 900
export CHECK_TIMEOUT

OPENROAD_CHECK  = timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(THREADS)

run_xstate = env SIMULATE='$(call check_simulation,dmap_xcheck_tb)' \
    $(CHECK_SCRIPT)/xstate.sh $(1) $(2) $(CHECK_CELL_LIST) $(3)

run_scan = env SIMULATE='$(call check_simulation,dmap_scan_tb)' \
    $(CHECK_SCRIPT)/scan.sh $(1) $(CHECK_CELL_LIST) $(2) $(3)

run_fanout = env CHECK_NETLIST=$(1) \
    $(OPENROAD_CHECK) $(CHECK_SCRIPT)/fanout.tcl

run_vt = $(PYTHON) $(CHECK_SCRIPT)/vt.py $(1)

run_balance = env CHECK_DEF=$(1) CHECK_PARASITICS=$(2) CHECK_SDC=$(3) \
    $(OPENROAD_CHECK) $(CHECK_SCRIPT)/balance.tcl

run_clocks = env CHECK_CORNER=$(1) CHECK_DEF=$(2) CHECK_PARASITICS=$(3) CHECK_SDC=$(4) \
    $(OPENROAD_CHECK) $(CHECK_SCRIPT)/clocks.tcl

run_utilization = env CHECK_START_DEF=$(1) CHECK_DEF=$(2) \
    $(OPENROAD_CHECK) $(CHECK_SCRIPT)/utilization.tcl

# Constraints of each mode: the project's for flat timing, then the
# hand-off ones for the model
timing_model_sdc_func    = $(CHECK_SDC)
timing_model_sdc_shift   = $(CHECK_SHIFT_SDC)
timing_model_view_func   = $(CHECK_VIEW_SDC)
timing_model_view_shift  = $(CHECK_SHIFT_VIEW_SDC)

# Flat timing first, then the model in a top level of its own
# $(call run_timing_model,MODE,CORNER,MODEL,PARASITICS,WORK)
run_timing_model = sh -c 'mkdir -p $(5) && \
    CHECK_STEP=flat CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_WORK=$(5) CHECK_NETLIST=$(CHECK_NETLIST) \
    CHECK_PARASITICS=$(4) CHECK_SDC=$(timing_model_sdc_$(1)) \
    $(OPENROAD_CHECK) $(CHECK_SCRIPT)/timing_model.tcl && \
    CHECK_STEP=model CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_WORK=$(5) CHECK_LEF=$(CHECK_VIEWS_DIR)/dmap.lef \
    CHECK_MODEL=$(3) CHECK_VIEW_SDC=$(timing_model_view_$(1)) \
    $(OPENROAD_CHECK) $(CHECK_SCRIPT)/timing_model.tcl'

# $(call layout_check,NAME,COMMAND) keeps the whole log and shows the
# check's own lines, without the tool's numbered messages.
define layout_check
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -v '^\[' $(CHECKS_DIR)/$(1).log; \
	    if [ $$status -eq 124 ]; then echo "$(1): FAIL timed out after $(CHECK_TIMEOUT) s"; fi; \
	    exit $$status
endef

# ==================================================================
# Checks
# ==================================================================

CHECK_TARGETS := check-xstate check-scan check-fanout check-vt \
                 check-balance check-clocks check-utilization check-timing-model

checks: $(CHECK_TARGETS)
	@echo "checks: PASS all $(words $(CHECK_TARGETS)) project checks"

$(CHECK_CELL_LIST): $(CHECK_SCRIPT)/cell_models.sh
	$(CHECK_SCRIPT)/cell_models.sh $(dir $@)

check-xstate: $(CHECK_CELL_LIST)
	@status=0; \
	    $(call run_xstate,rtl,$(CHECKS_DIR)/xstate,$(CHECK_RTL)) || status=1; \
	    $(call run_xstate,netlist,$(CHECKS_DIR)/xstate,$(CHECK_NETLIST)) || status=1; \
	    exit $$status

check-scan: $(CHECK_CELL_LIST)
	@$(call run_scan,$(CHECKS_DIR)/scan,$(CHECK_NETLIST),$(CHECK_CHAINS))

check-fanout:
	$(call layout_check,fanout,$(call run_fanout,$(CHECK_NETLIST)))

check-vt:
	@$(call run_vt,$(CHECK_DEF))

check-balance:
	$(call layout_check,balance,$(call run_balance,$(CHECK_DEF),$(CHECK_PARASITICS_SS),$(CHECK_SDC)))

check-clocks: check-clocks-ss check-clocks-ff

check-clocks-ss:
	$(call layout_check,clocks_ss,$(call run_clocks,ss,$(CHECK_DEF),$(CHECK_PARASITICS_SS),$(CHECK_SDC)))

check-clocks-ff:
	$(call layout_check,clocks_ff,$(call run_clocks,ff,$(CHECK_DEF),$(CHECK_PARASITICS_FF),$(CHECK_SDC)))

check-utilization:
	$(call layout_check,utilization,$(call run_utilization,$(CHECK_START_DEF),$(CHECK_DEF)))

# The func models keep the plain names, the shift ones carry the mode
TIMING_MODEL_TARGETS := check-timing-model-ss check-timing-model-ff \
                        check-timing-model-shift-ss check-timing-model-shift-ff

check-timing-model: $(TIMING_MODEL_TARGETS)

check-timing-model-ss:
	$(call layout_check,timing_model_ss,$(call run_timing_model,func,ss,$(CHECK_VIEWS_DIR)/dmap_ss.lib,$(CHECK_PARASITICS_SS),$(CHECKS_DIR)/timing_model))

check-timing-model-ff:
	$(call layout_check,timing_model_ff,$(call run_timing_model,func,ff,$(CHECK_VIEWS_DIR)/dmap_ff.lib,$(CHECK_PARASITICS_FF),$(CHECKS_DIR)/timing_model))

check-timing-model-shift-ss:
	$(call layout_check,timing_model_shift_ss,$(call run_timing_model,shift,ss,$(CHECK_VIEWS_DIR)/dmap_shift_ss.lib,$(CHECK_PARASITICS_SS),$(CHECKS_DIR)/timing_model))

check-timing-model-shift-ff:
	$(call layout_check,timing_model_shift_ff,$(call run_timing_model,shift,ff,$(CHECK_VIEWS_DIR)/dmap_shift_ff.lib,$(CHECK_PARASITICS_FF),$(CHECKS_DIR)/timing_model))

# ==================================================================
# Self-test
# ==================================================================

# Each check runs once on a copy of its input spoiled in build/, and
# must fail there with the message that the spoil calls for.
CHECK_SELFTEST_TARGETS := $(addsuffix -selftest,$(CHECK_TARGETS))

CHECK_BAD_INPUT      := $(PYTHON) $(CHECK_SCRIPT)/bad_input.py
CHECK_EXPECT_FAILURE := $(CHECK_SCRIPT)/expect_failure.sh

checks-selftest: $(CHECK_SELFTEST_TARGETS)
	@echo "checks-selftest: PASS every check failed on its bad input"

check-xstate-selftest: $(CHECK_CELL_LIST)
	@$(CHECK_BAD_INPUT) reset rtl $(CHECK_SELFTEST_DIR)/rtl
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/rtl.expect $(CHECK_SELFTEST_DIR)/xstate.log \
	    $(call run_xstate,selftest,$(CHECK_SELFTEST_DIR)/xstate,$(addprefix $(CHECK_SELFTEST_DIR)/rtl/,$(notdir $(CHECK_RTL))))

check-scan-selftest: $(CHECK_CELL_LIST)
	@$(CHECK_BAD_INPUT) chain $(CHECK_NETLIST) $(CHECK_SELFTEST_DIR)/chain.v
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/chain.v.expect $(CHECK_SELFTEST_DIR)/scan.log \
	    $(call run_scan,$(CHECK_SELFTEST_DIR)/scan,$(CHECK_SELFTEST_DIR)/chain.v,$(CHECK_CHAINS))

check-fanout-selftest:
	@$(CHECK_BAD_INPUT) fanout $(CHECK_NETLIST) $(CHECK_SELFTEST_DIR)/fanout.v
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/fanout.v.expect $(CHECK_SELFTEST_DIR)/fanout.log \
	    $(call run_fanout,$(CHECK_SELFTEST_DIR)/fanout.v)

check-vt-selftest:
	@$(CHECK_BAD_INPUT) slvt $(CHECK_DEF) $(CHECK_SELFTEST_DIR)/slvt.def
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/slvt.def.expect $(CHECK_SELFTEST_DIR)/vt.log \
	    $(call run_vt,$(CHECK_SELFTEST_DIR)/slvt.def)

check-balance-selftest:
	@$(CHECK_BAD_INPUT) stage $(CHECK_SDC) $(CHECK_SELFTEST_DIR)/stage.sdc
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/stage.sdc.expect $(CHECK_SELFTEST_DIR)/balance.log \
	    $(call run_balance,$(CHECK_DEF),$(CHECK_PARASITICS_SS),$(CHECK_SELFTEST_DIR)/stage.sdc)

check-clocks-selftest:
	@$(CHECK_BAD_INPUT) clock $(CHECK_DEF) $(CHECK_SELFTEST_DIR)/clock.def
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/clock.def.expect $(CHECK_SELFTEST_DIR)/clocks.log \
	    $(call run_clocks,ss,$(CHECK_SELFTEST_DIR)/clock.def,$(CHECK_PARASITICS_SS),$(CHECK_SDC))

check-utilization-selftest:
	@$(CHECK_BAD_INPUT) rows $(CHECK_START_DEF) $(CHECK_SELFTEST_DIR)/rows.def
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/rows.def.expect $(CHECK_SELFTEST_DIR)/utilization.log \
	    $(call run_utilization,$(CHECK_SELFTEST_DIR)/rows.def,$(CHECK_DEF))

# The same spoil in the SS model of each mode, which must fail in its own mode
check-timing-model-selftest:
	@$(CHECK_BAD_INPUT) arc $(CHECK_VIEWS_DIR)/dmap_ss.lib $(CHECK_SELFTEST_DIR)/slow_arc.lib
	@echo 'timing_model: FAIL func SS llr setup' >> $(CHECK_SELFTEST_DIR)/slow_arc.lib.expect
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/slow_arc.lib.expect $(CHECK_SELFTEST_DIR)/timing_model.log \
	    $(call run_timing_model,func,ss,$(CHECK_SELFTEST_DIR)/slow_arc.lib,$(CHECK_PARASITICS_SS),$(CHECK_SELFTEST_DIR)/timing_model)
	@$(CHECK_BAD_INPUT) arc $(CHECK_VIEWS_DIR)/dmap_shift_ss.lib $(CHECK_SELFTEST_DIR)/shift_slow_arc.lib
	@echo 'timing_model: FAIL shift SS llr setup' >> $(CHECK_SELFTEST_DIR)/shift_slow_arc.lib.expect
	@$(CHECK_EXPECT_FAILURE) $(CHECK_SELFTEST_DIR)/shift_slow_arc.lib.expect $(CHECK_SELFTEST_DIR)/timing_model_shift.log \
	    $(call run_timing_model,shift,ss,$(CHECK_SELFTEST_DIR)/shift_slow_arc.lib,$(CHECK_PARASITICS_SS),$(CHECK_SELFTEST_DIR)/timing_model)

.PHONY: checks checks-selftest $(CHECK_TARGETS) $(CHECK_SELFTEST_TARGETS) check-clocks-ss check-clocks-ff \
        $(TIMING_MODEL_TARGETS)

# ==================================================================
# Worst paths by class
# ==================================================================

PATHS_DIR          ?= build/paths
PATHS_SELFTEST_DIR := build/paths_selftest
PATHS_SCRIPT       := scripts/report_paths.tcl

run_paths = env PATHS_STEP=$(1) PATHS_DIR=$(2) CHECK_DEF=$(3) \
    CHECK_PARASITICS_SS=$(4) CHECK_PARASITICS_FF=$(5) CHECK_SDC=$(6) \
    $(OPENROAD_CHECK) $(PATHS_SCRIPT)

# $(call paths_step,STEP,DIR) keeps the whole log in DIR and shows the
# report's own lines.
define paths_step
	@mkdir -p $(2)
	@$(call run_paths,$(1),$(2),$(CHECK_DEF),$(CHECK_PARASITICS_SS),$(CHECK_PARASITICS_FF),$(CHECK_SDC)) \
	    > $(2)/$(1).log 2>&1; status=$$?; \
	    grep -v '^\[' $(2)/$(1).log; \
	    if [ $$status -eq 124 ]; then echo "paths: FAIL timed out after $(CHECK_TIMEOUT) s"; fi; \
	    exit $$status
endef

paths: paths-setup paths-hold
	$(call paths_step,summary,$(PATHS_DIR))

paths-setup:
	$(call paths_step,setup,$(PATHS_DIR))

paths-hold:
	$(call paths_step,hold,$(PATHS_DIR))

# The report must fail on a layout where a class pattern names nothing
# (window registers renamed), on constraints that leave a class with no
# path (symbol ports cut), and on missing parasitics.
paths-selftest:
	@mkdir -p $(PATHS_SELFTEST_DIR)
	@sed -e 's/u_energy\.accumulator/u_energy.sum/g' -e 's/u_energy\.window0/u_energy.sum_lane0/g' \
	    $(CHECK_DEF) > $(PATHS_SELFTEST_DIR)/renamed.def
	@echo 'paths: FAIL class window_loop: pattern .* matches no register' > $(PATHS_SELFTEST_DIR)/renamed.def.expect
	@$(CHECK_EXPECT_FAILURE) $(PATHS_SELFTEST_DIR)/renamed.def.expect $(PATHS_SELFTEST_DIR)/renamed.log \
	    $(call run_paths,setup,$(PATHS_SELFTEST_DIR)/renamed,$(PATHS_SELFTEST_DIR)/renamed.def,estimate,estimate,$(CHECK_SDC))
	@{ cat $(CHECK_SDC); echo 'set_false_path -from [get_ports {sym_valid sym_data[*]}]'; } \
	    > $(PATHS_SELFTEST_DIR)/cut.sdc
	@echo 'paths: FAIL class sym_ports has no setup path' > $(PATHS_SELFTEST_DIR)/cut.sdc.expect
	@$(CHECK_EXPECT_FAILURE) $(PATHS_SELFTEST_DIR)/cut.sdc.expect $(PATHS_SELFTEST_DIR)/cut.log \
	    $(call run_paths,setup,$(PATHS_SELFTEST_DIR)/cut,$(CHECK_DEF),$(CHECK_PARASITICS_SS),$(CHECK_PARASITICS_FF),$(PATHS_SELFTEST_DIR)/cut.sdc)
	@echo 'paths: FAIL ff parasitics .*missing.spef is missing or empty' > $(PATHS_SELFTEST_DIR)/missing.expect
	@$(CHECK_EXPECT_FAILURE) $(PATHS_SELFTEST_DIR)/missing.expect $(PATHS_SELFTEST_DIR)/missing.log \
	    $(call run_paths,hold,$(PATHS_SELFTEST_DIR)/missing,$(CHECK_DEF),$(CHECK_PARASITICS_SS),$(PATHS_SELFTEST_DIR)/missing.spef,$(CHECK_SDC))
	@echo "paths-selftest: PASS the report failed on each bad input"

.PHONY: paths paths-setup paths-hold paths-selftest

# ==================================================================
# DRC windows covered
# ==================================================================

# The sign-off deck runs on a draw of the die's windows. The report maps
# the window cuts of each drc folder given to the die's windows and fails
# while any window has not been checked.
DRC_FOLDERS          ?= build/signoff/dmap/drc
DRC_WINDOWS_SELFTEST := build/drc_windows_selftest

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --list $(CHECK_DEF) $(DRC_FOLDERS)

# Must fail on a drc folder whose only cut holds no shape
drc-windows-selftest:
	@mkdir -p $(DRC_WINDOWS_SELFTEST)/drc
	@$(PYTHON_EXE) -c 'import klayout.db as db, sys; l = db.Layout(); l.create_cell("dmap"); l.write(sys.argv[1])' \
	    $(DRC_WINDOWS_SELFTEST)/drc/window0.gds
	@if $(PYTHON_EXE) scripts/drc_windows.py $(CHECK_DEF) $(DRC_WINDOWS_SELFTEST)/drc \
	        > $(DRC_WINDOWS_SELFTEST)/report.log 2>&1; then \
	    echo "drc-windows-selftest: FAIL an empty cut was taken"; exit 1; fi
	@grep -q 'FAIL: .*window0.gds holds no small shape inside the die' $(DRC_WINDOWS_SELFTEST)/report.log
	@echo "drc-windows-selftest: PASS the report failed on an empty cut"

.PHONY: drc-windows drc-windows-selftest
