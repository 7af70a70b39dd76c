# ------------------------------------------------------------------
# fast.mk   Speed grade baseline layout at 842 ps
# ------------------------------------------------------------------

# The speed grade is a third block on the shared stage scripts. It takes
# the release 1.2 RTL, synthesized against the 842 ps constraints, into
# the release 1.0 outline and pins, with the spare groups of the compact.
FAST_DIR     := $(BUILD)/dmap_fast
FAST_HOOKS   := flow/fast/setup.tcl
FAST_SDC     := constraints/dmap_fast_func.sdc

FAST_SYNTH_DIR := $(BUILD)/fast/synth
FAST_NETLIST   := $(FAST_SYNTH_DIR)/dmap.synth.v

# ==================================================================
# Synthesis
# ==================================================================

$(eval $(call stage_stamp,fast_synth, \
    $(V12_RTL_FILES) $(FAST_SDC) $(SYNTH_SCRIPTS), \
    $(SYNTH_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/fast_synth.stamp: $(V12_SRC)/applied

$(FAST_NETLIST): SYNTH_DIR := $(FAST_SYNTH_DIR)
$(FAST_NETLIST): SYNTH_NETLIST := $(FAST_NETLIST)
$(FAST_NETLIST): RTL_FILES := $(V12_RTL_FILES)
$(FAST_NETLIST): FUNC_SDC := $(FAST_SDC)
$(FAST_NETLIST): $(STAMPS)/fast_synth.stamp
	$(run_synthesis)

fast-synth: $(FAST_NETLIST)

.PHONY: fast-synth

# ==================================================================
# Layout stages
# ==================================================================

# The stages repeat exactly only at a fixed thread count, so the block
# keeps its own, whatever LAYOUT_THREADS the other blocks take.
FAST_THREADS := 4

FAST_SETUP := flow/setup.tcl $(FAST_HOOKS) $(wildcard $(TOOL_HOOKS))
FAST_ENV   := LAYOUT_DIR=$(FAST_DIR) NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) \
              LAYOUT_HOOKS=$(FAST_HOOKS) THREADS=$(FAST_THREADS)

# $(call fast_run,LOG,SCRIPT)
fast_run = $(FAST_ENV) $(PNR) -exit -no_splash -threads $(FAST_THREADS) \
    -log $(FAST_DIR)/logs/$(1).log $(2)

# $(call fast_layout_stage,NAME,SCRIPT,INPUTS[,SECOND SCRIPT])
define fast_layout_stage
$(call stage_stamp,fast_$(1),$(2) $(4) $(FAST_SETUP) $(3),$(FAST_THREADS) $(PNR_VERSION))

$(STAMPS)/fast_$(1).stamp: $(3)

$(FAST_DIR)/$(1).odb: $(STAMPS)/fast_$(1).stamp
	@mkdir -p $(FAST_DIR)/logs
	$(call fast_run,$(1),$(2)) || { rm -f $$@; exit 1; }
	$(if $(4),$(call fast_run,$(1)_$(basename $(notdir $(4))),$(4)) || { rm -f $$@; exit 1; })
endef

# The spare groups are those of the compact outline. Their script takes
# the grid from the settings and the blocked bands from the placed macros.
$(eval $(call fast_layout_stage,1_floorplan,flow/floorplan.tcl,$(FAST_NETLIST) $(FAST_SDC)))
$(eval $(call fast_layout_stage,2_pdn,flow/pdn.tcl,$(FAST_DIR)/1_floorplan.odb))
$(eval $(call fast_layout_stage,3_scan,flow/scan.tcl,flow/chains.tcl $(FAST_DIR)/2_pdn.odb))
$(eval $(call fast_layout_stage,4_global,flow/global_place.tcl,$(FAST_DIR)/3_scan.odb))
$(eval $(call fast_layout_stage,4_clone,flow/clone.tcl,flow/chains.tcl $(FAST_DIR)/4_global.odb,flow/compact/spares.tcl))
$(eval $(call fast_layout_stage,4_place,flow/place.tcl,$(FAST_DIR)/4_clone.odb))
$(eval $(call fast_layout_stage,5_cts,flow/cts.tcl,$(FAST_DIR)/4_place.odb $(FAST_SDC)))
$(eval $(call fast_layout_stage,6_route,flow/route.tcl,$(FAST_DIR)/5_cts.odb))
$(eval $(call fast_layout_stage,7_eco,flow/eco.tcl,$(FAST_DIR)/6_route.odb $(wildcard eco/*.tcl)))
$(eval $(call fast_layout_stage,8_final,flow/final.tcl,$(FAST_DIR)/7_eco.odb))

$(FAST_DIR)/final.odb $(FAST_DIR)/final.def $(FAST_DIR)/final.v: $(FAST_DIR)/8_final.odb

.PRECIOUS: $(FAST_DIR)/%.odb

# ==================================================================
# Stream and pictures
# ==================================================================

$(FAST_DIR)/klayout.lyt: $(LAYOUT_DIR)/klayout.lyt
	@mkdir -p $(FAST_DIR)
	cp $< $@

$(FAST_DIR)/final.gds: $(FAST_DIR)/8_final.odb $(FAST_DIR)/klayout.lyt flow/stable_gds.py
	$(call stream_gds,$(FAST_DIR))

$(FAST_DIR)/4_place.png: $(FAST_DIR)/4_place.odb flow/picture.tcl
	$(call draw_picture,$(FAST_DIR),4_place)

$(FAST_DIR)/final.png: $(FAST_DIR)/8_final.odb flow/picture.tcl
	$(call draw_picture,$(FAST_DIR),final)

# The baseline's layout picture in doc/, as for the other layouts
fast-pictures: $(FAST_DIR)/final.png
	cp $(FAST_DIR)/final.png doc/dmap_fast_layout.png

fast-place:  $(FAST_DIR)/4_place.odb $(FAST_DIR)/4_place.png
fast-cts:    $(FAST_DIR)/5_cts.odb
fast-route:  $(FAST_DIR)/6_route.odb
fast-layout: $(FAST_DIR)/final.gds $(FAST_DIR)/4_place.png $(FAST_DIR)/final.png

.PHONY: fast-pictures fast-place fast-cts fast-route fast-layout

# ==================================================================
# Checks
# ==================================================================

# Floorplan, pin and scan targets of the placed speed grade, against the
# release 1.0 outline and the start figure of its own settings
fast-check-floorplan: $(FAST_DIR)/4_place.odb
	LAYOUT_DIR=$(FAST_DIR) LAYOUT_HOOKS=$(FAST_HOOKS) \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

fast-early: $(FAST_DIR)/4_place.odb
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_DIR)/4_place.def -j 4 --out $(BUILD)/signoff/fast-early

# The placed netlist against the 842 ps synthesis, with its own clones,
# and that synthesis against the release 1.2 RTL
$(eval $(call stage_stamp,fast_equiv_place, \
    $(FAST_DIR)/4_place.v $(FAST_DIR)/clones.txt $(FAST_NETLIST) $(V12_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/fast_equiv_place.stamp: $(FAST_DIR)/4_place.odb $(FAST_NETLIST)

FAST_EQUIV_DIR := $(FAST_DIR)/eq_place

fast-equiv-place: $(FAST_EQUIV_DIR)/dmap.eq.pass

$(FAST_EQUIV_DIR)/dmap.eq.pass: EQUIV_DIR := $(FAST_EQUIV_DIR)
$(FAST_EQUIV_DIR)/dmap.eq.pass: EQUIV_NETLIST := $(FAST_DIR)/4_place.v
$(FAST_EQUIV_DIR)/dmap.eq.pass: EQUIV_CLONES := $(FAST_DIR)/clones.txt
$(FAST_EQUIV_DIR)/dmap.eq.pass: SYNTH_NETLIST := $(FAST_NETLIST)
$(FAST_EQUIV_DIR)/dmap.eq.pass: SYNTH_DIR := $(FAST_SYNTH_DIR)
$(FAST_EQUIV_DIR)/dmap.eq.pass: RTL_FILES := $(V12_RTL_FILES)
$(FAST_EQUIV_DIR)/dmap.eq.pass: $(STAMPS)/fast_equiv_place.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

.PHONY: fast-check-floorplan fast-early fast-equiv-place

# ==================================================================
# Worst paths at 842 ps
# ==================================================================

# The path report by class, with the clock gate and scan input classes
# and the failing endpoint counts, on the placed and routed speed grade
# and on the routed release 1.2 layout. The placed layout has estimated
# parasitics and ideal clocks. The routed layouts take the parasitics of
# their sign-off runs.
FAST_PARASITICS_SS ?= $(BUILD)/signoff/fast-slack/parasitics/SS.spef
FAST_PARASITICS_FF ?= $(BUILD)/signoff/fast-slack/parasitics/FF.spef
V12_PARASITICS_SS  ?= $(BUILD)/signoff/dmap/parasitics/SS.spef
V12_PARASITICS_FF  ?= $(BUILD)/signoff/dmap/parasitics/FF.spef

# $(call fast_paths,DIR,DEF,SS PARASITICS,FF PARASITICS)
fast_paths = $(MAKE) paths PATHS_FULL=1 PATHS_DIR=$(1) CHECK_DEF=$(2) \
    CHECK_PARASITICS_SS=$(3) CHECK_PARASITICS_FF=$(4) CHECK_SDC=$(FAST_SDC)

fast-paths-place: $(FAST_DIR)/4_place.odb
	$(call fast_paths,$(BUILD)/fast_paths_place,$(FAST_DIR)/4_place.def,estimate,estimate) PATHS_IDEAL_CLOCKS=1

# Sign-off's timing and layout groups on the routed baseline, each in a
# folder of its own. The function groups wait for the speed grade's
# sources (make fast-function).
fast-slack: $(FAST_DIR)/final.gds
	$(SIGNOFF) run $(FAST_CONFIG) --only slack,clocks,electrical -j 4 --out $(BUILD)/signoff/fast-slack

fast-layout-signoff: $(FAST_DIR)/final.gds
	$(SIGNOFF) run $(FAST_CONFIG) --only size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,sdc,constrained,exceptions \
	    -j 4 --out $(BUILD)/signoff/fast-layout

fast-function: fast-src edge-bench-cases llr-dim-cases
	$(SIGNOFF) run $(FAST_CONFIG) --only design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/fast-function

fast-baseline: fast-layout fast-slack fast-layout-signoff fast-paths-place fast-paths fast-paths-1.2

.PHONY: fast-slack fast-layout-signoff fast-function fast-baseline

fast-paths: $(FAST_DIR)/8_final.odb
	$(call fast_paths,$(BUILD)/fast_paths_final,$(FAST_DIR)/final.def,$(FAST_PARASITICS_SS),$(FAST_PARASITICS_FF))

fast-paths-1.2:
	$(call fast_paths,$(BUILD)/fast_paths_1_2,$(V12_LAYOUT)/final.def,$(V12_PARASITICS_SS),$(V12_PARASITICS_FF))

.PHONY: fast-paths-place fast-paths fast-paths-1.2

# ==================================================================
# Self-tests
# ==================================================================

# The floorplan check must fail on the compact placement held to the
# speed grade's settings, since its die and core differ from the frozen
# outline. The full path report must fail where the constraints leave
# the clock gate or the scan input class with no path.
FAST_SELFTEST_DIR := $(FAST_DIR)/selftest

# $(call fast_cut_selftest,CLASS,PINS)
define fast_cut_selftest
	@{ cat $(FAST_SDC); echo 'set_false_path -to [get_pins {$(2)}]'; } > $(FAST_SELFTEST_DIR)/$(1).sdc
	@echo 'paths: FAIL class $(1) has no setup path' > $(FAST_SELFTEST_DIR)/$(1).expect
	@$(CHECK_EXPECT_FAILURE) $(FAST_SELFTEST_DIR)/$(1).expect $(FAST_SELFTEST_DIR)/$(1).log \
	    env PATHS_FULL=1 PATHS_IDEAL_CLOCKS=1 \
	    $(call run_paths,setup,$(FAST_SELFTEST_DIR)/$(1),$(FAST_DIR)/4_place.def,estimate,estimate,$(FAST_SELFTEST_DIR)/$(1).sdc)
endef

fast-selftest: $(FAST_DIR)/4_place.odb
	@mkdir -p $(FAST_SELFTEST_DIR)
	@echo 'FAIL: die is \(0.000 0.000 129.600 108.000\), not \(0.000 0.000 137.376 114.480\)' \
	    > $(FAST_SELFTEST_DIR)/outline.expect
	@$(CHECK_EXPECT_FAILURE) $(FAST_SELFTEST_DIR)/outline.expect $(FAST_SELFTEST_DIR)/outline.log \
	    env LAYOUT_DIR=$(FAST_DIR) LAYOUT_HOOKS=$(FAST_HOOKS) PLACED_DEF=$(COMPACT_DIR)/4_place.def \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	$(call fast_cut_selftest,clock_gate,*/ENA)
	$(call fast_cut_selftest,scan_input,*/SI)
	@echo "fast-selftest: PASS every check failed on its bad input"

.PHONY: fast-selftest
