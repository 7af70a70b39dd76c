# ------------------------------------------------------------------
# reset_cone.mk   Flops that take a reset as data
# ------------------------------------------------------------------

RESET_CONE_DIR      := $(BUILD)/checks_reset_cone
RESET_CONE_SELFTEST := $(RESET_CONE_DIR)/selftest
RESET_CONE_SCRIPT   := $(CHECK_SCRIPT)/reset_cone
RESET_CONE_TABLE    := $(RESET_CONE_SCRIPT)/classes.txt
RESET_CONE_YOSYS    ?= yosys

# $(call run_reset_cone,NAME,OUT FOLDER,COPIES), each copy given as
# --copy LABEL GRADE DESIGN RTL_FOLDER
run_reset_cone = env YOSYS=$(RESET_CONE_YOSYS) $(PYTHON_EXE) $(RESET_CONE_SCRIPT)/classify.py \
    --name $(1) --table $(RESET_CONE_TABLE) --out $(2) $(3)

# ==================================================================
# Check
# ==================================================================

RESET_CONE_COPIES := --copy 1.2.1  main      eco/design_1_2.json       $(V12_SRC)/rtl \
                     --copy 1.2.1p low-power eco/design_low_power.json $(LP_SRC)/rtl

check-reset-cone: $(V12_SRC)/applied $(LP_SRC)/applied
	@mkdir -p $(RESET_CONE_DIR)
	@$(call run_reset_cone,check-reset-cone,$(RESET_CONE_DIR),$(RESET_CONE_COPIES)) \
	    > $(RESET_CONE_DIR)/reset_cone.log 2>&1; status=$$?; \
	    cat $(RESET_CONE_DIR)/reset_cone.log; \
	    exit $$status

# ==================================================================
# Self-test
# ==================================================================

# Release 1.2 is the release 1.2.1 RTL with its patch taken back. There
# the handshake flops take the main reset unsynchronized and u_main_sync
# does not exist, so exactly these names must fail.
RESET_CONE_OLD_RTL := $(RESET_CONE_SELFTEST)/rtl
RESET_CONE_EXPECT  := $(RESET_CONE_SELFTEST)/release_1_2.expect

check-reset-cone-selftest: $(V12_SRC)/applied
	@rm -rf $(RESET_CONE_SELFTEST)
	@mkdir -p $(RESET_CONE_SELFTEST)
	@cp -r $(V12_SRC)/rtl $(RESET_CONE_OLD_RTL)
	@patch -d $(RESET_CONE_SELFTEST) -R -p1 --quiet --no-backup-if-mismatch < $(R121_PATCH)
	@printf '%s\n' \
	    '^reset-cone 1\.2: .* sync_first_stage 0/0/0/0 ' \
	    '^check-reset-cone: FAIL 1\.2 not in the table u_ctrl\.port_state u_ctrl\.request; ' \
	    '; 1\.2 entries that match nothing u_ctrl\.u_main_sync\.stage1$$' \
	    > $(RESET_CONE_EXPECT)
	@$(CHECK_EXPECT_FAILURE) $(RESET_CONE_EXPECT) $(RESET_CONE_SELFTEST)/reset_cone.log \
	    $(call run_reset_cone,check-reset-cone,$(RESET_CONE_SELFTEST),--copy 1.2 main eco/design_1_2.json $(RESET_CONE_OLD_RTL))
	@echo "check-reset-cone-selftest: PASS the check failed on release 1.2 with u_ctrl.port_state and u_ctrl.request unmatched"

.PHONY: check-reset-cone check-reset-cone-selftest
