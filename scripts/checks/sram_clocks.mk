# ------------------------------------------------------------------
# sram_clocks.mk   Gated SRAM clock pins of the low-power grade
# ------------------------------------------------------------------

SRAM_CLOCKS_NETLIST  ?= $(LP_DIR)/final.v
SRAM_CLOCKS_DIR      := $(BUILD)/checks_low_power
SRAM_CLOCKS_SELFTEST := $(SRAM_CLOCKS_DIR)/selftest

run_sram_clocks = $(PYTHON_EXE) $(CHECK_SCRIPT)/sram_clocks.py $(1)

# ==================================================================
# Check
# ==================================================================

check-sram-clocks:
	@mkdir -p $(SRAM_CLOCKS_DIR)
	@$(call run_sram_clocks,$(SRAM_CLOCKS_NETLIST)) > $(SRAM_CLOCKS_DIR)/sram_clocks.log 2>&1; status=$$?; \
	    cat $(SRAM_CLOCKS_DIR)/sram_clocks.log; \
	    exit $$status

# ==================================================================
# Self-test
# ==================================================================

# The read clock of table copy 0 is moved onto the clk port net, as the
# shared clock tree stage would leave it. Only that pin may fail, and it
# must fail for reaching the port without its gate.
SRAM_CLOCKS_SPOIL := $(SRAM_CLOCKS_SELFTEST)/free_rclk.v

check-sram-clocks-selftest:
	@mkdir -p $(SRAM_CLOCKS_SELFTEST)
	@sed '/^ *fakeregfile_128x64 \\u_table_gen\[0\]\.u_table\.u_sram\.u_macro /,/\.rclk(/ s/\.rclk([^)]*)/.rclk(clk)/' \
	    $(SRAM_CLOCKS_NETLIST) > $(SRAM_CLOCKS_SPOIL)
	@if cmp -s $(SRAM_CLOCKS_NETLIST) $(SRAM_CLOCKS_SPOIL); then \
	    echo "check-sram-clocks-selftest: FAIL no rclk pin of table copy 0 found to move"; exit 1; fi
	@printf '%s\n' \
	    '^u_table_gen\[0\]\.u_table\.u_sram\.u_macro +rclk +FAIL reaches port clk without its gate u_table_gen\[0\]\.u_table\.u_sram\.g_gated\.u_rclk_gate\.u_icg \(port clk\)$$' \
	    '^sram-clocks: FAIL 1 of 10 pins' \
	    > $(SRAM_CLOCKS_SPOIL).expect
	@$(CHECK_EXPECT_FAILURE) $(SRAM_CLOCKS_SPOIL).expect $(SRAM_CLOCKS_SELFTEST)/sram_clocks.log \
	    $(call run_sram_clocks,$(SRAM_CLOCKS_SPOIL))
	@echo "check-sram-clocks-selftest: PASS the check failed on a gated pin moved to the free clock"

.PHONY: check-sram-clocks check-sram-clocks-selftest
