# ----------------------------------------------------------------------------
# sim.mk    Four-state reset check of the block in Poppy
# ----------------------------------------------------------------------------

SIM_TOOL       := poppy
XCHECK_DIR     ?= $(BUILD_DIR)/xcheck
XCHECK_THREADS ?= 4
XCHECK_WALL    ?= 300
XCHECK_BENCH   ?= $(if $(filter peqt2,$(DESIGN)),tb/peqt2_xcheck_tb.sv,tb/xcheck_tb.sv)
XCHECK_TOP     ?= $(basename $(notdir $(XCHECK_BENCH)))

xcheck_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's SRAM models in their functional form, read in place
XCHECK_MODELS := tb/unit/sg13g2_slgcp_1.v \
  $(xcheck_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(xcheck_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(xcheck_sram)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(xcheck_sram)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(xcheck_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Simulate with the RTL files $(1) into the log $(2)
xcheck_run = start=$$SECONDS; \
  timeout --kill-after=10 $(XCHECK_WALL) $(SIM_TOOL) sim --top $(XCHECK_TOP) --timescale 1ns/1ps \
    +define+FUNCTIONAL --threads $(XCHECK_THREADS) $(1) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(2) 2>&1; \
  status=$$?; seconds=$$(( SECONDS - start )); \
  grep -E 'initialization|note' $(2) | head -6; grep -m3 ' FAIL ' $(2); grep '^XCHECK' $(2)

.PHONY: ci-xcheck ci-xcheck-bad

# ============================================================================
# Reset check
# ============================================================================

ci-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,$(FLOW_RTL),$(XCHECK_DIR)/sim.log); \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log; then \
	  tail -15 $(XCHECK_DIR)/sim.log; echo "xcheck: failed with exit $$status"; exit 1; \
	fi; \
	echo "xcheck: no control output is unknown after reset ($$seconds s)"

# ============================================================================
# Reset check of RTL with one reset removed
# ============================================================================

# The copy lives in the build folder only and is made anew on every run
xcheck_bad_source := rtl/peqt_result_port.sv
xcheck_bad_copy   := $(XCHECK_DIR)/bad/$(notdir $(xcheck_bad_source))

ci-xcheck-bad:
	@mkdir -p $(dir $(xcheck_bad_copy))
	@awk '!done && /^ *result_valid *<= *1.b0;/ { done = 1; next } { print }' \
	  $(xcheck_bad_source) > $(xcheck_bad_copy)
	@if cmp -s $(xcheck_bad_source) $(xcheck_bad_copy); then \
	  echo "xcheck: no reset of result_valid found to remove"; exit 1; \
	fi
	@$(call xcheck_run,$(patsubst $(xcheck_bad_source),$(xcheck_bad_copy),$(FLOW_RTL)),$(XCHECK_DIR)/bad.log); \
	if [ $$status -eq 0 ] || grep -q '^XCHECK PASS' $(XCHECK_DIR)/bad.log; then \
	  echo "xcheck: the check passed with result_valid left unreset"; exit 1; \
	fi; \
	if ! grep -q '^XCHECK FAIL' $(XCHECK_DIR)/bad.log || ! grep -q 'FAIL result_valid' $(XCHECK_DIR)/bad.log; then \
	  tail -15 $(XCHECK_DIR)/bad.log; echo "xcheck: the unreset copy failed for another reason"; exit 1; \
	fi; \
	echo "xcheck: the unreset result_valid is found, as it must be ($$seconds s)"
