# ------------------------------------------------------------------
# compact.mk   Release 1.2c: release 1.2 logic in the compact outline
# ------------------------------------------------------------------

# The compact outline is a second block on the shared stage scripts. Its
# own settings file is read after the shared one, and it adds its spare
# groups after register cloning. The layout starts from the release 1.2
# synthesis.
COMPACT_DIR     := $(BUILD)/dmap_compact
COMPACT_STAMPS  := $(COMPACT_DIR)/stamps
COMPACT_HOOKS   := flow/compact/setup.tcl
COMPACT_NETLIST := $(V12_NETLIST)

ifndef TOOL_HOOKS
TOOL_HOOKS := $(LAYOUT_HOOKS)
endif
export TOOL_HOOKS

COMPACT_SETUP := flow/setup.tcl $(COMPACT_HOOKS) $(wildcard $(TOOL_HOOKS))
COMPACT_ENV   := LAYOUT_DIR=$(COMPACT_DIR) NETLIST=$(COMPACT_NETLIST) SDC=$(FUNC_SDC) \
                 LAYOUT_HOOKS=$(COMPACT_HOOKS) THREADS=$(LAYOUT_THREADS)

# ==================================================================
# Stages
# ==================================================================

# $(call compact_run,LOG,SCRIPT)
compact_run = $(COMPACT_ENV) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
    -log $(COMPACT_DIR)/logs/$(1).log $(2)

# $(call compact_stage,NAME,SCRIPT,INPUTS[,SECOND SCRIPT])
define compact_stage
$(call stage_stamp,compact_$(1),$(2) $(4) $(COMPACT_SETUP) $(3),$(LAYOUT_THREADS) $(PNR_VERSION))

$(STAMPS)/compact_$(1).stamp: $(3)

$(COMPACT_DIR)/$(1).odb: $(STAMPS)/compact_$(1).stamp
	@mkdir -p $(COMPACT_DIR)/logs
	$(call compact_run,$(1),$(2)) || { rm -f $$@; exit 1; }
	$(if $(4),$(call compact_run,$(1)_$(basename $(notdir $(4))),$(4)) || { rm -f $$@; exit 1; })
endef

$(eval $(call compact_stage,1_floorplan,flow/floorplan.tcl,$(COMPACT_NETLIST) $(FUNC_SDC)))
$(eval $(call compact_stage,2_pdn,flow/pdn.tcl,$(COMPACT_DIR)/1_floorplan.odb))
$(eval $(call compact_stage,3_scan,flow/scan.tcl,flow/chains.tcl $(COMPACT_DIR)/2_pdn.odb))
$(eval $(call compact_stage,4_global,flow/global_place.tcl,$(COMPACT_DIR)/3_scan.odb))
$(eval $(call compact_stage,4_clone,flow/clone.tcl,flow/chains.tcl $(COMPACT_DIR)/4_global.odb,flow/compact/spares.tcl))
$(eval $(call compact_stage,4_place,flow/place.tcl,$(COMPACT_DIR)/4_clone.odb))
$(eval $(call compact_stage,5_cts,flow/cts.tcl,$(COMPACT_DIR)/4_place.odb $(FUNC_SDC)))
$(eval $(call compact_stage,6_route,flow/route.tcl,$(COMPACT_DIR)/5_cts.odb))
$(eval $(call compact_stage,7_eco,flow/eco.tcl,$(COMPACT_DIR)/6_route.odb $(wildcard eco/*.tcl)))
$(eval $(call compact_stage,8_final,flow/final.tcl,$(COMPACT_DIR)/7_eco.odb))

$(COMPACT_DIR)/final.odb $(COMPACT_DIR)/final.def $(COMPACT_DIR)/final.v: $(COMPACT_DIR)/8_final.odb

.PRECIOUS: $(COMPACT_DIR)/%.odb

# ==================================================================
# Stream, views and pictures
# ==================================================================

$(COMPACT_DIR)/klayout.lyt: $(LAYOUT_DIR)/klayout.lyt
	@mkdir -p $(COMPACT_DIR)
	cp $< $@

$(COMPACT_DIR)/final.gds: $(COMPACT_DIR)/8_final.odb $(COMPACT_DIR)/klayout.lyt flow/stable_gds.py
	$(call stream_gds,$(COMPACT_DIR))

# The views read the final files as they stand, so the sub-make never
# takes up the stage rules of the frozen outline.
COMPACT_VIEWS_ARGS := LAYOUT_DIR=$(COMPACT_DIR) STAMPS=$(COMPACT_STAMPS) \
                      LAYOUT_HOOKS=$(COMPACT_HOOKS) TOOL_HOOKS=$(TOOL_HOOKS) VIEWS_AFTER=

compact-views: $(COMPACT_DIR)/8_final.odb
	$(MAKE) views $(COMPACT_VIEWS_ARGS)

compact-views-commit: $(COMPACT_DIR)/final.gds compact-views
	$(MAKE) views-commit $(COMPACT_VIEWS_ARGS) VIEWS_COMMITTED=views_compact

$(COMPACT_DIR)/4_place.png: $(COMPACT_DIR)/4_place.odb flow/picture.tcl
	$(call draw_picture,$(COMPACT_DIR),4_place)

$(COMPACT_DIR)/final.png: $(COMPACT_DIR)/8_final.odb flow/picture.tcl
	$(call draw_picture,$(COMPACT_DIR),final)

compact-pictures: $(COMPACT_DIR)/final.png $(COMPACT_DIR)/final.def flow/density_picture.py
	cp $(COMPACT_DIR)/final.png doc/dmap_compact_layout.png
	$(PYTHON_EXE) flow/density_picture.py $(COMPACT_DIR)/final.def doc/dmap_compact_density.png $(LAYOUT_LEFS)

# The spare cells as placed in the final layout, for the spare map
$(COMPACT_DIR)/spare_cells.txt: $(COMPACT_DIR)/8_final.odb
	awk 'BEGIN { printf "%-24s %-24s %10s %10s\n", "instance", "cell", "x_um", "y_um" } \
	    $$1 == "-" && $$2 ~ /^spare_g/ { for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") \
	        printf "%-24s %-24s %10.3f %10.3f\n", $$2, $$3, $$(i + 2) / 1000, $$(i + 3) / 1000 }' \
	    $(COMPACT_DIR)/final.def > $@
	@test $$(wc -l < $@) -eq 505 || { echo "$@: expected 504 spare cells"; exit 1; }

compact-place:  $(COMPACT_DIR)/4_place.odb $(COMPACT_DIR)/4_place.png
compact-cts:    $(COMPACT_DIR)/5_cts.odb
compact-route:  $(COMPACT_DIR)/6_route.odb
compact-layout: $(COMPACT_DIR)/final.gds $(COMPACT_DIR)/4_place.png $(COMPACT_DIR)/spare_cells.txt compact-views

.PHONY: compact-views compact-views-commit compact-pictures compact-place compact-cts compact-route compact-layout

# ==================================================================
# Checks
# ==================================================================

# Floorplan, pin and scan targets of the placed compact layout
compact-check-floorplan: $(COMPACT_DIR)/4_place.odb
	LAYOUT_DIR=$(COMPACT_DIR) LAYOUT_HOOKS=$(COMPACT_HOOKS) \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

compact-early: $(COMPACT_DIR)/4_place.odb
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/4_place.def -j 4 --out $(BUILD)/signoff/compact-early

# The placed netlist against the release 1.2 synthesis, with the
# compact's own clones
$(eval $(call stage_stamp,compact_equiv_place, \
    $(COMPACT_DIR)/4_place.v $(COMPACT_DIR)/clones.txt $(V12_NETLIST) $(V12_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))
$(eval $(call stage_stamp,compact_equiv, \
    $(COMPACT_DIR)/final.v $(COMPACT_DIR)/clones.txt $(V12_NETLIST) $(V12_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/compact_equiv_place.stamp: $(COMPACT_DIR)/4_place.odb $(V12_NETLIST)
$(STAMPS)/compact_equiv.stamp: $(COMPACT_DIR)/8_final.odb $(V12_NETLIST)

COMPACT_EQUIV_PASSES := $(BUILD)/eq_compact_place/dmap.eq.pass $(BUILD)/eq_compact/dmap.eq.pass

compact-equiv-place: $(BUILD)/eq_compact_place/dmap.eq.pass
compact-equiv: $(BUILD)/eq_compact/dmap.eq.pass

$(BUILD)/eq_compact_place/dmap.eq.pass: EQUIV_DIR := $(BUILD)/eq_compact_place
$(BUILD)/eq_compact_place/dmap.eq.pass: EQUIV_NETLIST := $(COMPACT_DIR)/4_place.v
$(COMPACT_EQUIV_PASSES): EQUIV_CLONES := $(COMPACT_DIR)/clones.txt
$(COMPACT_EQUIV_PASSES): SYNTH_NETLIST := $(V12_NETLIST)
$(COMPACT_EQUIV_PASSES): SYNTH_DIR := $(V12_SYNTH_DIR)
$(COMPACT_EQUIV_PASSES): RTL_FILES := $(V12_RTL_FILES)
$(BUILD)/eq_compact_place/dmap.eq.pass: $(STAMPS)/compact_equiv_place.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

$(BUILD)/eq_compact/dmap.eq.pass: EQUIV_DIR := $(BUILD)/eq_compact
$(BUILD)/eq_compact/dmap.eq.pass: EQUIV_NETLIST := $(COMPACT_DIR)/final.v
$(BUILD)/eq_compact/dmap.eq.pass: $(STAMPS)/compact_equiv.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

# The project checks on the compact's own placement, chains, clones and
# sign-off parasitics
COMPACT_CONFIG     := signoff/dmap_compact.toml
COMPACT_CHECK_ARGS  = LAYOUT_DIR=$(COMPACT_DIR) LAYOUT_HOOKS=$(COMPACT_HOOKS) \
                      RTL_FILES="$(V12_RTL_FILES)" CHECKS_DIR=$(BUILD)/checks_compact \
                      CHECK_PARASITICS_SS=$(BUILD)/signoff/dmap_compact/parasitics/SS.spef \
                      CHECK_PARASITICS_FF=$(BUILD)/signoff/dmap_compact/parasitics/FF.spef

compact-checks: v12-src
	$(MAKE) -k checks $(COMPACT_CHECK_ARGS)

.PHONY: compact-check-floorplan compact-early compact-equiv-place compact-equiv compact-checks

# ==================================================================
# Recorded layout
# ==================================================================

# The GDS, parasitics and netlist of release 1.2.1c, as views-commit
# recorded them
check-release-1.2.1c: $(COMPACT_DIR)/final.gds
	@$(call check_digests,views_compact/SHA256SUMS,$(COMPACT_DIR),check-release-1.2.1c)

.PHONY: check-release-1.2.1c

# ==================================================================
# DRC windows of the compact layout
# ==================================================================

# Named draws of sign-off's DRC check on the compact layout, one folder
# each, run with make -j3 compact-drc-draws. Every window that holds a
# port pin or an SRAM pin must be reached by one of them or by the record
# run's own draw. Only the window cuts of a draw are kept, since its copy
# of the layout takes 130 MB.
COMPACT_DRC_SEEDS   := $(shell seq 401 460)
COMPACT_DRC_FOLDERS := $(foreach seed,$(COMPACT_DRC_SEEDS),$(BUILD)/signoff-compact-drc-$(seed))

$(BUILD)/signoff-compact-drc-%/drc.done: $(COMPACT_DIR)/final.gds
	$(SIGNOFF) run $(COMPACT_CONFIG) --only drc --seed $* -j 4 --out $(BUILD)/signoff-compact-drc-$* \
	    > $(BUILD)/signoff-compact-drc-$*.log 2>&1 || { tail -n 5 $(BUILD)/signoff-compact-drc-$*.log; exit 1; }
	rm -rf $(BUILD)/signoff-compact-drc-$*/layout $(BUILD)/signoff-compact-drc-$*/routing
	tail -n 1 $(BUILD)/signoff-compact-drc-$*.log > $@

compact-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --list --pins $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(COMPACT_DIR)/final.def $(DRC_FOLDERS)

compact-drc-draws: $(addsuffix /drc.done,$(COMPACT_DRC_FOLDERS))
	$(MAKE) compact-drc-windows \
	    DRC_FOLDERS="$(BUILD)/signoff/dmap_compact/drc $(addsuffix /drc,$(COMPACT_DRC_FOLDERS))"

.PHONY: compact-drc-windows compact-drc-draws
