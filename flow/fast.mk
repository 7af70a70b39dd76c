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

# The density picture beside the layout picture
fast-density: $(FAST_DIR)/final.def flow/density_picture.py
	$(PYTHON_EXE) flow/density_picture.py $(FAST_DIR)/final.def doc/dmap_fast_density.png $(LAYOUT_LEFS)

# The spare cells as placed in the final layout, for the spare map
$(FAST_DIR)/spare_cells.txt: $(FAST_DIR)/8_final.odb
	awk 'BEGIN { printf "%-24s %-24s %10s %10s\n", "instance", "cell", "x_um", "y_um" } \
	    $$1 == "-" && $$2 ~ /^spare_g/ { for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") \
	        printf "%-24s %-24s %10.3f %10.3f\n", $$2, $$3, $$(i + 2) / 1000, $$(i + 3) / 1000 }' \
	    $(FAST_DIR)/final.def > $@
	@test $$(wc -l < $@) -eq 505 || { echo "$@: expected 504 spare cells"; exit 1; }

fast-place:  $(FAST_DIR)/4_place.odb $(FAST_DIR)/4_place.png
fast-cts:    $(FAST_DIR)/5_cts.odb
fast-route:  $(FAST_DIR)/6_route.odb
fast-layout: $(FAST_DIR)/final.gds $(FAST_DIR)/4_place.png $(FAST_DIR)/final.png $(FAST_DIR)/spare_cells.txt fast-views

.PHONY: fast-pictures fast-density fast-place fast-cts fast-route fast-layout

# ==================================================================
# Hand-off views
# ==================================================================

# The views rules of the shared flow, run on the final files as they
# stand, with the 842 ps constraints for the func model and the func
# hand-off constraints
# The timing models are written from sign-off's extraction of the
# layout, since the flow's own put the cfg_clk outputs of release 1.2.1f
# 11.1 ps off flat timing at SS (run record 21).
FAST_STAMPS     := $(FAST_DIR)/stamps
FAST_VIEW_SPEF  := $(FAST_DIR)/signoff.spef
FAST_EXTRACTION := $(BUILD)/signoff/fast-parasitics
FAST_VIEWS_ARGS := LAYOUT_DIR=$(FAST_DIR) STAMPS=$(FAST_STAMPS) SDC=$(FAST_SDC) VIEW_SPEF=$(FAST_VIEW_SPEF) \
                   LAYOUT_HOOKS=$(FAST_HOOKS) TOOL_HOOKS=$(TOOL_HOOKS) VIEWS_AFTER=

$(FAST_VIEW_SPEF): $(FAST_DIR)/final.gds
	$(call signoff_extraction,$(FAST_CONFIG),$(FAST_DIR),$(FAST_EXTRACTION))

# The hand-off func constraints must carry the 842 ps clock and name the
# speed grade's file, and both func models must have read that file,
# whose crossing bounds they hold.
fast-views: $(FAST_DIR)/8_final.odb $(FAST_VIEW_SPEF)
	$(MAKE) views $(FAST_VIEWS_ARGS)
	@grep -q '^create_clock -name clk -period 842\.0* ' $(FAST_DIR)/views/dmap_func.sdc \
	    || { echo "fast-views: FAIL $(FAST_DIR)/views/dmap_func.sdc does not carry the 842 ps clock"; exit 1; }
	@grep -q 'write_sdc from $(FAST_SDC)\.' $(FAST_DIR)/views/dmap_func.sdc \
	    || { echo "fast-views: FAIL $(FAST_DIR)/views/dmap_func.sdc was not written from $(FAST_SDC)"; exit 1; }
	@for corner in ss ff; do \
	    grep -q '^views: $(FAST_SDC) read without' $(FAST_DIR)/logs/views_$$corner.log \
	        || { echo "fast-views: FAIL the func $$corner model did not read $(FAST_SDC)"; exit 1; }; \
	done
	@echo "fast-views: PASS the func views come from $(FAST_SDC) at 842 ps"

fast-views-commit: $(FAST_DIR)/final.gds fast-views
	$(MAKE) views-commit $(FAST_VIEWS_ARGS) VIEWS_COMMITTED=views_fast

# The GDS, parasitics and netlist of the speed grade, as views-commit
# recorded them
check-release-1.2.1f: $(FAST_DIR)/final.gds
	@$(call check_digests,views_fast/SHA256SUMS,$(FAST_DIR),check-release-1.2.1f)

.PHONY: fast-views fast-views-commit check-release-1.2.1f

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

# The final netlist against the same synthesis and clones
$(eval $(call stage_stamp,fast_equiv, \
    $(FAST_DIR)/final.v $(FAST_DIR)/clones.txt $(FAST_NETLIST) $(V12_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/fast_equiv.stamp: $(FAST_DIR)/8_final.odb $(FAST_NETLIST)

FAST_FINAL_EQUIV_DIR := $(FAST_DIR)/eq_final

fast-equiv: $(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass

$(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass: EQUIV_DIR := $(FAST_FINAL_EQUIV_DIR)
$(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass: EQUIV_NETLIST := $(FAST_DIR)/final.v
$(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass: EQUIV_CLONES := $(FAST_DIR)/clones.txt
$(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass: SYNTH_NETLIST := $(FAST_NETLIST)
$(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass: SYNTH_DIR := $(FAST_SYNTH_DIR)
$(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass: RTL_FILES := $(V12_RTL_FILES)
$(FAST_FINAL_EQUIV_DIR)/dmap.eq.pass: $(STAMPS)/fast_equiv.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

# The project checks on the speed grade's own placement, chains, clones,
# netlist and sign-off parasitics, with its 842 ps constraints and its
# start target. The reset and scan runs take the patched bench, whose
# reset runs follow the period.
FAST_SIGNOFF_DIR   := $(BUILD)/signoff/dmap_fast
FAST_CHECK_TARGETS := check-fanout check-vt check-balance check-clocks check-utilization check-timing-model
FAST_CHECK_ARGS     = LAYOUT_DIR=$(FAST_DIR) LAYOUT_HOOKS=$(FAST_HOOKS) \
                      RTL_FILES="$(V12_RTL_FILES)" CHECKS_DIR=$(BUILD)/checks_fast \
                      CHECK_SDC=$(FAST_SDC) \
                      CHECK_PARASITICS_SS=$(FAST_SIGNOFF_DIR)/parasitics/SS.spef \
                      CHECK_PARASITICS_FF=$(FAST_SIGNOFF_DIR)/parasitics/FF.spef

fast-checks: fast-src
	@status=0; \
	    $(MAKE) --no-print-directory fast-xstate || status=1; \
	    $(MAKE) --no-print-directory fast-scan || status=1; \
	    $(MAKE) --no-print-directory -k $(FAST_CHECK_TARGETS) $(FAST_CHECK_ARGS) || status=1; \
	    if [ $$status -eq 0 ]; then echo "fast-checks: PASS all 8 project checks"; \
	    else echo "fast-checks: FAIL see the lines above"; fi; exit $$status

.PHONY: fast-check-floorplan fast-early fast-equiv-place fast-equiv fast-checks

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

fast-function: fast-bench-sources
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

fast-selftest: $(FAST_DIR)/4_place.odb $(COMPACT_DIR)/4_place.odb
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

# ==================================================================
# DRC windows
# ==================================================================

# Named draws of sign-off's DRC check on the speed grade, one folder
# each, until every window that holds a port pin or an SRAM pin has been
# reached by one of them or by the record run's own draw, or 60 draws
# have run. Only the window cuts of a draw are kept.
FAST_DRC_SEEDS   ?= $(shell seq 501 560)
FAST_DRC_FOLDERS  = $(foreach seed,$(FAST_DRC_SEEDS),$(BUILD)/signoff-fast-drc-$(seed))
FAST_DRC_RECORD  ?= $(FAST_SIGNOFF_DIR)/drc

$(BUILD)/signoff-fast-drc-%/drc.done: $(FAST_DIR)/final.gds
	$(SIGNOFF) run $(FAST_CONFIG) --only drc --seed $* -j 4 --out $(BUILD)/signoff-fast-drc-$* \
	    > $(BUILD)/signoff-fast-drc-$*.log 2>&1 || { tail -n 5 $(BUILD)/signoff-fast-drc-$*.log; exit 1; }
	rm -rf $(BUILD)/signoff-fast-drc-$*/layout $(BUILD)/signoff-fast-drc-$*/routing
	tail -n 1 $(BUILD)/signoff-fast-drc-$*.log > $@

# The windows of the record run and of every draw made so far
fast-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --list --pins $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(FAST_DIR)/final.def $(FAST_DRC_RECORD) $(wildcard $(BUILD)/signoff-fast-drc-*/drc)

fast-drc-draws: $(addsuffix /drc.done,$(FAST_DRC_FOLDERS))
	$(MAKE) fast-drc-windows

.PHONY: fast-drc-windows fast-drc-draws
