# ------------------------------------------------------------------
# main.mk   Release 1.2.1 in the release 1.0 outline
# ------------------------------------------------------------------

# Release 1.2.1 is laid out afresh from its synthesis at 941 ps, in the
# outline and pins of release 1.0, with the spare groups of the compact
# outline. It is a block on the shared stage scripts, whose own settings
# file is read after the shared one.
MAIN_DIR     := $(BUILD)/dmap_main
MAIN_STAMPS  := $(MAIN_DIR)/stamps
MAIN_HOOKS   := flow/main/setup.tcl
MAIN_NETLIST := $(V12_NETLIST)

ifndef TOOL_HOOKS
TOOL_HOOKS := $(LAYOUT_HOOKS)
endif
export TOOL_HOOKS

MAIN_SETUP := flow/setup.tcl $(MAIN_HOOKS) $(wildcard $(TOOL_HOOKS))
MAIN_ENV   := LAYOUT_DIR=$(MAIN_DIR) NETLIST=$(MAIN_NETLIST) SDC=$(FUNC_SDC) \
                 LAYOUT_HOOKS=$(MAIN_HOOKS) THREADS=$(LAYOUT_THREADS)

# ==================================================================
# Stages
# ==================================================================

# $(call main_run,LOG,SCRIPT)
main_run = $(MAIN_ENV) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
    -log $(MAIN_DIR)/logs/$(1).log $(2)

# $(call main_stage,NAME,SCRIPT,INPUTS[,SECOND SCRIPT])
define main_stage
$(call stage_stamp,main_$(1),$(2) $(4) $(MAIN_SETUP) $(3),$(LAYOUT_THREADS) $(PNR_VERSION))

$(STAMPS)/main_$(1).stamp: $(3)

$(MAIN_DIR)/$(1).odb: $(STAMPS)/main_$(1).stamp
	@mkdir -p $(MAIN_DIR)/logs
	$(call main_run,$(1),$(2)) || { rm -f $$@; exit 1; }
	$(if $(4),$(call main_run,$(1)_$(basename $(notdir $(4))),$(4)) || { rm -f $$@; exit 1; })
endef

$(eval $(call main_stage,1_floorplan,flow/floorplan.tcl,$(MAIN_NETLIST) $(FUNC_SDC)))
$(eval $(call main_stage,2_pdn,flow/pdn.tcl,$(MAIN_DIR)/1_floorplan.odb))
$(eval $(call main_stage,3_scan,flow/scan.tcl,flow/chains.tcl $(MAIN_DIR)/2_pdn.odb))
$(eval $(call main_stage,4_global,flow/global_place.tcl,$(MAIN_DIR)/3_scan.odb))
$(eval $(call main_stage,4_clone,flow/clone.tcl,flow/chains.tcl $(MAIN_DIR)/4_global.odb,flow/compact/spares.tcl))
$(eval $(call main_stage,4_place,flow/place.tcl,$(MAIN_DIR)/4_clone.odb))
$(eval $(call main_stage,5_cts,flow/cts.tcl,$(MAIN_DIR)/4_place.odb $(FUNC_SDC)))
$(eval $(call main_stage,6_route,flow/route.tcl,$(MAIN_DIR)/5_cts.odb))
$(eval $(call main_stage,7_eco,flow/eco.tcl,$(MAIN_DIR)/6_route.odb $(wildcard eco/*.tcl)))
$(eval $(call main_stage,8_final,flow/final.tcl,$(MAIN_DIR)/7_eco.odb))

$(MAIN_DIR)/final.odb $(MAIN_DIR)/final.def $(MAIN_DIR)/final.v: $(MAIN_DIR)/8_final.odb

.PRECIOUS: $(MAIN_DIR)/%.odb

# ==================================================================
# Stream, views and pictures
# ==================================================================

$(MAIN_DIR)/klayout.lyt: $(LAYOUT_DIR)/klayout.lyt
	@mkdir -p $(MAIN_DIR)
	cp $< $@

$(MAIN_DIR)/final.gds: $(MAIN_DIR)/8_final.odb $(MAIN_DIR)/klayout.lyt flow/stable_gds.py
	$(call stream_gds,$(MAIN_DIR))

# The views read the final files as they stand, so the sub-make never
# takes up the stage rules of the shared flow. The timing models are
# written from sign-off's extraction of the layout, since the flow's own
# put the cfg_clk outputs 10.3 ps off flat timing at SS (run record 21).
MAIN_VIEW_SPEF  := $(MAIN_DIR)/signoff.spef
MAIN_EXTRACTION := $(BUILD)/signoff/main-parasitics
MAIN_VIEWS_ARGS := LAYOUT_DIR=$(MAIN_DIR) STAMPS=$(MAIN_STAMPS) VIEW_SPEF=$(MAIN_VIEW_SPEF) \
                   LAYOUT_HOOKS=$(MAIN_HOOKS) TOOL_HOOKS=$(TOOL_HOOKS) VIEWS_AFTER=

$(MAIN_VIEW_SPEF): $(MAIN_DIR)/final.gds
	$(call signoff_extraction,$(MAIN_CONFIG),$(MAIN_DIR),$(MAIN_EXTRACTION))

main-views: $(MAIN_DIR)/8_final.odb $(MAIN_VIEW_SPEF)
	$(MAKE) views $(MAIN_VIEWS_ARGS)

main-views-commit: $(MAIN_DIR)/final.gds main-views
	$(MAKE) views-commit $(MAIN_VIEWS_ARGS) VIEWS_COMMITTED=views

$(MAIN_DIR)/4_place.png: $(MAIN_DIR)/4_place.odb flow/picture.tcl
	$(call draw_picture,$(MAIN_DIR),4_place)

$(MAIN_DIR)/final.png: $(MAIN_DIR)/8_final.odb flow/picture.tcl
	$(call draw_picture,$(MAIN_DIR),final)

main-pictures: $(MAIN_DIR)/final.png $(MAIN_DIR)/final.def flow/density_picture.py
	cp $(MAIN_DIR)/final.png doc/dmap_layout.png
	$(PYTHON_EXE) flow/density_picture.py $(MAIN_DIR)/final.def doc/dmap_density.png $(LAYOUT_LEFS)

# The spare cells as placed in the final layout, for the spare map
$(MAIN_DIR)/spare_cells.txt: $(MAIN_DIR)/8_final.odb
	awk 'BEGIN { printf "%-24s %-24s %10s %10s\n", "instance", "cell", "x_um", "y_um" } \
	    $$1 == "-" && $$2 ~ /^spare_g/ { for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") \
	        printf "%-24s %-24s %10.3f %10.3f\n", $$2, $$3, $$(i + 2) / 1000, $$(i + 3) / 1000 }' \
	    $(MAIN_DIR)/final.def > $@
	@test $$(wc -l < $@) -eq 505 || { echo "$@: expected 504 spare cells"; exit 1; }

main-place:  $(MAIN_DIR)/4_place.odb $(MAIN_DIR)/4_place.png
main-cts:    $(MAIN_DIR)/5_cts.odb
main-route:  $(MAIN_DIR)/6_route.odb
main-layout: $(MAIN_DIR)/final.gds $(MAIN_DIR)/4_place.png $(MAIN_DIR)/spare_cells.txt main-views

.PHONY: main-views main-views-commit main-pictures main-place main-cts main-route main-layout

# ==================================================================
# Checks
# ==================================================================

# Floorplan, pin and scan targets of the placed layout
main-check-floorplan: $(MAIN_DIR)/4_place.odb
	LAYOUT_DIR=$(MAIN_DIR) LAYOUT_HOOKS=$(MAIN_HOOKS) \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

main-early: $(MAIN_DIR)/4_place.odb
	$(SIGNOFF) run $(MAIN_CONFIG) --early $(MAIN_DIR)/4_place.def -j 4 --out $(BUILD)/signoff/main-early

# The placed netlist against the release 1.2 synthesis, with the
# layout's own clones
$(eval $(call stage_stamp,main_equiv_place, \
    $(MAIN_DIR)/4_place.v $(MAIN_DIR)/clones.txt $(V12_NETLIST) $(V12_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))
$(eval $(call stage_stamp,main_equiv, \
    $(MAIN_DIR)/final.v $(MAIN_DIR)/clones.txt $(V12_NETLIST) $(V12_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/main_equiv_place.stamp: $(MAIN_DIR)/4_place.odb $(V12_NETLIST)
$(STAMPS)/main_equiv.stamp: $(MAIN_DIR)/8_final.odb $(V12_NETLIST)

MAIN_EQUIV_PASSES := $(BUILD)/eq_main_place/dmap.eq.pass $(BUILD)/eq_main/dmap.eq.pass

main-equiv-place: $(BUILD)/eq_main_place/dmap.eq.pass
main-equiv: $(BUILD)/eq_main/dmap.eq.pass

$(BUILD)/eq_main_place/dmap.eq.pass: EQUIV_DIR := $(BUILD)/eq_main_place
$(BUILD)/eq_main_place/dmap.eq.pass: EQUIV_NETLIST := $(MAIN_DIR)/4_place.v
$(MAIN_EQUIV_PASSES): EQUIV_CLONES := $(MAIN_DIR)/clones.txt
$(MAIN_EQUIV_PASSES): SYNTH_NETLIST := $(V12_NETLIST)
$(MAIN_EQUIV_PASSES): SYNTH_DIR := $(V12_SYNTH_DIR)
$(MAIN_EQUIV_PASSES): RTL_FILES := $(V12_RTL_FILES)
$(BUILD)/eq_main_place/dmap.eq.pass: $(STAMPS)/main_equiv_place.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

$(BUILD)/eq_main/dmap.eq.pass: EQUIV_DIR := $(BUILD)/eq_main
$(BUILD)/eq_main/dmap.eq.pass: EQUIV_NETLIST := $(MAIN_DIR)/final.v
$(BUILD)/eq_main/dmap.eq.pass: $(STAMPS)/main_equiv.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

# The project checks on the layout's own placement, chains, clones and
# sign-off parasitics
MAIN_CONFIG     := signoff/dmap.toml
MAIN_CHECK_ARGS  = LAYOUT_DIR=$(MAIN_DIR) LAYOUT_HOOKS=$(MAIN_HOOKS) \
                      RTL_FILES="$(V12_RTL_FILES)" CHECKS_DIR=$(BUILD)/checks_main \
                      CHECK_PARASITICS_SS=$(BUILD)/signoff/dmap/parasitics/SS.spef \
                      CHECK_PARASITICS_FF=$(BUILD)/signoff/dmap/parasitics/FF.spef

main-checks: v12-src
	$(MAKE) -k checks $(MAIN_CHECK_ARGS)

.PHONY: main-check-floorplan main-early main-equiv-place main-equiv main-checks

# ==================================================================
# Recorded layout
# ==================================================================

# The GDS, parasitics and netlist of release 1.2.1, as views-commit
# recorded them
check-release-1.2.1: $(MAIN_DIR)/final.gds
	@$(call check_digests,views/SHA256SUMS,$(MAIN_DIR),check-release-1.2.1)

.PHONY: check-release-1.2.1

# ==================================================================
# DRC windows of the layout
# ==================================================================

# Named draws of sign-off's DRC check on the layout, one folder
# each, run with make -j3 main-drc-draws. Every window that holds a
# port pin or an SRAM pin must be reached by one of them or by the record
# run's own draw. Only the window cuts of a draw are kept, since its copy
# of the layout takes 130 MB.
MAIN_DRC_SEEDS   := $(shell seq 701 760)
MAIN_DRC_FOLDERS := $(foreach seed,$(MAIN_DRC_SEEDS),$(BUILD)/signoff-main-drc-$(seed))

$(BUILD)/signoff-main-drc-%/drc.done: $(MAIN_DIR)/final.gds
	$(SIGNOFF) run $(MAIN_CONFIG) --only drc --seed $* -j 4 --out $(BUILD)/signoff-main-drc-$* \
	    > $(BUILD)/signoff-main-drc-$*.log 2>&1 || { tail -n 5 $(BUILD)/signoff-main-drc-$*.log; exit 1; }
	rm -rf $(BUILD)/signoff-main-drc-$*/layout $(BUILD)/signoff-main-drc-$*/routing
	tail -n 1 $(BUILD)/signoff-main-drc-$*.log > $@

main-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --list --pins $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(MAIN_DIR)/final.def $(DRC_FOLDERS)

main-drc-draws: $(addsuffix /drc.done,$(MAIN_DRC_FOLDERS))
	$(MAKE) main-drc-windows \
	    DRC_FOLDERS="$(BUILD)/signoff/dmap/drc $(addsuffix /drc,$(MAIN_DRC_FOLDERS))"

.PHONY: main-drc-windows main-drc-draws
