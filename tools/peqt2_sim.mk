# ----------------------------------------------------------------------------
# peqt2_sim.mk    Two-lane top testbench runs in Poppy
# ----------------------------------------------------------------------------

PEQT2_SIM_TOOL    := poppy
PEQT2_SIM_THREADS ?= 4
PEQT2_SIM_WALL    ?= 120

peqt2_sim_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's SRAM models in their functional form, as the sign-off bench takes them
PEQT2_SIM_MODELS := tb/unit/sg13g2_slgcp_1.v \
  $(peqt2_sim_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(peqt2_sim_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(peqt2_sim_sram)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(peqt2_sim_sram)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(peqt2_sim_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ============================================================================
# Runs of a design file's bench
# ============================================================================

# Runs every plusargs line of the design file $(1) with the RTL files $(2),
# logs in the folder $(3), and the bench files $(4) after the design file's
# own, where given. Each run gets the first clock's period last, as in
# sign-off, and passes only on exit 0 with BENCH PASS as its last line and no
# BENCH FAIL. Sets status to the number of failed runs.
peqt2_sim_runs = mkdir -p $(3); \
  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(design["bench"]["top"], design["clocks"][0]["period_ns"], " ".join(design["bench"]["files"])); \
    print("\n".join(design["bench"]["plusargs"]))' $(1) > $(3)/runs.txt || exit 1; \
  read -r top period bench < $(3)/runs.txt; \
  tail -n +2 $(3)/runs.txt > $(3)/plusargs.txt; \
  status=0; \
  while read -r plusargs; do \
    name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); log=$(3)/run.$$name.log; start=$$SECONDS; \
    timeout --kill-after=10 $(PEQT2_SIM_WALL) $(PEQT2_SIM_TOOL) sim --top $$top --timescale 1ns/1ps \
      +define+FUNCTIONAL --threads $(PEQT2_SIM_THREADS) --cache $(3)/cache \
      $(2) $(PEQT2_SIM_MODELS) $$bench $(4) $$plusargs +period_ns=$$period > $$log 2>&1 < /dev/null; \
    exit_code=$$?; \
    if [ $$exit_code -eq 0 ] && [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ] \
       && ! grep -q 'BENCH FAIL' $$log; then \
      echo "PASS  $$name  ($$(( SECONDS - start )) s) $$(grep -h '^FIGURE' $$log)"; \
    else \
      echo "FAIL  $$name  (exit $$exit_code, see $$log)"; grep -m 3 'BENCH FAIL' $$log; status=$$(( status + 1 )); \
    fi; \
  done < $(3)/plusargs.txt
