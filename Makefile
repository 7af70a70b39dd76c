# ------------------------------------------------------------------
# Makefile   DMAP build from RTL to final layout
# ------------------------------------------------------------------

# Release 1.0 from its RTL, the release 1.1 ECO on its database, the
# release 1.2 metal-only ECO on that, release 1.2c in the compact outline
# from the release 1.2 synthesis, and the 842 ps baseline of the speed
# grade from its own synthesis of the release 1.2 RTL
all: layout eco-layout v12-layout compact-layout fast-layout

BUILD  := build
STAMPS := $(BUILD)/stamps

RTL_FILES := $(sort $(wildcard rtl/*.v))
FUNC_SDC  := constraints/dmap_func.sdc
SHIFT_SDC := constraints/dmap_shift.sdc

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dmap.synth.v
EQUIV_DIR     := $(BUILD)/eq

NETLIST := $(SYNTH_NETLIST)
SDC     := $(FUNC_SDC)

include tools/tools.mk

# ==================================================================
# Stage stamps
# ==================================================================

# $(call stage_stamp,NAME,FILES,SETTINGS) gives $(STAMPS)/NAME.stamp,
# whose date moves only when the content of FILES or SETTINGS does.
# A stage that depends on its stamp alone is redone for real changes,
# not for files that were merely touched or rewritten alike.
define stage_stamp
$(STAMPS)/$(1).stamp: FORCE
	@scripts/hash_stamp.sh $$@ $(2) -- $(3)
endef

# ==================================================================
# Synthesis
# ==================================================================

$(eval $(call stage_stamp,synth, \
    $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS), \
    $(SYNTH_VERSION) $(SYNTH_LIBS)))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	$(run_synthesis)

# ==================================================================
# Equivalence
# ==================================================================

$(eval $(call stage_stamp,equiv, \
    $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/equiv.stamp: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/dmap.eq.pass

$(EQUIV_DIR)/dmap.eq.pass: $(STAMPS)/equiv.stamp
	rm -f $@
	$(run_equivalence_rtl)
	touch $@

# ==================================================================
# Bench in four states
# ==================================================================

BENCH_DIR   := $(BUILD)/bench
BENCH_RUNS  := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json)
BENCH_FILES := $(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[a-z_0-9]*\.v') \
               models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
               models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v tb/dmap_tb.sv

# Clock gating bench, with the runs of its sign-off entry
GATING_RUNS  := traffic reset
GATING_FILES := $(filter-out tb/dmap_tb.sv,$(BENCH_FILES)) tb/dmap_gating_tb.sv

bench:
	$(run_bench_four_state)

# ==================================================================
# Layout and reference model
# ==================================================================

include flow/flow.mk
include model/model.mk
include scripts/checks/checks.mk
include flow/clip_eco.mk
include flow/version_eco.mk
include flow/compact.mk
include flow/fast_src.mk
include tb/edge_bench.mk
include tb/unit_benches.mk
include flow/fast.mk

# ==================================================================
# Sign-off
# ==================================================================

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/dmap.toml
SIGNOFF_JOBS   ?= 8

# Releases 1.0, 1.1 and 1.2 are rebuilt first and must match their
# recorded files. The whole run then judges the release 1.2 layout, and
# the project's own checks measure the targets that the command does not.
# The compact outline follows with its own layout, run and checks. Every
# step runs, its time and result go to SIGNOFF_STEPS, and the target
# fails if any step did.
SIGNOFF_STEPS := $(BUILD)/signoff_steps.txt

# $(call record_step,FILE,NAME,COMMAND) runs COMMAND, adds its time and
# result to FILE and leaves its exit status in status
record_step = start=$$(date +%s); $(3); status=$$?; \
    printf '%-28s %6d s  %s\n' $(2) $$(( $$(date +%s) - start )) \
        $$(if [ $$status -eq 0 ]; then echo pass; else echo FAIL; fi) >> $(1)

# $(call timed_step,NAME,COMMAND)
timed_step = $(call record_step,$(SIGNOFF_STEPS),$(1),$(2)); tail -n 1 $(SIGNOFF_STEPS)

# A clean make signoff left 6.1 GB under build/ (C4), and a whole run
# writes and deletes more on its way, so the target stops at once when
# less than SIGNOFF_DISK_GB is free there rather than failing midway.
SIGNOFF_DISK_GB ?= 10

signoff-disk:
	@mkdir -p $(BUILD)
	@free=$$(df -P -k $(BUILD)/. | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_DISK_GB) ]; then \
	    echo "signoff: STOP only $${free:-unknown} GB free under $(BUILD)/, a whole make signoff needs $(SIGNOFF_DISK_GB) GB; remove old trial folders first"; \
	    exit 1; \
	fi; \
	echo "signoff: $$free GB free under $(BUILD)/"

signoff: signoff-disk
	@rm -f $(SIGNOFF_STEPS)
	@$(call timed_step,release-1.0,$(MAKE) layout check-release-1.0)
	@$(call timed_step,release-1.1,$(MAKE) eco-layout check-release-1.1)
	@$(call timed_step,release-1.2,$(MAKE) v12-layout check-release-1.2)
	@$(call timed_step,signoff-1.2,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS))
	@$(call timed_step,checks-1.2,$(MAKE) -k v12-checks)
	@$(call timed_step,compact-layout,$(MAKE) compact-layout check-release-1.2c)
	@$(call timed_step,signoff-compact,$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS))
	@$(call timed_step,checks-compact,$(MAKE) -k compact-checks compact-equiv)
	@echo "signoff: steps and times in $(SIGNOFF_STEPS)"
	@! grep -q 'FAIL$$' $(SIGNOFF_STEPS)

RELEASE_1_0_SUM := eco/dmap_1_0.sha256

check-release-1.0: $(LAYOUT_DIR)/final.gds
	@cd $(LAYOUT_DIR) && sha256sum --check --strict $(CURDIR)/$(RELEASE_1_0_SUM) \
	    || { echo "check-release-1.0: FAIL $(LAYOUT_DIR)/final.gds differs from release 1.0"; exit 1; }

# ==================================================================
# Continuous integration
# ==================================================================

# Three groups run side by side under make -j3. The function group judges
# the speed grade's sources at 842 ps (the release 1.2 RTL with its own
# bench patch and the three benches for restructured logic): lock, bench,
# coverage and the whole mutant draw. The second group runs the two mutant
# draws of release 1.2 (clip counts with the control port, and the control
# block with the VERSION decode) and the long runs of the main and unit
# benches with their fault copies. The layout group places release 1.0,
# the compact outline and the speed grade, each with the equivalence of
# its placed netlist, the early sign-off and its floorplan targets, and
# ends with the control edge sweep and its faults. The release 1.2 function
# group left CI with the speed grade: its sources are locked and make
# signoff judges it whole. The ECO layouts need the routed release 1.0
# database, so they are built and proved by make signoff, not here.
CI_FUNCTION_JOBS ?= 4
CI_MUTANT_JOBS   ?= 4

# Every step's time goes to CI_STEPS, and a failing step still fails CI.
CI_STEPS := $(BUILD)/ci_steps.txt

# $(call ci_step,NAME,COMMAND)
ci_step = $(call record_step,$(CI_STEPS),$(1),$(2)); exit $$status

ci: ci-function ci-draws ci-layout
	@cat $(CI_STEPS)

ci-start:
	@mkdir -p $(BUILD) && rm -f $(CI_STEPS)

# Sign-off builds nothing, so the patched sources and the cases of the
# new benches are made first.
ci-function: ci-start v12-src
	@$(call ci_step,fast-sources,$(MAKE) fast-src edge-bench-cases llr-dim-cases)
	@$(call ci_step,ci-function,$(SIGNOFF) run $(FAST_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_FUNCTION_JOBS) --out $(BUILD)/signoff/ci)

ci-draws: ci-start v12-src
	@$(call ci_step,ci-clip-mutants,$(MAKE) ci-clip-mutants)
	@$(call ci_step,ci-version-mutants,$(MAKE) ci-version-mutants)
	@$(call ci_step,fast-bench-periods,$(MAKE) fast-bench-periods)
	@$(call ci_step,fast-bench-faults,$(MAKE) fast-bench-faults)
	@$(call ci_step,unit-benches,$(MAKE) unit-benches unit-bench-faults)

ci-clip-mutants: v12-src
	$(SIGNOFF) run signoff/dmap_clip.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(BUILD)/signoff/ci-clip

ci-version-mutants: v12-src
	$(SIGNOFF) run signoff/dmap_version.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(BUILD)/signoff/ci-version

ci-layout: ci-start v12-src
	@$(call ci_step,model-tests,$(MAKE) model-test v12-model-test)
	@$(call ci_step,layout-place,$(MAKE) layout-place)
	@$(call ci_step,ci-early,$(MAKE) ci-early)
	@$(call ci_step,check-floorplan,$(MAKE) check-floorplan check-floorplan-selftest)
	@$(call ci_step,ci-equiv,$(MAKE) ci-equiv)
	@$(call ci_step,v12-synth,$(MAKE) v12-synth)
	@$(call ci_step,compact-place,$(MAKE) compact-place)
	@$(call ci_step,compact-early,$(MAKE) compact-early)
	@$(call ci_step,compact-check-floorplan,$(MAKE) compact-check-floorplan)
	@$(call ci_step,compact-equiv-place,$(MAKE) compact-equiv-place)
	@$(call ci_step,fast-synth,$(MAKE) fast-synth)
	@$(call ci_step,fast-place,$(MAKE) fast-place)
	@$(call ci_step,fast-early,$(MAKE) fast-early)
	@$(call ci_step,fast-check-floorplan,$(MAKE) fast-check-floorplan fast-selftest)
	@$(call ci_step,fast-equiv-place,$(MAKE) fast-equiv-place)
	@$(call ci_step,edge-bench-sweep,$(MAKE) edge-bench-sweep)
	@$(call ci_step,edge-bench-faults,$(MAKE) edge-bench-faults)

eco-model-test: eco-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py

ci-early: $(LAYOUT_DIR)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/4_place.def -j 4 --out $(BUILD)/signoff/early

# The placed netlist, with scan flops, register clones, buffers and
# repaired logic, is proved against the synthesized one, and that one
# against the RTL.
PLACED_NETLIST := $(LAYOUT_DIR)/4_place.v
PLACED_CLONES  := $(LAYOUT_DIR)/clones.txt

$(eval $(call stage_stamp,equiv_place, \
    $(PLACED_NETLIST) $(PLACED_CLONES) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS), \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS)))

$(STAMPS)/equiv_place.stamp: $(LAYOUT_DIR)/4_place.odb $(SYNTH_NETLIST)

ci-equiv: $(BUILD)/eq_place/dmap.eq.pass

$(BUILD)/eq_place/dmap.eq.pass: EQUIV_DIR := $(BUILD)/eq_place
$(BUILD)/eq_place/dmap.eq.pass: EQUIV_NETLIST := $(PLACED_NETLIST)
$(BUILD)/eq_place/dmap.eq.pass: EQUIV_CLONES := $(PLACED_CLONES)
$(BUILD)/eq_place/dmap.eq.pass: $(STAMPS)/equiv_place.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

.PHONY: all synth equiv bench signoff signoff-disk ci ci-start ci-function ci-draws ci-clip-mutants ci-version-mutants ci-layout \
        eco-model-test check-release-1.0 ci-early ci-equiv FORCE
