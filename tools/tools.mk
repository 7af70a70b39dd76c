# ------------------------------------------------------------------
# tools.mk   Command lines of the team tools
# ------------------------------------------------------------------

THREADS ?= 4

# ==================================================================
# Programs
# ==================================================================

SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy
EQUIV    := eqcheck
OPENROAD := openroad

SYNTH_VERSION := $(shell $(SYNTH) --version)
EQUIV_VERSION := $(shell $(EQUIV) --version)
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | head -n 1)

# ==================================================================
# Synthesis
# ==================================================================

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT comes first and the SRAM last, because the first file sets the
# time unit and the SRAM view is in ns.
SYNTH_LIBS := $(strip $(foreach vt,LVT SLVT RVT, \
                $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SYNTH_LIBS += $(ASAP7_NLDM)/fakeregfile_128x64.lib

SYNTH_SCRIPTS := tools/synth.tcl /opt/signoff/sdc.tcl

define run_synthesis
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)
	LIB_FILES="$(SYNTH_LIBS)" THREADS=$(THREADS) \
	    $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/dmap.synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/dmap.synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/dmap.synth.log || true
	cat $(SYNTH_DIR)/dmap.synth.units.txt
endef

# ==================================================================
# Equivalence
# ==================================================================

EQUIV_NETLIST ?= $(SYNTH_NETLIST)

EQUIV_SCRIPTS := tools/dmap.eq.yaml.in tools/dmap.clones.eq.yaml.in

empty :=
space := $(empty) $(empty)
comma := ,

EQUIV_LIBS := [$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(SYNTH_LIBS))))]

# eqcheck refuses inputs in its own folder and paths through a link, so
# each job runs in a real folder with its inputs one level below. The scan
# outputs leave every design, since the chains are stitched only in the
# layout. The first job proves the synthesized netlist against the RTL.
# A layout netlist takes a second job against the synthesized one, with
# hints that pair every register clone of the layout with its source.
EQUIV_SCAN_OUT := -e '/^module dmap *(/,/);/s/,[[:space:]]*scan_out\([,)]\)/\1/' \
                  -e '/^module dmap *(/,/);/{/^[[:space:]]*scan_out,[[:space:]]*$$/d}' \
                  -e 's/^\( *\)output \(\[15:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/'

# One hint per register of the clone list: each clone in the layout
# netlist (A) and its source there match the source in the synthesized
# netlist (B).
EQUIV_CLONE_HINTS := awk 'NR == 1 { print "\# generated from the layout clone list by tools/tools.mk" } \
    function hint(a, b) { print "word c" n " = A:@q:" a; print "word o" n " = B:@q:" b; print "map c" n " = o" n; n++ } \
    NR > 1 { hint($$1, $$2); if (!($$2 in seen)) { seen[$$2] = 1; hint($$2, $$2) } }'

define run_equivalence_rtl
	rm -rf $(EQUIV_DIR)/rtl
	mkdir -p $(EQUIV_DIR)/rtl/in
	$(SYNTH) ref --top dmap $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/rtl/in/ref.findings \
	    -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	sed $(EQUIV_SCAN_OUT) $(SYNTH_NETLIST) > $(EQUIV_DIR)/rtl/in/dmap.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/rtl/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	    tools/dmap.eq.yaml.in > $(EQUIV_DIR)/rtl/dmap.eq.yaml
	cd $$(realpath $(EQUIV_DIR)/rtl) && $(EQUIV) --config dmap.eq.yaml
endef

define run_equivalence_layout
	$(run_equivalence_rtl)
	rm -rf $(EQUIV_DIR)/clones
	mkdir -p $(EQUIV_DIR)/clones/in/alike
	sed $(EQUIV_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/clones/in/dmap.v
	cp $(EQUIV_DIR)/rtl/in/dmap.v $(EQUIV_DIR)/clones/in/single.v
	cp $(EQUIV_DIR)/rtl/in/ref.v.boxes $(EQUIV_DIR)/clones/in/ref.v.boxes
	$(EQUIV_CLONE_HINTS) $(EQUIV_CLONES) > $(EQUIV_DIR)/clones/in/alike/hints.lec
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	    tools/dmap.clones.eq.yaml.in > $(EQUIV_DIR)/clones/dmap.eq.yaml
	cd $$(realpath $(EQUIV_DIR)/clones) && $(EQUIV) --config dmap.eq.yaml
endef

# ==================================================================
# Unit proofs
# ==================================================================

UNIT_PROOF_SCRIPTS  := tools/llr_dim_compare.eq.yaml.in
UNIT_PROOF_BUDGET_S ?= 600

# $(call prove_unit,FOLDER,TOP,NAME,FILES) proves the FILES under
# FOLDER/changed equal to those under FOLDER/reference, both free of
# registers. The changed unit is synthesized, and its netlist is proved
# against its own RTL first, so that the second verdict does not rest on
# synthesis. Exit 1 of the checker is a difference and exit 2 no answer.
# Both fail, as does any other exit.
define prove_unit
	rm -rf $(1)/proof
	mkdir -p $(1)/proof/in
	for design in reference changed; do \
	    $(SYNTH) ref --top $(2) --findings $(1)/proof/in/$$design.findings \
	        -o $(1)/proof/in/$$design.v $(addprefix $(1)/$$design/,$(4)) \
	        > $(1)/proof/$$design.ref.log 2>&1 \
	        || { tail -n 30 $(1)/proof/$$design.ref.log; exit 1; }; \
	done
	$(SYNTH) --top $(2) $(addprefix --lib ,$(SYNTH_LIBS)) --same-polarity --threads $(THREADS) \
	    --stages $(1)/proof/in/stages -o $(1)/proof/in/unit.v $(addprefix $(1)/changed/,$(4)) \
	    > $(1)/proof/synth.log 2>&1 \
	    || { tail -n 30 $(1)/proof/synth.log; exit 1; }
	for golden in changed reference; do \
	    sed -e "s|@GOLDEN@|$$golden|g" -e 's|@TOP@|$(2)|' -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
	        -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(UNIT_PROOF_BUDGET_S)|' \
	        tools/llr_dim_compare.eq.yaml.in > $(1)/proof/$$golden.eq.yaml; \
	done
	cd $$(realpath $(1)/proof) && for golden in changed reference; do \
	    start=$$(date +%s); \
	    $(EQUIV) --config $$golden.eq.yaml > $$golden.eq.out 2>&1; \
	    status=$$?; \
	    case $$status in \
	        0) verdict="equivalent" ;; \
	        1) verdict="not equivalent" ;; \
	        2) verdict="undecided" ;; \
	        *) verdict="not run (exit $$status)" ;; \
	    esac; \
	    if [ $$golden = changed ]; then against="its own RTL"; else against="the reference"; fi; \
	    if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	    echo "$(3): $$result $$verdict against $$against ($$(( $$(date +%s) - start )) s)"; \
	    if [ $$status -ne 0 ]; then grep -h 'Verdict' $$golden.eq.log | tail -n 1; exit 1; fi; \
	done
endef

# ==================================================================
# Simulation
# ==================================================================

# $(call four_state_runs,TOP,FILES,RUNS,LOG PREFIX) runs one bench in four
# states, one process per run, at BENCH_PERIOD_NS, and sets failed when a
# run does not pass.
BENCH_PERIOD_NS ?= 0.941

four_state_runs = for run in $(3); do \
	    $(SIM) sim $(2) --top $(1) --timescale 1ps/100fs \
	        +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(4)$$run.log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $(BENCH_DIR)/$(4)$$run.log); \
	    printf '%-16s %s\n' $(4)$$run "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done

# Four-state runs of the main bench and the clock gating bench
define run_bench_four_state
	mkdir -p $(BENCH_DIR)
	$(call four_state_runs,dmap_tb,$(BENCH_FILES),$(BENCH_RUNS),); \
	$(call four_state_runs,dmap_gating_tb,$(GATING_FILES),$(GATING_RUNS),gating_); \
	test -z "$$failed"
endef

# ==================================================================
# ECO logic synthesis
# ==================================================================

ECO_LOGIC_SCRIPTS := tools/eco_synth.tcl

define run_eco_logic_synthesis
	rm -rf $(ECO_LOGIC_DIR)/stages
	mkdir -p $(ECO_LOGIC_DIR)
	LIB_FILES="$(SYNTH_LIBS)" THREADS=$(THREADS) \
	    $(SYNTH) tools/eco_synth.tcl $(ECO_LOGIC_DIR) $(ECO_LOGIC_SDC) $(ECO_LOGIC_RTL) \
	    > $(ECO_LOGIC_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGIC_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(ECO_LOGIC_DIR)/synth.log || true
endef
