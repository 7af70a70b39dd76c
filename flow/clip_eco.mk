# ------------------------------------------------------------------
# clip_eco.mk   Release 1.1: clip-count ECO on the release 1.0 layout
# ------------------------------------------------------------------

# Release 1.0 keeps its RTL, tests and stages. The RTL and test change
# of release 1.1 is a patch, applied to a copy; its logic goes into the
# routed release 1.0 database by a scripted ECO.
ECO_PATCH      := eco/dmap_1_1.patch
ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_LAYOUT     := $(BUILD)/dmap_1_1
ECO_START      := $(LAYOUT_DIR)/final.odb
ECO_START_SPEF := $(LAYOUT_DIR)/final.spef
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/dmap.synth.v
ECO_RTL_FILES  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES)) $(ECO_SRC)/rtl/dmap_clip_count.v
ECO_LOGIC_DIR  := $(ECO_LAYOUT)/patch
ECO_LOGIC      := $(ECO_LOGIC_DIR)/dmap_eco_logic.tcl
ECO_LOGIC_RTL  := eco/dmap_eco_logic.v $(ECO_SRC)/rtl/dmap_clip_count.v $(ECO_SRC)/rtl/dmap_clock_gate.v
ECO_LOGIC_SDC  := eco/dmap_eco_logic.sdc

# ==================================================================
# Sources of release 1.1
# ==================================================================

ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) \
               tests/gen_cases.py tests/test_model.py

$(eval $(call stage_stamp,eco_src,$(ECO_PATCH) $(ECO_SOURCES),))

# The copy takes the release 1.0 sources, the patch, and the test cases
# that the patched model writes.
$(ECO_SRC)/applied: $(STAMPS)/eco_src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model models $(ECO_SRC)/
	cp tests/gen_cases.py tests/test_model.py $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py > $(ECO_DIR)/gen_cases.log
	touch $@

eco-src: $(ECO_SRC)/applied

# ==================================================================
# Synthesis of release 1.1
# ==================================================================

$(eval $(call stage_stamp,eco_synth, \
    $(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS), \
    $(SYNTH_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/eco_synth.stamp: $(ECO_SRC)/applied

$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): SYNTH_NETLIST := $(ECO_NETLIST)
$(ECO_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(STAMPS)/eco_synth.stamp
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

# The logic that the ECO adds, synthesized alone and written as a cell
# list for the layout
$(eval $(call stage_stamp,eco_logic, \
    $(ECO_LOGIC_RTL) $(ECO_LOGIC_SDC) $(ECO_LOGIC_SCRIPTS) flow/eco_netlist.py, \
    $(SYNTH_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/eco_logic.stamp: $(ECO_SRC)/applied

$(ECO_LOGIC): $(STAMPS)/eco_logic.stamp
	$(run_eco_logic_synthesis)
	$(PYTHON) flow/eco_netlist.py $(ECO_LOGIC_DIR)/dmap_eco_logic.v $@

# ==================================================================
# ECO layout
# ==================================================================

# One session adds the logic and the spare cells, repairs, and routes
# incrementally, since the router's incremental mode takes only edits
# made in its own session. The database before routing is kept as
# 1_patch.
ECO_SETUP := flow/setup.tcl flow/clip_setup.tcl $(wildcard $(LAYOUT_HOOKS))

$(eval $(call stage_stamp,eco_route, \
    flow/clip_patch.tcl $(ECO_SETUP) $(ECO_START) $(ECO_START_SPEF) $(ECO_LOGIC), \
    $(LAYOUT_THREADS) $(PNR_VERSION)))
$(eval $(call stage_stamp,eco_final, \
    flow/final.tcl flow/setup.tcl $(wildcard $(LAYOUT_HOOKS)) $(ECO_LAYOUT)/2_route.odb, \
    $(LAYOUT_THREADS) $(PNR_VERSION)))

$(STAMPS)/eco_route.stamp: $(ECO_START) $(ECO_LOGIC)

# The final stage of release 1.0 writes its final database and
# extraction too
$(ECO_START) $(ECO_START_SPEF): $(LAYOUT_DIR)/8_final.odb
$(STAMPS)/eco_final.stamp: $(ECO_LAYOUT)/2_route.odb

$(ECO_LAYOUT)/2_route.odb: $(STAMPS)/eco_route.stamp
	@mkdir -p $(ECO_LAYOUT)/logs
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
	    ECO_LOGIC=$(ECO_LOGIC) THREADS=$(LAYOUT_THREADS) \
	    $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(ECO_LAYOUT)/logs/2_route.log flow/clip_patch.tcl

$(ECO_LAYOUT)/final.odb: $(STAMPS)/eco_final.stamp
	@mkdir -p $(ECO_LAYOUT)/logs
	LAYOUT_DIR=$(ECO_LAYOUT) FINAL_FROM=2_route FINAL_STAGE=3_final THREADS=$(LAYOUT_THREADS) \
	    $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(ECO_LAYOUT)/logs/3_final.log flow/final.tcl

$(ECO_LAYOUT)/klayout.lyt: $(LAYOUT_DIR)/klayout.lyt
	@mkdir -p $(ECO_LAYOUT)
	cp $< $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/klayout.lyt flow/stable_gds.py
	$(call stream_gds,$(ECO_LAYOUT))

# Views of the ECO layout, made by the same rules from its folder
eco-views: $(ECO_LAYOUT)/final.odb
	$(MAKE) views LAYOUT_DIR=$(ECO_LAYOUT) STAMPS=$(ECO_LAYOUT)/stamps

eco-views-commit: $(ECO_LAYOUT)/final.gds
	$(MAKE) views-commit LAYOUT_DIR=$(ECO_LAYOUT) STAMPS=$(ECO_LAYOUT)/stamps

# Sign-off compares the layout with the release 1.1 synthesis, so that
# is built with it.
eco-layout: $(ECO_LAYOUT)/final.gds eco-views $(ECO_NETLIST)

.PHONY: eco-src eco-synth eco-layout eco-views eco-views-commit

# ==================================================================
# Equivalence of the ECO layout
# ==================================================================

# The final netlist of the ECO, with the release 1.0 clones, spares,
# repair buffers and scan, is proved against the release 1.1
# synthesis, and that against the release 1.1 RTL.
ECO_EQUIV_DIR := $(BUILD)/eq_eco

$(eval $(call stage_stamp,eco_equiv, \
    $(ECO_LAYOUT)/final.v $(LAYOUT_DIR)/clones.txt $(ECO_NETLIST) $(ECO_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/eco_equiv.stamp: $(ECO_LAYOUT)/final.odb $(ECO_NETLIST)

eco-equiv: $(ECO_EQUIV_DIR)/dmap.eq.pass

$(ECO_EQUIV_DIR)/dmap.eq.pass: EQUIV_DIR := $(ECO_EQUIV_DIR)
$(ECO_EQUIV_DIR)/dmap.eq.pass: EQUIV_NETLIST := $(ECO_LAYOUT)/final.v
$(ECO_EQUIV_DIR)/dmap.eq.pass: EQUIV_CLONES := $(LAYOUT_DIR)/clones.txt
$(ECO_EQUIV_DIR)/dmap.eq.pass: SYNTH_NETLIST := $(ECO_NETLIST)
$(ECO_EQUIV_DIR)/dmap.eq.pass: SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_EQUIV_DIR)/dmap.eq.pass: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_EQUIV_DIR)/dmap.eq.pass: $(STAMPS)/eco_equiv.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

.PHONY: eco-equiv

# ==================================================================
# Project checks of the ECO layout
# ==================================================================

# Utilization is measured from the release 1.0 placement, which is the
# ECO's start, and the four-state check takes the release 1.1 RTL.
ECO_CHECK_ARGS = LAYOUT_DIR=$(ECO_LAYOUT) CHECK_START_DEF=$(LAYOUT_DIR)/4_place.def \
                 RTL_FILES="$(ECO_RTL_FILES)" CHECKS_DIR=$(BUILD)/checks_eco

eco-checks: eco-src
	$(MAKE) -k checks $(ECO_CHECK_ARGS)

.PHONY: eco-checks

# ==================================================================
# Bench of release 1.1 in four states
# ==================================================================

# The runs start in the patched copy, where the cases lie at the path
# that the bench opens by default.
ECO_BENCH_DIR   := $(CURDIR)/$(BUILD)/eco_bench
ECO_BENCH_RUNS  := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' eco/design.json)
ECO_BENCH_FILES := $(patsubst $(ECO_SRC)/%,%,$(ECO_RTL_FILES)) models/fakeregfile_128x64.v \
                   models/ICGx1_ASAP7_75t_R.v models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

ECO_CLIP_FILES  := rtl/dmap_clip_count.v rtl/dmap_clock_gate.v models/ICGx1_ASAP7_75t_R.v \
                   tb/dmap_clip_count_tb.sv

eco-bench: BENCH_DIR := $(ECO_BENCH_DIR)
eco-bench: eco-src
	mkdir -p $(BENCH_DIR)
	cd $(ECO_SRC) && \
	    $(call four_state_runs,dmap_tb,$(ECO_BENCH_FILES) tb/dmap_tb.sv,$(ECO_BENCH_RUNS),); \
	    $(call four_state_runs,dmap_gating_tb,$(ECO_BENCH_FILES) tb/dmap_gating_tb.sv,$(GATING_RUNS),gating_); \
	    $(call four_state_runs,dmap_clip_count_tb,$(ECO_CLIP_FILES),unit,clip_); \
	    test -z "$$failed"

.PHONY: eco-bench

# ==================================================================
# DRC windows of the ECO layout
# ==================================================================

# DRC_FOLDERS lists the drc folders of the sign-off draws on the ECO
# layout; the report also gives the windows with ECO cells or rerouted
# nets that no draw reached.
eco-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --list --eco $(ECO_LAYOUT)/eco_cells.txt $(ECO_LAYOUT)/eco_nets.txt \
	    $(ECO_LAYOUT)/final.def $(DRC_FOLDERS)

.PHONY: eco-drc-windows
