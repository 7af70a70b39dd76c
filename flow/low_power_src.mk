# ------------------------------------------------------------------
# low_power_src.mk   Low-power grade sources
# ------------------------------------------------------------------

# The low-power grade is the release 1.2 function with each SRAM port
# clock of the table copies and the accumulator gated by its enable. Its
# RTL change and the rules that the locked gating benches need for the
# new gates are two patches of their own, applied to a copy of the
# release 1.2 sources, so that releases 1.0 to 1.2f keep their inputs.
LP_RTL_PATCH   := eco/dmap_low_power.patch
LP_BENCH_PATCH := eco/dmap_low_power_bench.patch
LP_BUILD       := $(BUILD)/low_power
LP_SRC         := $(LP_BUILD)/src
LP_CONFIG      := signoff/dmap_low_power.toml
LP_RTL_FILES   := $(patsubst $(V12_SRC)/%,$(LP_SRC)/%,$(V12_RTL_FILES))

# ==================================================================
# Sources
# ==================================================================

$(eval $(call stage_stamp,lp_src,$(LP_RTL_PATCH) $(LP_BENCH_PATCH),))

# Each file that the patches change is listed in src_changes.txt with its
# digest before and after.
$(LP_SRC)/applied: $(STAMPS)/lp_src.stamp $(V12_SRC)/applied
	rm -rf $(LP_SRC)
	mkdir -p $(LP_BUILD)
	cp -r $(V12_SRC) $(LP_SRC)
	rm -f $(LP_SRC)/applied
	patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(LP_RTL_PATCH)
	patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(LP_BENCH_PATCH)
	@{ echo "# files of $(LP_SRC) that differ from $(V12_SRC): release 1.2 digest, low-power digest"; \
	   cd $(LP_SRC) && for file in $$(find rtl tb -type f | sort); do \
	       cmp -s $$file $(CURDIR)/$(V12_SRC)/$$file || \
	           echo "$$file $$(sha256sum < $(CURDIR)/$(V12_SRC)/$$file | cut -c1-16) $$(sha256sum < $$file | cut -c1-16)"; \
	   done; } > $(LP_BUILD)/src_changes.txt
	@cat $(LP_BUILD)/src_changes.txt
	touch $@

low-power-src: $(LP_SRC)/applied

.PHONY: low-power-src

# ==================================================================
# Sources of sign-off
# ==================================================================

# Sign-off builds nothing, so the patched sources and the cases of every
# extra bench of the low-power grade are made first.
low-power-bench-sources: low-power-src edge-bench-cases llr-dim-cases llr-port-cases

.PHONY: low-power-bench-sources
