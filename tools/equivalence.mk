# ----------------------------------------------------------------------------
# equivalence.mk    Stitched netlist against the RTL with eqcheck
# ----------------------------------------------------------------------------

EQUIV_TOOL    := eqcheck
EQUIV_DIR     ?= $(BUILD_DIR)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 300

# Functional mode: scan and test held off, scan outputs left out of both
EQUIV_HOLD    := scan_en=0 test_mode=0
EQUIV_REMOVED := scan_out

equiv_setting = $(shell FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh <<< 'source $$env(FLOW_SETTINGS); puts [set $(1)]')

equiv_job = EQUIV_HOLD="$(EQUIV_HOLD)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh tools/equivalence_job.tcl

# eqcheck refuses paths through a link and inputs beside its job, so it runs
# in the real folder with the designs one level down. The outer timeout is a
# guard for a search that overruns its own budget.
equiv_run = cd $$(realpath $(EQUIV_DIR)) && start=$$SECONDS; \
  timeout --kill-after=30 $$(( $(EQUIV_WALL) + 60 )) $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1; \
  status=$$?; seconds=$$(( SECONDS - start ))

# ============================================================================
# Designs
# ============================================================================

$(EQUIV_DIR)/in/netlist.v: $(FLOW_DIR)/6_stitch.odb
	@mkdir -p $(@D)
	@$(flow_env) $(flow_pnr_command) /dev/stdin > $(EQUIV_DIR)/netlist.log 2>&1 \
	  <<< 'source flow/open.tcl; read_views; read_db $$flow_dir/6_stitch.odb; write_verilog $@' \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

$(EQUIV_DIR)/in/netlist_func.v: $(EQUIV_DIR)/in/netlist.v tools/remove_ports.py
	@python3 tools/remove_ports.py $< $@ $(EQUIV_REMOVED)

$(EQUIV_DIR)/in/ref.v: $(FLOW_RTL) design.json tools/equivalence.mk $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@$(FLOW_SYNTH_TOOL) ref --top $(call equiv_setting,design_top) -G LANES=$(call equiv_setting,lanes) \
	  $(foreach lib,$(call equiv_setting,slow_cell_lib) $(call equiv_setting,slow_macro_libs),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	  --findings $(@D)/ref.findings -o $@ $(FLOW_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Stages of the synthesis that made the netlist, as hints
$(EQUIV_DIR)/in/stages/ladder.txt: $(FLOW_DIR)/1_synth.v
	@rm -rf $(@D)
	@mkdir -p $(EQUIV_DIR)/in
	@cp -r $(FLOW_DIR)/1_synth.stages $(@D)

equiv_inputs := $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/stages/ladder.txt tools/equivalence_job.tcl design.json

# ============================================================================
# Proof
# ============================================================================

.PHONY: ci-equivalence ci-equivalence-bad

# Only exit 0 passes, as 2 (no answer) can hide a real difference
ci-equivalence: $(EQUIV_DIR)/in/netlist_func.v $(equiv_inputs)
	@$(equiv_job) in/ref.v in/netlist_func.v in/stages job > $(EQUIV_DIR)/job.yaml
	@$(call equiv_run,job); \
	if [ $$status -ne 0 ]; then \
	  tail -15 job.out; echo "equivalence: failed with exit $$status after $$seconds s"; exit 1; \
	fi; \
	grep -m1 'Verdict:' job.out | sed 's/.*Verdict: //'; \
	echo "equivalence: the stitched netlist equals the RTL ($$seconds s)"

# ============================================================================
# Proof of a netlist with one gate flipped
# ============================================================================

$(EQUIV_DIR)/bad/netlist_func.v: $(EQUIV_DIR)/in/netlist_func.v
	@mkdir -p $(@D)
	@awk '!done && /^ *sg13g2_and2_1 / { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1 } { print }' $< > $@
	@if cmp -s $< $@; then echo "equivalence: no AND gate found to flip"; exit 1; fi

# The proof must end in exit 1, a difference found
ci-equivalence-bad: $(EQUIV_DIR)/bad/netlist_func.v $(equiv_inputs)
	@$(equiv_job) in/ref.v bad/netlist_func.v in/stages job_bad > $(EQUIV_DIR)/job_bad.yaml
	@$(call equiv_run,job_bad); \
	diff in/netlist_func.v bad/netlist_func.v | sed -n 's/^> *\(sg13g2_or2_1 [^ ]*\).*/equivalence: flipped AND to \1/p'; \
	grep -m1 'Verdict:' job_bad.out | sed 's/.*Verdict: //'; \
	grep -m2 'diagnosis: ' job_bad.out | sed 's/.*diagnosis: //'; \
	if [ $$status -eq 0 ]; then echo "equivalence: the proof passed a netlist with a flipped gate"; exit 1; fi; \
	if [ $$status -ne 1 ]; then tail -15 job_bad.out; echo "equivalence: no answer on the flipped gate (exit $$status)"; exit 1; fi; \
	echo "equivalence: the flipped gate is found, as it must be ($$seconds s)"
