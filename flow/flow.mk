# ------------------------------------------------------------------
# flow.mk   make rules of the DMAP layout stages
# ------------------------------------------------------------------

ifndef PNR
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR   ?= build/dmap
LAYOUT_LOGS  := $(LAYOUT_DIR)/logs
THREADS      ?= 4

# The stages repeat exactly only at the thread count that they ran with,
# so the layout keeps its own, fixed count.
LAYOUT_THREADS ?= 8
NETLIST      ?= build/synth/dmap.synth.v
SDC          ?= constraints/dmap_func.sdc
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

export PLATFORM_DIR LAYOUT_DIR THREADS NETLIST SDC LAYOUT_HOOKS

LAYOUT_SETUP := flow/setup.tcl $(wildcard $(LAYOUT_HOOKS))

# ==================================================================
# Stages
# ==================================================================

# Each stage starts from the database of the one before, and is redone
# only when the content of its script, the settings or its input changes.
# $(call layout_stage,NAME,SCRIPT,INPUTS)
define layout_stage
$(call stage_stamp,layout_$(1),$(2) $(LAYOUT_SETUP) $(3),$(LAYOUT_THREADS) $(PNR_VERSION))

$(STAMPS)/layout_$(1).stamp: $(3)

$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/layout_$(1).stamp
	@mkdir -p $(LAYOUT_LOGS)
	THREADS=$(LAYOUT_THREADS) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(LAYOUT_LOGS)/$(1).log $(2)
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST) $(SDC)))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan,flow/scan.tcl,flow/chains.tcl $(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_global,flow/global_place.tcl,$(LAYOUT_DIR)/3_scan.odb))
$(eval $(call layout_stage,4_clone,flow/clone.tcl,flow/chains.tcl $(LAYOUT_DIR)/4_global.odb))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(LAYOUT_DIR)/4_clone.odb))
$(eval $(call layout_stage,5_cts,flow/cts.tcl,$(LAYOUT_DIR)/4_place.odb $(SDC)))
$(eval $(call layout_stage,6_route,flow/route.tcl,$(LAYOUT_DIR)/5_cts.odb))
$(eval $(call layout_stage,7_eco,flow/eco.tcl,$(LAYOUT_DIR)/6_route.odb $(wildcard eco/*.tcl)))
$(eval $(call layout_stage,8_final,flow/final.tcl,$(LAYOUT_DIR)/7_eco.odb))

# ==================================================================
# Stream
# ==================================================================

# KLayout reads the LEFs named in its technology file, so a run-time
# copy names them by absolute path.
LAYOUT_LEFS := \
    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_GDS := \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LAYOUT_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(LAYOUT_DIR)
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@

# $(call stream_gds,FOLDER) streams FOLDER/final.def to FOLDER/final.gds.
# The SRAM abstracts have no layout.
define stream_gds
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz \
	    -rd design_name=dmap \
	    -rd in_def=$(1)/final.def \
	    -rd 'in_files=$(LAYOUT_GDS)' \
	    -rd seal_file= \
	    -rd layer_map= \
	    -rd tech_file=$(1)/klayout.lyt \
	    -rd out_file=$(1)/final_stream.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/final_gds.log
	$(PYTHON_EXE) flow/stable_gds.py $(1)/final_stream.gds $(1)/final.gds
	rm $(1)/final_stream.gds
endef

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/klayout.lyt flow/stable_gds.py
	$(call stream_gds,$(LAYOUT_DIR))

# ==================================================================
# Hand-off views
# ==================================================================

# The abstract, a timing model for each mode and corner, the netlist and
# the constraints of each mode, all made from the final files of
# LAYOUT_DIR. The func models keep the plain names (dmap_ss.lib).
VIEWS_DIR    := $(LAYOUT_DIR)/views
VIEW_MODES   := func shift
VIEW_CORNERS := ss ff
VIEW_MODELS  := $(VIEW_CORNERS:%=dmap_%.lib) $(VIEW_CORNERS:%=dmap_shift_%.lib)
VIEW_FILES   := dmap.lef $(VIEW_MODELS) dmap.v $(VIEW_MODES:%=dmap_%.sdc)
VIEW_INPUTS  := flow/views.tcl flow/no_driver.tcl $(LAYOUT_SETUP)

# The parasitics that the timing models are written from, the flow's own
# extraction unless a grade names another
VIEW_SPEF ?= $(LAYOUT_DIR)/final.spef

# $(call signoff_extraction,CONFIG,LAYOUT FOLDER,RUN FOLDER) writes the
# target from sign-off's extraction of a layout, for a grade whose models
# are written from it. Sign-off gives every corner the same parasitics,
# and the rule fails where it does not. The copy leaves out the date of
# the extraction.
define signoff_extraction
	$(SIGNOFF) run $(1) --only parasitics -j 4 --out $(3) > $(2)/logs/signoff_parasitics.log 2>&1 \
	    || { tail -n 5 $(2)/logs/signoff_parasitics.log; exit 1; }
	cmp $(3)/parasitics/SS.spef $(3)/parasitics/FF.spef
	grep -v '^\*DATE ' $(3)/parasitics/SS.spef > $@
endef

# The constraints that each mode's hand-off file is written from. A grade
# with its own func constraints passes them in SDC.
VIEW_SDC_func  = $(SDC)
VIEW_SDC_shift = constraints/dmap_shift.sdc

# A folder that holds the final files alone is taken as it stands.
# Anywhere else the final stage is brought up to date first.
VIEWS_AFTER := $(if $(wildcard $(LAYOUT_DIR)/8_final.odb)$(if $(wildcard $(LAYOUT_DIR)/final.odb),,none),$(LAYOUT_DIR)/8_final.odb)

$(eval $(call stage_stamp,views_model, \
    $(LAYOUT_DIR)/final.odb $(VIEW_SPEF) $(VIEW_INPUTS) $(SDC),$(PNR_VERSION)))
$(eval $(call stage_stamp,views_model_shift, \
    $(LAYOUT_DIR)/final.odb $(VIEW_SPEF) $(VIEW_INPUTS) $(VIEW_SDC_shift),$(PNR_VERSION)))
$(foreach mode,$(VIEW_MODES),$(eval $(call stage_stamp,views_$(mode), \
    $(LAYOUT_DIR)/final.odb $(VIEW_INPUTS) $(VIEW_SDC_$(mode)),$(PNR_VERSION))))
$(eval $(call stage_stamp,views_netlist,$(LAYOUT_DIR)/final.v,))

$(STAMPS)/views_model.stamp $(STAMPS)/views_model_shift.stamp $(STAMPS)/views_netlist.stamp \
    $(VIEW_MODES:%=$(STAMPS)/views_%.stamp): $(VIEWS_AFTER)

# $(call run_views,SETTINGS,PROGRAM,LOG)
run_views = mkdir -p $(VIEWS_DIR) $(LAYOUT_LOGS) && \
    VIEW_SPEF=$(VIEW_SPEF) $(1) $(2) -exit -no_splash -threads $(THREADS) -log $(LAYOUT_LOGS)/$(3).log flow/views.tcl

# The slow session writes the abstract as well
$(VIEWS_DIR)/dmap_ss.lib $(VIEWS_DIR)/dmap.lef &: $(STAMPS)/views_model.stamp
	$(call run_views,VIEW_CORNER=ss,$(PNR),views_ss)

$(VIEWS_DIR)/dmap_ff.lib: $(STAMPS)/views_model.stamp
	$(call run_views,VIEW_CORNER=ff,$(PNR),views_ff)

$(VIEWS_DIR)/dmap_shift_%.lib: $(STAMPS)/views_model_shift.stamp
	$(call run_views,VIEW_CORNER=$* VIEW_MODE=shift VIEW_SDC=$(VIEW_SDC_shift),$(PNR),views_shift_$*)

$(VIEWS_DIR)/dmap.v: $(STAMPS)/views_netlist.stamp
	@mkdir -p $(VIEWS_DIR)
	{ echo '// DMAP netlist of the final layout, copied from final.v by make views'; \
	  cat $(LAYOUT_DIR)/final.v; } > $@

# The constraints of a mode are kept only if they read back without a
# warning in a session of the open tool that has nothing but the views.
$(VIEWS_DIR)/dmap_%.sdc: $(STAMPS)/views_%.stamp $(VIEWS_DIR)/dmap.lef $(VIEWS_DIR)/dmap_ss.lib
	$(call run_views,VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*),$(PNR),views_$*)
	@$(call run_views,VIEW_READBACK=$*,$(OPENROAD),views_$*_readback) > /dev/null || \
	    { rm -f $@; echo "views: $@ failed to read back, see $(LAYOUT_LOGS)/views_$*_readback.log"; exit 1; }
	@if sed -n '/^readback: reading/,$$p' $(LAYOUT_LOGS)/views_$*_readback.log \
	        | grep -E '^\[(WARNING|ERROR)|^(Warning|Error)'; then \
	    rm -f $@; echo "views: $@ does not read back cleanly"; exit 1; \
	fi
	@grep '^readback: [0-9]' $(LAYOUT_LOGS)/views_$*_readback.log

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@ls -l $^

# The committed views are the abstract, the timing models and the
# constraints. The GDS, the parasitics and the netlist are built by make,
# and SHA256SUMS records them for the rebuild to be held to.
VIEWS_COMMITTED      ?= views
VIEW_COMMITTED_FILES := dmap.lef $(VIEW_MODELS) $(VIEW_MODES:%=dmap_%.sdc)

views-commit: views $(if $(VIEWS_AFTER),$(LAYOUT_DIR)/final.gds)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_COMMITTED_FILES)) $(VIEWS_COMMITTED)/
	@echo '# SHA-256 of the final GDS, SPEF and netlist, written by make views-commit' \
	    > $(VIEWS_DIR)/SHA256SUMS
	@for kind in gds spef v; do \
	    sum=$$(sha256sum < $(LAYOUT_DIR)/final.$$kind) || exit 1; \
	    echo "$${sum%% *}  dmap.$$kind" >> $(VIEWS_DIR)/SHA256SUMS; \
	done
	cp $(VIEWS_DIR)/SHA256SUMS $(VIEWS_COMMITTED)/SHA256SUMS
	@cat $(VIEWS_COMMITTED)/SHA256SUMS

# $(call check_digests,SUMS,FOLDER,NAME) holds the GDS, SPEF and netlist
# of FOLDER to the SHA256SUMS that views-commit wrote for them.
check_digests = grep -v '^\#' $(1) | sed 's/  dmap\./  final./' \
    | (cd $(2) && sha256sum --check --strict) \
    || { echo "$(3): FAIL $(2) differs from its record in $(1)"; exit 1; }

# ==================================================================
# Pictures
# ==================================================================

# $(call draw_picture,FOLDER,NAME) draws FOLDER/NAME.def as FOLDER/NAME.png
define draw_picture
	PICTURE_DEF=$(1)/$(2).def PICTURE_PNG=$(1)/$(2)_large.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(1)/logs/$(2)_picture.log
	convert $(1)/$(2)_large.png -resize 500x -colors 128 $(1)/$(2).png
	rm $(1)/$(2)_large.png
endef

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	$(call draw_picture,$(LAYOUT_DIR),$*)

# ==================================================================
# Checks
# ==================================================================

check-floorplan: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_clone.odb
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on a placed DEF with one LLR pin moved to the west
# edge, made here from the real one.
FLOORPLAN_SPOIL := $(LAYOUT_DIR)/selftest/4_place_pin_west.def

check-floorplan-selftest: $(LAYOUT_DIR)/4_place.odb
	@mkdir -p $(dir $(FLOORPLAN_SPOIL))
	sed '/^    - llr_data\[5\] /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 100 /' \
	    $(LAYOUT_DIR)/4_place.def > $(FLOORPLAN_SPOIL)
	! cmp -s $(LAYOUT_DIR)/4_place.def $(FLOORPLAN_SPOIL)
	if PLACED_DEF=$(FLOORPLAN_SPOIL) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	        > $(LAYOUT_DIR)/selftest/check_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a placement with llr_data[5] on the west edge"; exit 1; \
	fi
	grep 'FAIL: pin llr_data\[5\] is on the west edge' $(LAYOUT_DIR)/selftest/check_floorplan.log

# ==================================================================
# Targets
# ==================================================================

KLAYOUT ?= klayout
PYTHON_EXE ?= python3

layout-floorplan: $(LAYOUT_DIR)/2_pdn.odb
layout-place:     $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.png
layout-cts:       $(LAYOUT_DIR)/5_cts.odb
layout-route:     $(LAYOUT_DIR)/6_route.odb
layout-eco:       $(LAYOUT_DIR)/7_eco.odb
layout:           $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/4_place.png $(LAYOUT_DIR)/8_final.png views

.PHONY: views views-commit layout-floorplan layout-place layout-cts layout-route layout layout-eco check-floorplan check-floorplan-selftest
.PRECIOUS: $(LAYOUT_DIR)/%.odb
