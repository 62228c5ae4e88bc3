# ----------------------------------------------------------------------------
# defects_sim.mk    Defect bench runs in Poppy
# ----------------------------------------------------------------------------

DEFECTS_SIM_TOOL    := poppy
DEFECTS_SIM_THREADS ?= 4
DEFECTS_SIM_WALL    ?= 300

defects_sim_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's SRAM models in their functional form, read in place
DEFECTS_SIM_MODELS := tb/unit/sg13g2_slgcp_1.v \
  $(defects_sim_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(defects_sim_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(defects_sim_sram)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(defects_sim_sram)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(defects_sim_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ============================================================================
# One run of the defect bench
# ============================================================================

# Shell text that runs the test $$test of the design $$design with the RTL
# files $$files and the bench $(1), keeps compiled work in $(2)/$$design and
# writes the log $(2)/$$design.$$test.log. Sets exit_code, and 124 or 137
# when the run met its wall limit.
defects_sim_run = mkdir -p $(2)/$$design; \
  timeout --kill-after=10 $(DEFECTS_SIM_WALL) $(DEFECTS_SIM_TOOL) sim --top $(basename $(notdir $(1))) \
    --timescale 1ns/1ps +define+FUNCTIONAL $$(if [ $$design = peqt2 ]; then echo +define+DEFECTS_PEQT2; fi) \
    --threads $(DEFECTS_SIM_THREADS) --cache $(2)/$$design $$files $(DEFECTS_SIM_MODELS) $(1) +test=$$test \
    > $(2)/$$design.$$test.log 2>&1 < /dev/null; \
  exit_code=$$?
