# ------------------------------------------------------------------
# version_eco.mk   Release 1.2: VERSION by metal-only ECO on 1.1
# ------------------------------------------------------------------

# Release 1.2 applies its own patch on top of the release 1.1 patch, and
# rewires spare cells of the routed release 1.1 database in metal only.
V12_PATCH     := eco/dmap_1_2.patch
R121_PATCH    := eco/dmap_1_2_1.patch
V12_DIR       := $(BUILD)/eco12
V12_SRC       := $(V12_DIR)/src
V12_LAYOUT    := $(BUILD)/dmap_1_2
V12_START     := $(ECO_LAYOUT)/final.odb
V12_SYNTH_DIR := $(V12_DIR)/synth
V12_NETLIST   := $(V12_SYNTH_DIR)/dmap.synth.v
V12_RTL_FILES := $(patsubst $(ECO_SRC)/%,$(V12_SRC)/%,$(ECO_RTL_FILES)) $(V12_SRC)/rtl/dmap_version.v

# ==================================================================
# Sources of release 1.2
# ==================================================================

$(eval $(call stage_stamp,v12_src,$(ECO_PATCH) $(V12_PATCH) $(R121_PATCH) $(ECO_SOURCES),))

$(V12_SRC)/applied: $(STAMPS)/v12_src.stamp
	rm -rf $(V12_SRC)
	mkdir -p $(V12_SRC)/tests
	cp -r rtl tb model models $(V12_SRC)/
	cp tests/gen_cases.py tests/test_model.py $(V12_SRC)/tests/
	patch -d $(V12_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(V12_SRC) -p1 --quiet --no-backup-if-mismatch < $(V12_PATCH)
	patch -d $(V12_SRC) -p1 --quiet --no-backup-if-mismatch < $(R121_PATCH)
	$(PYTHON) $(V12_SRC)/tests/gen_cases.py > $(V12_DIR)/gen_cases.log
	touch $@

v12-src: $(V12_SRC)/applied

v12-model-test: v12-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(V12_SRC)/tests/test_model.py

.PHONY: v12-src v12-model-test

# ==================================================================
# Synthesis of release 1.2
# ==================================================================

# Sign-off proves the layout against this netlist; the layout itself
# takes none of its cells.
$(eval $(call stage_stamp,v12_synth, \
    $(V12_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS), \
    $(SYNTH_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/v12_synth.stamp: $(V12_SRC)/applied

$(V12_NETLIST): SYNTH_DIR := $(V12_SYNTH_DIR)
$(V12_NETLIST): SYNTH_NETLIST := $(V12_NETLIST)
$(V12_NETLIST): RTL_FILES := $(V12_RTL_FILES)
$(V12_NETLIST): $(STAMPS)/v12_synth.stamp
	$(run_synthesis)

v12-synth: $(V12_NETLIST)

# ==================================================================
# Metal-only layout
# ==================================================================

V12_SETUP := flow/setup.tcl flow/version_setup.tcl $(wildcard $(LAYOUT_HOOKS))

$(eval $(call stage_stamp,v12_route, \
    flow/version_patch.tcl $(V12_SETUP) $(V12_START), \
    $(LAYOUT_THREADS) $(PNR_VERSION)))
$(eval $(call stage_stamp,v12_final, \
    flow/final.tcl flow/setup.tcl $(wildcard $(LAYOUT_HOOKS)) $(V12_LAYOUT)/2_route.odb, \
    $(LAYOUT_THREADS) $(PNR_VERSION)))

$(STAMPS)/v12_route.stamp: $(V12_START)
$(STAMPS)/v12_final.stamp: $(V12_LAYOUT)/2_route.odb

$(V12_LAYOUT)/2_route.odb: $(STAMPS)/v12_route.stamp
	@mkdir -p $(V12_LAYOUT)/logs
	LAYOUT_DIR=$(V12_LAYOUT) ECO_START=$(V12_START) THREADS=$(LAYOUT_THREADS) \
	    $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(V12_LAYOUT)/logs/2_route.log flow/version_patch.tcl

$(V12_LAYOUT)/final.odb: $(STAMPS)/v12_final.stamp
	@mkdir -p $(V12_LAYOUT)/logs
	LAYOUT_DIR=$(V12_LAYOUT) FINAL_FROM=2_route FINAL_STAGE=3_final THREADS=$(LAYOUT_THREADS) \
	    $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(V12_LAYOUT)/logs/3_final.log flow/final.tcl

$(V12_LAYOUT)/klayout.lyt: $(LAYOUT_DIR)/klayout.lyt
	@mkdir -p $(V12_LAYOUT)
	cp $< $@

$(V12_LAYOUT)/final.gds: $(V12_LAYOUT)/final.odb $(V12_LAYOUT)/klayout.lyt flow/stable_gds.py
	$(call stream_gds,$(V12_LAYOUT))

# The wiring of release 1.2 against release 1.1, layer by layer
$(V12_LAYOUT)/wiring_changes.txt: $(V12_LAYOUT)/final.odb scripts/wiring_diff.py
	$(PYTHON) scripts/wiring_diff.py $(ECO_LAYOUT)/final.def $(V12_LAYOUT)/final.def > $@

v12-views: $(V12_LAYOUT)/final.odb
	$(MAKE) views LAYOUT_DIR=$(V12_LAYOUT) STAMPS=$(V12_LAYOUT)/stamps

v12-views-commit: $(V12_LAYOUT)/final.gds
	$(MAKE) views-commit LAYOUT_DIR=$(V12_LAYOUT) STAMPS=$(V12_LAYOUT)/stamps

v12-layout: $(V12_LAYOUT)/final.gds $(V12_LAYOUT)/wiring_changes.txt v12-views $(V12_NETLIST)

.PHONY: v12-synth v12-layout v12-views v12-views-commit

# ==================================================================
# Recorded layouts of releases 1.0 and 1.1
# ==================================================================

RELEASE_1_1_SUM := eco/dmap_1_1.sha256

check-release-1.1: $(ECO_LAYOUT)/final.gds
	@cd $(ECO_LAYOUT) && sha256sum --check --strict $(CURDIR)/$(RELEASE_1_1_SUM) \
	    || { echo "check-release-1.1: FAIL $(ECO_LAYOUT)/final.gds differs from release 1.1"; exit 1; }

# The GDS, parasitics and netlist of release 1.2, as views-commit
# recorded them
check-release-1.2: $(V12_LAYOUT)/final.gds
	@$(call check_digests,views/SHA256SUMS,$(V12_LAYOUT),check-release-1.2)

.PHONY: check-release-1.1 check-release-1.2

# ==================================================================
# Equivalence of the release 1.2 layout
# ==================================================================

# The final netlist, with the release 1.0 clones and the unused spares,
# whose outputs drive nothing, is proved against the release 1.2
# synthesis, and that against the release 1.2 RTL.
V12_EQUIV_DIR := $(BUILD)/eq_v12

$(eval $(call stage_stamp,v12_equiv, \
    $(V12_LAYOUT)/final.v $(LAYOUT_DIR)/clones.txt $(V12_NETLIST) $(V12_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/v12_equiv.stamp: $(V12_LAYOUT)/final.odb $(V12_NETLIST)

v12-equiv: $(V12_EQUIV_DIR)/dmap.eq.pass

$(V12_EQUIV_DIR)/dmap.eq.pass: EQUIV_DIR := $(V12_EQUIV_DIR)
$(V12_EQUIV_DIR)/dmap.eq.pass: EQUIV_NETLIST := $(V12_LAYOUT)/final.v
$(V12_EQUIV_DIR)/dmap.eq.pass: EQUIV_CLONES := $(LAYOUT_DIR)/clones.txt
$(V12_EQUIV_DIR)/dmap.eq.pass: SYNTH_NETLIST := $(V12_NETLIST)
$(V12_EQUIV_DIR)/dmap.eq.pass: SYNTH_DIR := $(V12_SYNTH_DIR)
$(V12_EQUIV_DIR)/dmap.eq.pass: RTL_FILES := $(V12_RTL_FILES)
$(V12_EQUIV_DIR)/dmap.eq.pass: $(STAMPS)/v12_equiv.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

.PHONY: v12-equiv

# ==================================================================
# Project checks of the release 1.2 layout
# ==================================================================

# Utilization is measured from the release 1.0 placement, and the scan
# chains against the release 1.1 record, which the change leaves as is.
V12_CHECK_ARGS = LAYOUT_DIR=$(V12_LAYOUT) CHECK_START_DEF=$(LAYOUT_DIR)/4_place.def \
                 CHECK_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
                 RTL_FILES="$(V12_RTL_FILES)" CHECKS_DIR=$(BUILD)/checks_v12

v12-checks: v12-src
	$(MAKE) -k checks $(V12_CHECK_ARGS)

.PHONY: v12-checks

# ==================================================================
# Pictures of the release layout
# ==================================================================

$(V12_LAYOUT)/final.png: $(V12_LAYOUT)/final.odb flow/picture.tcl
	$(call draw_picture,$(V12_LAYOUT),final)

v12-pictures: $(V12_LAYOUT)/final.png $(V12_LAYOUT)/final.def flow/density_picture.py
	cp $(V12_LAYOUT)/final.png doc/dmap_layout.png
	$(PYTHON_EXE) flow/density_picture.py $(V12_LAYOUT)/final.def doc/dmap_density.png $(LAYOUT_LEFS)

.PHONY: v12-pictures

# ==================================================================
# Bench of release 1.2 in four states
# ==================================================================

V12_BENCH_DIR   := $(CURDIR)/$(BUILD)/v12_bench
V12_BENCH_RUNS  := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' eco/design_1_2.json)
V12_GATING_RUNS := traffic reset scan
V12_BENCH_FILES := $(patsubst $(V12_SRC)/%,%,$(V12_RTL_FILES)) models/fakeregfile_128x64.v \
                   models/ICGx1_ASAP7_75t_R.v models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v

v12-bench: BENCH_DIR := $(V12_BENCH_DIR)
v12-bench: v12-src
	mkdir -p $(BENCH_DIR)
	cd $(V12_SRC) && \
	    $(call four_state_runs,dmap_tb,$(V12_BENCH_FILES) tb/dmap_tb.sv,$(V12_BENCH_RUNS),); \
	    $(call four_state_runs,dmap_gating_tb,$(V12_BENCH_FILES) tb/dmap_gating_tb.sv,$(V12_GATING_RUNS),gating_); \
	    $(call four_state_runs,dmap_clip_count_tb,$(ECO_CLIP_FILES),unit,clip_); \
	    test -z "$$failed"

.PHONY: v12-bench

# ==================================================================
# DRC windows of the release 1.2 layout
# ==================================================================

# DRC_FOLDERS lists the drc folders of the draws on the release 1.2
# layout. The rewired spares and every net whose wiring changed count
# as touched.
v12-drc-windows: $(V12_LAYOUT)/wiring_changes.txt
	sed -n 's/^net \([^ ]*\) .*/\1/p' $(V12_LAYOUT)/wiring_changes.txt > $(V12_LAYOUT)/changed_nets.txt
	$(PYTHON_EXE) scripts/drc_windows.py --list --eco $(V12_LAYOUT)/eco_cells.txt $(V12_LAYOUT)/changed_nets.txt \
	    $(V12_LAYOUT)/final.def $(DRC_FOLDERS)

.PHONY: v12-drc-windows

# Forty named draws of sign-off's DRC check on the release 1.2 layout,
# one folder each; run them with make -j3 v12-drc-draws.
V12_DRC_SEEDS   := $(shell seq 301 340)
V12_DRC_FOLDERS := $(foreach seed,$(V12_DRC_SEEDS),$(BUILD)/signoff-v12-drc-$(seed))

$(BUILD)/signoff-v12-drc-%/drc.done: $(V12_LAYOUT)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc --seed $* -j 4 --out $(BUILD)/signoff-v12-drc-$* \
	    > $(BUILD)/signoff-v12-drc-$*.log 2>&1 || { tail -n 5 $(BUILD)/signoff-v12-drc-$*.log; exit 1; }
	tail -n 1 $(BUILD)/signoff-v12-drc-$*.log > $@

v12-drc-draws: $(addsuffix /drc.done,$(V12_DRC_FOLDERS))
	$(MAKE) v12-drc-windows DRC_FOLDERS="$(addsuffix /drc,$(V12_DRC_FOLDERS))"

.PHONY: v12-drc-draws
