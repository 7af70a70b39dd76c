# ------------------------------------------------------------------
# low_power.mk   Low-power grade layout at 941 ps
# ------------------------------------------------------------------

# The low-power grade is a fourth block on the shared stage scripts. It
# takes its own RTL, the release 1.2 RTL with gated SRAM port clocks,
# synthesized against the 941 ps constraints, into the release 1.0
# outline and pins, with the spare groups of the compact. Its clock tree
# stage is its own, so that each gated SRAM clock pin stays behind its
# gate.
LP_DIR     := $(BUILD)/dmap_low_power
LP_HOOKS   := flow/low_power/setup.tcl
LP_SDC     := $(FUNC_SDC)

LP_SYNTH_DIR := $(LP_BUILD)/synth
LP_NETLIST   := $(LP_SYNTH_DIR)/dmap.synth.v

# ==================================================================
# Synthesis
# ==================================================================

$(eval $(call stage_stamp,lp_synth, \
    $(LP_RTL_FILES) $(LP_SDC) $(SYNTH_SCRIPTS), \
    $(SYNTH_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/lp_synth.stamp: $(LP_SRC)/applied

$(LP_NETLIST): SYNTH_DIR := $(LP_SYNTH_DIR)
$(LP_NETLIST): SYNTH_NETLIST := $(LP_NETLIST)
$(LP_NETLIST): RTL_FILES := $(LP_RTL_FILES)
$(LP_NETLIST): FUNC_SDC := $(LP_SDC)
$(LP_NETLIST): $(STAMPS)/lp_synth.stamp
	$(run_synthesis)
	@$(call lp_files_read,$(LP_RTL_FILES),$(LP_SYNTH_DIR)/rtl_read.txt)

# $(call lp_files_read,FILES,LOG) lists the digest of each file that a
# step read, and fails unless every file that the grade's patches change
# is among them with the patched content.
lp_files_read = { echo "\# digests of the files that this step read"; \
    for file in $(1); do echo "$$(sha256sum < $$file | cut -c1-16) $$file"; done; } > $(2); \
    grep '^rtl/' $(LP_BUILD)/src_changes.txt | while read file before after; do \
        grep -q "^$$after $(LP_SRC)/$$file$$" $(2) \
            || { echo "$(2): FAIL $(LP_SRC)/$$file, changed by the patch, was not read as patched"; exit 1; }; \
    done

low-power-synth: $(LP_NETLIST)

.PHONY: low-power-synth

# ==================================================================
# Layout stages
# ==================================================================

# The stages repeat exactly only at a fixed thread count, so the block
# keeps its own, whatever LAYOUT_THREADS the other blocks take.
LP_THREADS := 4

LP_SETUP := flow/setup.tcl $(LP_HOOKS) $(wildcard $(TOOL_HOOKS))
LP_ENV   := LAYOUT_DIR=$(LP_DIR) NETLIST=$(LP_NETLIST) SDC=$(LP_SDC) \
              LAYOUT_HOOKS=$(LP_HOOKS) THREADS=$(LP_THREADS)

# $(call lp_run,LOG,SCRIPT)
lp_run = $(LP_ENV) $(PNR) -exit -no_splash -threads $(LP_THREADS) \
    -log $(LP_DIR)/logs/$(1).log $(2)

# $(call lp_layout_stage,NAME,SCRIPT,INPUTS[,SECOND SCRIPT])
define lp_layout_stage
$(call stage_stamp,lp_$(1),$(2) $(4) $(LP_SETUP) $(3),$(LP_THREADS) $(PNR_VERSION))

$(STAMPS)/lp_$(1).stamp: $(3)

$(LP_DIR)/$(1).odb: $(STAMPS)/lp_$(1).stamp
	@mkdir -p $(LP_DIR)/logs
	$(call lp_run,$(1),$(2)) || { rm -f $$@; exit 1; }
	$(if $(4),$(call lp_run,$(1)_$(basename $(notdir $(4))),$(4)) || { rm -f $$@; exit 1; })
endef

# The spare groups are those of the compact outline. Their script takes
# the grid from the settings and the blocked bands from the placed macros.
$(eval $(call lp_layout_stage,1_floorplan,flow/floorplan.tcl,$(LP_NETLIST) $(LP_SDC)))
$(eval $(call lp_layout_stage,2_pdn,flow/pdn.tcl,$(LP_DIR)/1_floorplan.odb))
$(eval $(call lp_layout_stage,3_scan,flow/scan.tcl,flow/chains.tcl $(LP_DIR)/2_pdn.odb))
$(eval $(call lp_layout_stage,4_global,flow/global_place.tcl,$(LP_DIR)/3_scan.odb))
$(eval $(call lp_layout_stage,4_clone,flow/clone.tcl,flow/chains.tcl $(LP_DIR)/4_global.odb,flow/compact/spares.tcl))
$(eval $(call lp_layout_stage,4_place,flow/place.tcl,$(LP_DIR)/4_clone.odb))
$(eval $(call lp_layout_stage,5_cts,flow/low_power/cts.tcl,$(LP_DIR)/4_place.odb $(LP_SDC)))
$(eval $(call lp_layout_stage,6_route,flow/route.tcl,$(LP_DIR)/5_cts.odb))
$(eval $(call lp_layout_stage,7_eco,flow/eco.tcl,$(LP_DIR)/6_route.odb $(wildcard eco/*.tcl)))
$(eval $(call lp_layout_stage,8_final,flow/final.tcl,$(LP_DIR)/7_eco.odb))

$(LP_DIR)/final.odb $(LP_DIR)/final.def $(LP_DIR)/final.v: $(LP_DIR)/8_final.odb

.PRECIOUS: $(LP_DIR)/%.odb

# ==================================================================
# Stream and pictures
# ==================================================================

$(LP_DIR)/klayout.lyt: $(LAYOUT_DIR)/klayout.lyt
	@mkdir -p $(LP_DIR)
	cp $< $@

$(LP_DIR)/final.gds: $(LP_DIR)/8_final.odb $(LP_DIR)/klayout.lyt flow/stable_gds.py
	$(call stream_gds,$(LP_DIR))

$(LP_DIR)/4_place.png: $(LP_DIR)/4_place.odb flow/picture.tcl
	$(call draw_picture,$(LP_DIR),4_place)

$(LP_DIR)/final.png: $(LP_DIR)/8_final.odb flow/picture.tcl
	$(call draw_picture,$(LP_DIR),final)

# The layout picture in doc/, as for the other layouts
low-power-pictures: $(LP_DIR)/final.png
	cp $(LP_DIR)/final.png doc/dmap_low_power_layout.png

# The density picture beside the layout picture
low-power-density: $(LP_DIR)/final.def flow/density_picture.py
	$(PYTHON_EXE) flow/density_picture.py $(LP_DIR)/final.def doc/dmap_low_power_density.png $(LAYOUT_LEFS)

# The spare cells as placed in the final layout, for the spare map
$(LP_DIR)/spare_cells.txt: $(LP_DIR)/8_final.odb
	awk 'BEGIN { printf "%-24s %-24s %10s %10s\n", "instance", "cell", "x_um", "y_um" } \
	    $$1 == "-" && $$2 ~ /^spare_g/ { for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") \
	        printf "%-24s %-24s %10.3f %10.3f\n", $$2, $$3, $$(i + 2) / 1000, $$(i + 3) / 1000 }' \
	    $(LP_DIR)/final.def > $@
	@test $$(wc -l < $@) -eq 505 || { echo "$@: expected 504 spare cells"; exit 1; }

low-power-place:  $(LP_DIR)/4_place.odb $(LP_DIR)/4_place.png
low-power-cts:    $(LP_DIR)/5_cts.odb
low-power-route:  $(LP_DIR)/6_route.odb
low-power-layout: $(LP_DIR)/final.gds $(LP_DIR)/4_place.png $(LP_DIR)/final.png $(LP_DIR)/spare_cells.txt low-power-views

.PHONY: low-power-pictures low-power-density low-power-place low-power-cts low-power-route low-power-layout

# ==================================================================
# Hand-off views
# ==================================================================

# The views rules of the shared flow, run on the final files as they
# stand, with the 941 ps constraints of release 1.2. The timing models
# are written from sign-off's extraction of the layout, since the flow's
# own put the models up to 9.3 ps off flat timing at SS (run record 20).
LP_STAMPS     := $(LP_DIR)/stamps
LP_VIEW_SPEF  := $(LP_DIR)/signoff.spef
LP_VIEWS_ARGS := LAYOUT_DIR=$(LP_DIR) STAMPS=$(LP_STAMPS) SDC=$(LP_SDC) VIEW_SPEF=$(LP_VIEW_SPEF) \
                 LAYOUT_HOOKS=$(LP_HOOKS) TOOL_HOOKS=$(TOOL_HOOKS) VIEWS_AFTER=
LP_EXTRACTION := $(BUILD)/signoff/low-power-parasitics

$(LP_VIEW_SPEF): $(LP_DIR)/final.gds
	$(call signoff_extraction,$(LP_CONFIG),$(LP_DIR),$(LP_EXTRACTION))

low-power-views: $(LP_DIR)/8_final.odb $(LP_VIEW_SPEF)
	$(MAKE) views $(LP_VIEWS_ARGS)
	@grep -q '^create_clock -name clk -period 941\.0* ' $(LP_DIR)/views/dmap_func.sdc \
	    || { echo "low-power-views: FAIL $(LP_DIR)/views/dmap_func.sdc does not carry the 941 ps clock"; exit 1; }

low-power-views-commit: $(LP_DIR)/final.gds low-power-views
	$(MAKE) views-commit $(LP_VIEWS_ARGS) VIEWS_COMMITTED=views_low_power

# The GDS, parasitics and netlist of the low-power grade, as
# views-commit recorded them
check-release-1.2.1p: $(LP_DIR)/final.gds
	@$(call check_digests,views_low_power/SHA256SUMS,$(LP_DIR),check-release-1.2.1p)

.PHONY: low-power-views low-power-views-commit check-release-1.2.1p

# ==================================================================
# Checks
# ==================================================================

# Floorplan, pin and scan targets of the placed low-power grade, against
# the release 1.0 outline and the start figure of its own settings
low-power-check-floorplan: $(LP_DIR)/4_place.odb
	LAYOUT_DIR=$(LP_DIR) LAYOUT_HOOKS=$(LP_HOOKS) \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

low-power-early: $(LP_DIR)/4_place.odb
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_DIR)/4_place.def -j 4 --out $(BUILD)/signoff/low-power-early

# The placed netlist against the grade's synthesis, with its own clones,
# and that synthesis against the grade's RTL
$(eval $(call stage_stamp,lp_equiv_place, \
    $(LP_DIR)/4_place.v $(LP_DIR)/clones.txt $(LP_NETLIST) $(LP_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/lp_equiv_place.stamp: $(LP_DIR)/4_place.odb $(LP_NETLIST)

LP_EQUIV_DIR := $(LP_DIR)/eq_place

low-power-equiv-place: $(LP_EQUIV_DIR)/dmap.eq.pass

$(LP_EQUIV_DIR)/dmap.eq.pass: EQUIV_DIR := $(LP_EQUIV_DIR)
$(LP_EQUIV_DIR)/dmap.eq.pass: EQUIV_NETLIST := $(LP_DIR)/4_place.v
$(LP_EQUIV_DIR)/dmap.eq.pass: EQUIV_CLONES := $(LP_DIR)/clones.txt
$(LP_EQUIV_DIR)/dmap.eq.pass: SYNTH_NETLIST := $(LP_NETLIST)
$(LP_EQUIV_DIR)/dmap.eq.pass: SYNTH_DIR := $(LP_SYNTH_DIR)
$(LP_EQUIV_DIR)/dmap.eq.pass: RTL_FILES := $(LP_RTL_FILES)
$(LP_EQUIV_DIR)/dmap.eq.pass: $(STAMPS)/lp_equiv_place.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

# The final netlist against the same synthesis and clones
$(eval $(call stage_stamp,lp_equiv, \
    $(LP_DIR)/final.v $(LP_DIR)/clones.txt $(LP_NETLIST) $(LP_RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/lp_equiv.stamp: $(LP_DIR)/8_final.odb $(LP_NETLIST)

LP_FINAL_EQUIV_DIR := $(LP_DIR)/eq_final

low-power-equiv: $(LP_FINAL_EQUIV_DIR)/dmap.eq.pass

$(LP_FINAL_EQUIV_DIR)/dmap.eq.pass: EQUIV_DIR := $(LP_FINAL_EQUIV_DIR)
$(LP_FINAL_EQUIV_DIR)/dmap.eq.pass: EQUIV_NETLIST := $(LP_DIR)/final.v
$(LP_FINAL_EQUIV_DIR)/dmap.eq.pass: EQUIV_CLONES := $(LP_DIR)/clones.txt
$(LP_FINAL_EQUIV_DIR)/dmap.eq.pass: SYNTH_NETLIST := $(LP_NETLIST)
$(LP_FINAL_EQUIV_DIR)/dmap.eq.pass: SYNTH_DIR := $(LP_SYNTH_DIR)
$(LP_FINAL_EQUIV_DIR)/dmap.eq.pass: RTL_FILES := $(LP_RTL_FILES)
$(LP_FINAL_EQUIV_DIR)/dmap.eq.pass: $(STAMPS)/lp_equiv.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

# The project checks on the grade's own placement, chains, clones,
# netlist and sign-off parasitics, with the 941 ps constraints and its
# start target, and the reset and scan runs on its RTL and final netlist
LP_SIGNOFF_DIR := $(BUILD)/signoff/dmap_low_power
LP_CHECK_ARGS   = LAYOUT_DIR=$(LP_DIR) LAYOUT_HOOKS=$(LP_HOOKS) \
                  RTL_FILES="$(LP_RTL_FILES)" CHECKS_DIR=$(BUILD)/checks_low_power \
                  CHECK_PARASITICS_SS=$(LP_SIGNOFF_DIR)/parasitics/SS.spef \
                  CHECK_PARASITICS_FF=$(LP_SIGNOFF_DIR)/parasitics/FF.spef

low-power-checks: low-power-src
	$(MAKE) -k checks $(LP_CHECK_ARGS)

# The floorplan check must fail on the placed grade with one LLR pin
# moved to the west edge.
LP_FLOORPLAN_SPOIL := $(LP_DIR)/selftest/4_place_pin_west.def

low-power-floorplan-selftest: $(LP_DIR)/4_place.odb
	@mkdir -p $(dir $(LP_FLOORPLAN_SPOIL))
	sed '/^    - llr_data\[5\] /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 100 /' \
	    $(LP_DIR)/4_place.def > $(LP_FLOORPLAN_SPOIL)
	! cmp -s $(LP_DIR)/4_place.def $(LP_FLOORPLAN_SPOIL)
	if LAYOUT_DIR=$(LP_DIR) LAYOUT_HOOKS=$(LP_HOOKS) PLACED_DEF=$(LP_FLOORPLAN_SPOIL) \
	        $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(LP_DIR)/selftest/check_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a placement with llr_data[5] on the west edge"; exit 1; \
	fi
	grep 'FAIL: pin llr_data\[5\] is on the west edge' $(LP_DIR)/selftest/check_floorplan.log

.PHONY: low-power-check-floorplan low-power-floorplan-selftest low-power-early low-power-equiv-place low-power-equiv low-power-checks

# ==================================================================
# Sign-off groups while working
# ==================================================================

low-power-slack: $(LP_DIR)/final.gds
	$(SIGNOFF) run $(LP_CONFIG) --only slack,clocks,electrical,power,ir -j 4 --out $(BUILD)/signoff/low-power-slack

.PHONY: low-power-slack

# ==================================================================
# DRC windows
# ==================================================================

# Named draws of sign-off's DRC check on the low-power grade, one folder
# each, until every window that holds a port pin or an SRAM pin has been
# reached by one of them or by the record run's own draw, or 60 draws
# have run. Only the window cuts of a draw are kept.
LP_DRC_SEEDS   ?= $(shell seq 601 660)
LP_DRC_FOLDERS  = $(foreach seed,$(LP_DRC_SEEDS),$(BUILD)/signoff-low-power-drc-$(seed))
LP_DRC_RECORD  ?= $(LP_SIGNOFF_DIR)/drc

$(BUILD)/signoff-low-power-drc-%/drc.done: $(LP_DIR)/final.gds
	$(SIGNOFF) run $(LP_CONFIG) --only drc --seed $* -j 4 --out $(BUILD)/signoff-low-power-drc-$* \
	    > $(BUILD)/signoff-low-power-drc-$*.log 2>&1 || { tail -n 5 $(BUILD)/signoff-low-power-drc-$*.log; exit 1; }
	rm -rf $(BUILD)/signoff-low-power-drc-$*/layout $(BUILD)/signoff-low-power-drc-$*/routing
	tail -n 1 $(BUILD)/signoff-low-power-drc-$*.log > $@

# The windows of the record run and of every draw made so far
low-power-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --list --pins $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(LP_DIR)/final.def $(LP_DRC_RECORD) $(wildcard $(BUILD)/signoff-low-power-drc-*/drc)

low-power-drc-draws: $(addsuffix /drc.done,$(LP_DRC_FOLDERS))
	$(MAKE) low-power-drc-windows

.PHONY: low-power-drc-windows low-power-drc-draws

# ==================================================================
# Gated SRAM clocks in the final netlist
# ==================================================================

# Every gated SRAM clock pin behind its own gate, the free pins on the
# tree, and the gate bench on the final netlist
low-power-gate-checks: check-sram-clocks check-sram-clocks-selftest sram-clock-bench-netlist

.PHONY: low-power-gate-checks

# ==================================================================
# Clock arrival at the SRAMs
# ==================================================================

# The arrival at SS at every flop, SRAM gate and SRAM clock pin, on the
# final layout with the record run's parasitics, and on release 1.2.1
low-power-arrival:
	CHECK_DEF=$(LP_DIR)/final.def CHECK_PARASITICS=$(LP_SIGNOFF_DIR)/parasitics/SS.spef \
	    CHECK_SDC=$(LP_SDC) LAYOUT_DIR=$(LP_DIR) LAYOUT_HOOKS=$(LP_HOOKS) \
	    $(OPENROAD) -exit -no_splash scripts/sram_arrival.tcl | grep -E '^(sram_arrival|flops|u_)'
	CHECK_DEF=$(MAIN_DIR)/final.def CHECK_PARASITICS=$(BUILD)/signoff/dmap/parasitics/SS.spef \
	    CHECK_SDC=$(LP_SDC) $(OPENROAD) -exit -no_splash scripts/sram_arrival.tcl | grep -E '^(sram_arrival|flops|u_)'

.PHONY: low-power-arrival
