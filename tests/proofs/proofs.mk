# ------------------------------------------------------------------
# proofs.mk   Equivalence proofs of mutated RTL units
# ------------------------------------------------------------------

LLR_DIM_PROOF_DIR    := $(BUILD)/proofs/llr_dim_compare
LLR_DIM_PROOF_INPUTS := tests/proofs/llr_dim_compare
LLR_DIM_PROOF_FILES  := llr_dim_compare_top.v rtl/dmap_llr_dim.v

LLR_DIM_PROOF_MUTANTS := pair07_metric0_bit5 pair07_metric7_bit5
LLR_DIM_PROOF_FAULTS  := pair23_bit5 pair07_metric0_bit5_level_free

# The four stage registers of the unit become wires, so that one proof
# covers a pair from the inputs of the unit to its outputs. Any posedge or
# non-blocking assignment left behind stops the run, since the proof would
# then judge registers that the mutant is allowed to change.
LLR_DIM_UNREGISTER := -e '/always @(posedge clk_[a-z]*)/,/^    end$$/s/ <= / = /' \
                      -e 's/always @(posedge clk_[a-z]*)/always @*/'

# ==================================================================
# Sources
# ==================================================================

# $(call llr_dim_case,CASE,PATCH,WRAPPER) copies the release 1.2 unit and
# the wrapper into CASE/reference and CASE/changed, and applies the patch to
# the changed copy alone
define llr_dim_case
$(LLR_DIM_PROOF_DIR)/$(1)/sources: $(LLR_DIM_PROOF_INPUTS)/$(2).patch $(LLR_DIM_PROOF_INPUTS)/$(3) \
                                   tests/proofs/proofs.mk $(V12_SRC)/applied
	rm -rf $$(@D)
	for design in reference changed; do \
	    mkdir -p $$(@D)/$$$$design/rtl; \
	    cp $(V12_SRC)/rtl/dmap_llr_dim.v $$(@D)/$$$$design/rtl/; \
	    cp $(LLR_DIM_PROOF_INPUTS)/$(3) $$(@D)/$$$$design/llr_dim_compare_top.v; \
	done
	patch -d $$(@D)/changed -p1 --quiet --no-backup-if-mismatch < $(LLR_DIM_PROOF_INPUTS)/$(2).patch
	for design in reference changed; do \
	    file=$$(@D)/$$$$design/rtl/dmap_llr_dim.v; \
	    sed -i $$(LLR_DIM_UNREGISTER) $$$$file; \
	    ! grep -n 'posedge\|<=' $$$$file \
	        || { echo "llr-dim-compare-proof: FAIL registers left in $$$$file"; exit 1; }; \
	done
	touch $$@
endef

$(eval $(call llr_dim_case,pair07_metric0_bit5,pair07_metric0_bit5,llr_dim_compare_top.v))
$(eval $(call llr_dim_case,pair07_metric7_bit5,pair07_metric7_bit5,llr_dim_compare_top.v))
$(eval $(call llr_dim_case,pair23_bit5,pair23_bit5,llr_dim_compare_top.v))
$(eval $(call llr_dim_case,pair07_metric0_bit5_level_free,pair07_metric0_bit5,llr_dim_level_free_top.v))

# ==================================================================
# Proofs
# ==================================================================

$(eval $(call stage_stamp,llr_dim_proof, \
    $(UNIT_PROOF_SCRIPTS) tests/proofs/proofs.mk, \
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(SYNTH_LIBS) $(UNIT_PROOF_BUDGET_S)))

$(LLR_DIM_PROOF_DIR)/%/proved: $(LLR_DIM_PROOF_DIR)/%/sources $(STAMPS)/llr_dim_proof.stamp
	rm -f $@
	$(call prove_unit,$(@D),llr_dim_compare_top,$*,$(LLR_DIM_PROOF_FILES))
	touch $@

llr-dim-compare-proof: $(foreach mutant,$(LLR_DIM_PROOF_MUTANTS),$(LLR_DIM_PROOF_DIR)/$(mutant)/proved)
	@echo "llr-dim-compare-proof: PASS both pair07 mutants equal the unit"

# ==================================================================
# Self-test
# ==================================================================

# The mutant 0 form reaches an output, and the first pair07 mutant does
# once the level scale is free of the scale, so each must fail the proof
llr-dim-compare-proof-selftest: $(foreach fault,$(LLR_DIM_PROOF_FAULTS),$(LLR_DIM_PROOF_DIR)/$(fault)/sources)
	@for fault in $(LLR_DIM_PROOF_FAULTS); do \
	    folder=$(LLR_DIM_PROOF_DIR)/$$fault; \
	    echo "$$fault: FAIL not equivalent against the reference" > $$folder/expect; \
	    rm -f $$folder/proved; \
	    printf '%-32s ' $$fault; \
	    $(CHECK_EXPECT_FAILURE) $$folder/expect $$folder/selftest.log \
	        $(MAKE) --no-print-directory $$folder/proved || failed=1; \
	done; \
	test -z "$$failed"
	@echo "llr-dim-compare-proof-selftest: PASS every bad input failed the proof"

.PHONY: llr-dim-compare-proof llr-dim-compare-proof-selftest
