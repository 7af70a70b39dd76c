# ------------------------------------------------------------------
# Makefile   DMAP build from RTL to final layout
# ------------------------------------------------------------------

# Release 1.2.1 in the release 1.0 outline and release 1.2.1c in the
# compact outline, both from the release 1.2.1 synthesis, the speed grade
# from its own synthesis of the release 1.2.1 RTL, and the low-power
# grade from its own RTL. The layouts of releases 1.0 to 1.2 and their
# ECOs are no longer built (README, Releases before 1.2.1).
all: main-layout compact-layout fast-layout low-power-layout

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
include flow/main.mk
include flow/fast_src.mk
include tb/edge_bench.mk
include tb/unit_benches.mk
include tb/llr_port_bench.mk
include tests/proofs/proofs.mk
include tb/gating_cases.mk
include flow/fast.mk
include flow/low_power_src.mk
include tb/sram_clock_bench.mk
include flow/low_power.mk
include tb/request_fall_bench.mk
include tb/port_reset_bench.mk
include scripts/checks/sram_clocks.mk
include scripts/checks/reset_cone.mk

# ==================================================================
# Sign-off
# ==================================================================

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/dmap.toml
SIGNOFF_JOBS   ?= 8

# Each of the four grades of release 1.2.1 is built with its layout held
# to its recorded files, then judged by its whole run, its own checks and
# its equivalence proof, and last come the checks that CI leaves out. The steps run under make
# -j3 in the order of their prerequisites, with the four whole runs one
# after another and the layouts and own checks beside them. Every step
# runs, its time and result go to SIGNOFF_STEPS, and the target fails if
# any step failed or did not report.
SIGNOFF_STEPS := $(BUILD)/signoff_steps.txt

# $(call record_step,FILE,NAME,COMMAND) runs COMMAND, adds its time and
# result to FILE and leaves its exit status in status
record_step = start=$$(date +%s); $(3); status=$$?; \
    printf '%-28s %6d s  %s\n' $(2) $$(( $$(date +%s) - start )) \
        $$(if [ $$status -eq 0 ]; then echo pass; else echo FAIL; fi) >> $(1)

# $(call timed_step,NAME,COMMAND)
timed_step = $(call record_step,$(SIGNOFF_STEPS),$(1),$(2)); grep '^$(1) ' $(SIGNOFF_STEPS)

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

SIGNOFF_STEP_NAMES := main-layout signoff-main checks-main \
                      compact-layout signoff-compact checks-compact fast-layout \
                      fast-sources signoff-fast checks-fast low-power-layout low-power-sources \
                      signoff-low-power checks-low-power release-checks

signoff: signoff-disk
	@rm -f $(SIGNOFF_STEPS)
	@$(MAKE) --no-print-directory -j3 $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES))
	@echo "signoff: steps and times in $(SIGNOFF_STEPS)"
	@cat $(SIGNOFF_STEPS)
	@for step in $(SIGNOFF_STEP_NAMES); do \
	    grep -q "^$$step " $(SIGNOFF_STEPS) || { echo "signoff: FAIL step $$step did not report"; exit 1; }; \
	done
	@! grep -q 'FAIL$$' $(SIGNOFF_STEPS)

# A step records a failure and returns, so that the steps after it still run
signoff-step-main-layout:
	@$(call timed_step,main-layout,$(MAKE) main-layout check-release-1.2.1)
signoff-step-signoff-main: signoff-step-main-layout
	@$(call timed_step,signoff-main,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS))
signoff-step-checks-main: signoff-step-signoff-main
	@$(call timed_step,checks-main,$(MAKE) -k main-checks main-equiv)
signoff-step-compact-layout: signoff-step-main-layout
	@$(call timed_step,compact-layout,$(MAKE) compact-layout check-release-1.2.1c)
signoff-step-signoff-compact: signoff-step-signoff-main signoff-step-compact-layout
	@$(call timed_step,signoff-compact,$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS))
signoff-step-checks-compact: signoff-step-signoff-compact
	@$(call timed_step,checks-compact,$(MAKE) -k compact-checks compact-equiv)
signoff-step-fast-layout: signoff-step-compact-layout
	@$(call timed_step,fast-layout,$(MAKE) fast-layout check-release-1.2.1f)
signoff-step-fast-sources: signoff-step-fast-layout
	@$(call timed_step,fast-sources,$(MAKE) fast-bench-sources)
signoff-step-signoff-fast: signoff-step-signoff-compact signoff-step-fast-sources
	@$(call timed_step,signoff-fast,$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_JOBS))
signoff-step-checks-fast: signoff-step-signoff-fast
	@$(call timed_step,checks-fast,$(MAKE) -k fast-checks fast-equiv)
signoff-step-low-power-layout: signoff-step-fast-layout
	@$(call timed_step,low-power-layout,$(MAKE) low-power-layout check-release-1.2.1p)
signoff-step-low-power-sources: signoff-step-low-power-layout signoff-step-fast-sources
	@$(call timed_step,low-power-sources,$(MAKE) low-power-bench-sources)
signoff-step-signoff-low-power: signoff-step-signoff-fast signoff-step-low-power-sources
	@$(call timed_step,signoff-low-power,$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS))
signoff-step-checks-low-power: signoff-step-signoff-low-power
	@$(call timed_step,checks-low-power,$(MAKE) -k low-power-checks low-power-equiv low-power-gate-checks)
signoff-step-release-checks: signoff-step-low-power-sources
	@$(call timed_step,release-checks,$(MAKE) release-checks)

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES))

RELEASE_1_0_SUM := eco/dmap_1_0.sha256

check-release-1.0: $(LAYOUT_DIR)/final.gds
	@cd $(LAYOUT_DIR) && sha256sum --check --strict $(CURDIR)/$(RELEASE_1_0_SUM) \
	    || { echo "check-release-1.0: FAIL $(LAYOUT_DIR)/final.gds differs from release 1.0"; exit 1; }

# ==================================================================
# Continuous integration
# ==================================================================

# Four groups run side by side under make -j4. Sign-off's lock, design,
# bench and coverage checks of the low-power grade form the function group,
# and its mutant draw the mutant group, each a run of its own. The mutant
# draw sets the time of CI. It builds its benches only after a proof of
# the whole design, and then compiles the mutated design bench in one long
# compile. The bench group runs the long runs of the main, unit, LLR port,
# gating case, control edge, request fall, port reset and SRAM clock
# benches with their fault copies. The layout group runs the model tests
# and the low-power grade through placement, with the early sign-off, its
# floorplan check and the equivalence of its placed netlist, and the
# reset cone check of the release 1.2.1 and low-power RTL. The mutant
# draw of release 1.2.1f, and the placement checks of release 1.2.1, the
# compact outline and the speed grade, are left to make signoff, which
# rebuilds those grades whole.
CI_FUNCTION_JOBS ?= 8
CI_MUTANT_JOBS   ?= 7

# Every step's time goes to CI_STEPS, and a failing step still fails CI.
CI_STEPS := $(BUILD)/ci_steps.txt

# $(call ci_step,NAME,COMMAND)
ci_step = $(call record_step,$(CI_STEPS),$(1),$(2)); exit $$status

ci: ci-function ci-mutants ci-benches ci-layout
	@cat $(CI_STEPS)

ci-start:
	@mkdir -p $(BUILD) && rm -f $(CI_STEPS)

# Sign-off builds nothing, so the patched sources and the cases of the
# extra benches are made first.
ci-sources: ci-start v12-src
	@$(call ci_step,low-power-sources,$(MAKE) low-power-bench-sources fast-bench-sources)

ci-function: ci-sources
	@$(call ci_step,ci-function,$(SIGNOFF) run $(LP_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage -j $(CI_FUNCTION_JOBS) --out $(BUILD)/signoff/ci)

ci-mutants: ci-sources
	@$(call ci_step,ci-mutants,$(SIGNOFF) run $(LP_CONFIG) --only mutants -j $(CI_MUTANT_JOBS) --out $(BUILD)/signoff/ci-mutants)

ci-benches: ci-sources
	@$(call ci_step,fast-bench-periods,$(MAKE) fast-bench-periods)
	@$(call ci_step,fast-bench-faults,$(MAKE) fast-bench-faults)
	@$(call ci_step,unit-benches,$(MAKE) unit-benches unit-bench-faults)
	@$(call ci_step,llr-port-bench,$(MAKE) llr-port-bench llr-port-bench-faults)
	@$(call ci_step,gating-cases-bench,$(MAKE) gating-cases-bench gating-cases-faults)
	@$(call ci_step,request-fall-bench,$(MAKE) request-fall-bench request-fall-bench-faults)
	@$(call ci_step,port-reset-bench,$(MAKE) port-reset-bench port-reset-bench-unmended port-reset-bench-faults)
	@$(call ci_step,sram-clock-bench,$(MAKE) sram-clock-bench sram-clock-bench-faults)
	@$(call ci_step,edge-bench-sweep,$(MAKE) edge-bench-sweep)
	@$(call ci_step,edge-bench-faults,$(MAKE) edge-bench-faults)

ci-layout: ci-start v12-src
	@$(call ci_step,model-tests,$(MAKE) model-test v12-model-test)
	@$(call ci_step,low-power-synth,$(MAKE) low-power-synth)
	@$(call ci_step,low-power-place,$(MAKE) low-power-place)
	@$(call ci_step,low-power-early,$(MAKE) low-power-early)
	@$(call ci_step,low-power-check-floorplan,$(MAKE) low-power-check-floorplan low-power-floorplan-selftest)
	@$(call ci_step,low-power-equiv-place,$(MAKE) low-power-equiv-place)
	@$(call ci_step,reset-cone,$(MAKE) check-reset-cone check-reset-cone-selftest)

# The checks that left CI for make signoff: the function group and
# mutant draw of the speed grade, release 1.2.1, the compact outline and
# the speed grade through placement with the early sign-off, the
# floorplan check and the placed-netlist equivalence, and the unit proof
# of the LLR compare mutants
release-checks: v12-src
	$(MAKE) v12-synth main-place main-early main-check-floorplan main-equiv-place
	$(MAKE) compact-place compact-early compact-check-floorplan compact-equiv-place
	$(MAKE) fast-function fast-place fast-early fast-check-floorplan fast-selftest fast-equiv-place
	$(MAKE) llr-dim-compare-proof llr-dim-compare-proof-selftest

clip-eco-mutants: v12-src
	$(SIGNOFF) run signoff/dmap_clip.toml --only mutants -j 4 --out $(BUILD)/signoff/clip-eco-mutants

version-eco-mutants: v12-src
	$(SIGNOFF) run signoff/dmap_version.toml --only mutants -j 4 --out $(BUILD)/signoff/version-eco-mutants

eco-model-test: eco-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py

release-1.0-early: $(LAYOUT_DIR)/4_place.odb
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

release-1.0-equiv-place: $(BUILD)/eq_place/dmap.eq.pass

$(BUILD)/eq_place/dmap.eq.pass: EQUIV_DIR := $(BUILD)/eq_place
$(BUILD)/eq_place/dmap.eq.pass: EQUIV_NETLIST := $(PLACED_NETLIST)
$(BUILD)/eq_place/dmap.eq.pass: EQUIV_CLONES := $(PLACED_CLONES)
$(BUILD)/eq_place/dmap.eq.pass: $(STAMPS)/equiv_place.stamp
	rm -f $@
	$(run_equivalence_layout)
	touch $@

.PHONY: all synth equiv bench signoff signoff-disk ci ci-start ci-sources ci-function ci-mutants ci-benches ci-layout \
        release-checks clip-eco-mutants version-eco-mutants \
        eco-model-test check-release-1.0 release-1.0-early release-1.0-equiv-place FORCE
