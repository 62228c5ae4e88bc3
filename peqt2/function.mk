# ----------------------------------------------------------------------------
# function.mk    Generated sources and benches of the two-lane trainer
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include tools/peqt2_sim.mk

DERIVATIVE_DIR    ?= build/peqt2/function
DERIVATIVE_DESIGN := peqt2/design.json
DERIVATIVE_LIMITS := signoff/peqt2.limits.toml

derive_top := python3 scripts/derive_top.py

# ============================================================================
# Generated sources
# ============================================================================

# Source, output and options of each generated file. The derivative's top is
# a full copy rather than a wrapper, so that its flattened instance names are
# those of the one-lane block, by which the flow finds macros and regions.
derive_rtl    := rtl/peqt.sv rtl/peqt2.sv --rename peqt=peqt2 --parameter LANES=2 \
                 --description "Two-lane pre-equalizer trainer top level"
derive_bench  := tb/peqt_tb.sv tb/peqt2_tb.sv --rename peqt_tb=peqt2_tb --rename peqt=peqt2 \
                 --description "Self-checking testbench of the two-lane trainer"
derive_xcheck := tb/xcheck_tb.sv tb/peqt2_xcheck_tb.sv --rename xcheck_tb=peqt2_xcheck_tb --rename peqt=peqt2 \
                 --description "Four-state check of two-lane outputs after reset"
derive_scan   := tb/scan/scan_shift_tb.sv tb/scan/peqt2_scan_shift_tb.sv \
                 --rename scan_shift_tb=peqt2_scan_shift_tb --rename peqt=peqt2 \
                 --description "Shift test of every chain in the two-lane netlist"

# Compares the file $(2) with what the generator makes now from the options
# $(1), in the folder $(3)
derive_compare = mkdir -p $(3); \
  if ! $(derive_top) $(1) --stdout > $(3)/$(notdir $(2)); then \
    echo "derivative: the generator failed for $(2)"; false; \
  elif diff -u $(2) $(3)/$(notdir $(2)) > $(3)/$(notdir $(2)).diff; then \
    echo "derivative: $(2) is what the generator makes"; \
  else \
    head -n 12 $(3)/$(notdir $(2)).diff; \
    echo "derivative: $(2) differs from what the generator makes (make derivative-sources)"; false; \
  fi

.PHONY: derivative-sources derivative-sources-check derivative-sources-check-bad

derivative-sources:
	$(derive_top) $(derive_rtl)
	$(derive_top) $(derive_bench)
	$(derive_top) $(derive_xcheck)
	$(derive_top) $(derive_scan)

derivative-sources-check:
	@status=0; \
	{ $(call derive_compare,$(derive_rtl),rtl/peqt2.sv,$(DERIVATIVE_DIR)/fresh); } || status=1; \
	{ $(call derive_compare,$(derive_bench),tb/peqt2_tb.sv,$(DERIVATIVE_DIR)/fresh); } || status=1; \
	{ $(call derive_compare,$(derive_xcheck),tb/peqt2_xcheck_tb.sv,$(DERIVATIVE_DIR)/fresh); } || status=1; \
	{ $(call derive_compare,$(derive_scan),tb/scan/peqt2_scan_shift_tb.sv,$(DERIVATIVE_DIR)/fresh); } || status=1; \
	exit $$status

# A copy of the generated top with its lane count edited by hand, which the
# check must refuse
derivative-sources-check-bad:
	@mkdir -p $(DERIVATIVE_DIR)/bad
	@sed 's/^\( *parameter int LANES = \)2$$/\11/' rtl/peqt2.sv > $(DERIVATIVE_DIR)/bad/peqt2.sv
	@if cmp -s rtl/peqt2.sv $(DERIVATIVE_DIR)/bad/peqt2.sv; then \
	  echo "derivative: no lane count found to edit"; exit 1; \
	fi
	@if ( $(call derive_compare,$(derive_rtl),$(DERIVATIVE_DIR)/bad/peqt2.sv,$(DERIVATIVE_DIR)/bad/fresh) ) > $(DERIVATIVE_DIR)/bad/check.log 2>&1; then \
	  cat $(DERIVATIVE_DIR)/bad/check.log; echo "derivative: the check passed a hand-edited top"; exit 1; \
	fi
	@cat $(DERIVATIVE_DIR)/bad/check.log
	@grep -q '^+  parameter int LANES = 2$$' $(DERIVATIVE_DIR)/bad/fresh/peqt2.sv.diff \
	  || { echo "derivative: the edited top failed for another reason"; exit 1; }
	@echo "derivative: the hand-edited top is refused, as it must be"

# ============================================================================
# Benches at two lanes
# ============================================================================

derivative_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DERIVATIVE_DESIGN)"))["files"]))')

# Holds the workload's cycles a symbol, from the run logs in $(1), to the
# derivative's throughput goal
derive_cycles_check = python3 -c 'import re, sys, tomllib; \
  goals = tomllib.load(open(sys.argv[1], "rb")).get("goal", []); \
  limits = [goal["max"] for goal in goals if goal.get("figure") == "bench_symbol_cycles"]; \
  found = re.findall(r"^FIGURE symbol_cycles (\d+)$$", open(sys.argv[2]).read(), re.M); \
  limits or sys.exit("derivative: no cycle goal in " + sys.argv[1]); \
  found or sys.exit("derivative: no symbol_cycles figure in " + sys.argv[2]); \
  cycles = int(found[-1]); \
  print(f"derivative: {cycles} cycles a symbol, at most {limits[0]}"); \
  sys.exit(0 if cycles <= limits[0] else 1)' $(DERIVATIVE_LIMITS) $(1)/run.test=workload.log

.PHONY: derivative-benches derivative-benches-bad

# Every run of the derivative's design file, its throughput, and the trainer
# unit bench at two lanes
derivative-benches:
	@$(call peqt2_sim_runs,$(DERIVATIVE_DESIGN),$(derivative_rtl),$(DERIVATIVE_DIR)/bench); \
	$(call derive_cycles_check,$(DERIVATIVE_DIR)/bench) || status=$$(( status + 1 )); \
	TRAINER_BUILD=$(abspath $(DERIVATIVE_DIR)/trainer) tb/unit/run_trainer.sh 2 || status=$$(( status + 1 )); \
	exit $$status

# The same runs on two bad inputs: a copy of the top left at one lane, whose
# throughput the goal must refuse, and a lane whose restore flag never
# follows the checkpoint, which the rescue run must catch
derivative_fault := $(DERIVATIVE_DIR)/fault/peqt_lane.sv

derivative-benches-bad:
	@mkdir -p $(DERIVATIVE_DIR)/one_lane $(dir $(derivative_fault))
	@$(derive_top) rtl/peqt.sv $(DERIVATIVE_DIR)/one_lane/peqt2.sv --rename peqt=peqt2
	@$(call peqt2_sim_runs,$(DERIVATIVE_DESIGN),$(patsubst rtl/peqt2.sv,$(DERIVATIVE_DIR)/one_lane/peqt2.sv,$(derivative_rtl)),$(DERIVATIVE_DIR)/one_lane); \
	if [ $$status -ne 0 ]; then echo "derivative: a run failed at one lane"; exit 1; fi; \
	if $(call derive_cycles_check,$(DERIVATIVE_DIR)/one_lane); then \
	  echo "derivative: the goal passed a top left at one lane"; exit 1; \
	fi; \
	echo "derivative: the one-lane top misses the goal, as it must"
	@sed 's/^\( *flag_restore <= \)equalizer_restore;/\1flag_restore;/' rtl/peqt_lane.sv > $(derivative_fault)
	@if cmp -s rtl/peqt_lane.sv $(derivative_fault); then echo "derivative: no restore flag found to break"; exit 1; fi
	@$(call peqt2_sim_runs,$(DERIVATIVE_DESIGN),$(patsubst rtl/peqt_lane.sv,$(derivative_fault),$(derivative_rtl)),$(DERIVATIVE_DIR)/fault) \
	  | tee $(DERIVATIVE_DIR)/fault/runs.log
	@grep -q '^FAIL  test=rescue ' $(DERIVATIVE_DIR)/fault/runs.log \
	  || { echo "derivative: the rescue run passed with the restore flag broken"; exit 1; }
	@echo "derivative: the broken restore flag fails the rescue run, as it must"
