# ----------------------------------------------------------------------------
# eco_equivalence.mk    ECO layout netlist against the ECO RTL with eqcheck
# ----------------------------------------------------------------------------

ECO_FLOW_DIR    ?= build/eco/flow
ECO_EQUIV_DIR   ?= build/eco/equiv
ECO_EQUIV_WALL  ?= 2400
ECO_SETTINGS    ?= flow/settings_eco.tcl

# The routed netlist outside the arbiter keeps the base synthesis' names,
# so its proof against the ECO RTL takes the base's stages as hints. With
# the ECO's stages among them, alone or after the base's, 33 to 96 points
# of the scalar multiplier stayed undecided after 600 to 3600 s; with the
# base's alone the proof ended in 580 s on the first layout, and on the
# final one left 31 points undecided after 1,193 s while two sign-off runs
# shared the machine, so the budget is twice that.
ECO_BASE_STAGES ?= $(ECO_BASE_DIR)/1_synth.stages

eco_base_stages = sed "s|^hints: .*|hints: ['in/base_stages']|"
eco_eco_stages  = cat

eco_setting = $(shell ECO_SETTINGS=$(ECO_SETTINGS) tclsh <<< 'source $$env(ECO_SETTINGS); puts [set $(1)]')

# ============================================================================
# Designs
# ============================================================================

$(ECO_EQUIV_DIR)/in/netlist_func.v: $(ECO_FLOW_DIR)/12_final.v tools/remove_ports.py
	@mkdir -p $(@D)
	@python3 tools/remove_ports.py $< $@ $(EQUIV_REMOVED)

# The ECO RTL, as the base's proof takes the base RTL
$(ECO_EQUIV_DIR)/in/ref.v: $(ECO_SOURCE)/design.json tools/eco_equivalence.mk $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@$(FLOW_SYNTH_TOOL) ref --top $(call equiv_setting,design_top) -G LANES=$(call equiv_setting,lanes) \
	  $(foreach lib,$(call equiv_setting,slow_cell_lib) $(call equiv_setting,slow_macro_libs),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	  --findings $(@D)/ref.findings -o $@ $$($(eco_rtl_files)) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/ref.log; exit 1; }

# The base's routed netlist with the ECO RTL's arbiter in place of the
# arbiter's cells, on the nets of the ECO's ports
$(ECO_EQUIV_DIR)/arbiter/golden.v: $(ECO_BASE_DIR)/12_final.v $(ECO_FLOW_DIR)/13_eco.ports scripts/eco_reference.py
	@mkdir -p $(@D)
	@python3 scripts/eco_reference.py --netlist $< --ports $(ECO_FLOW_DIR)/13_eco.ports \
	  --path $(call eco_setting,eco_arbiter_path) --module $(call eco_setting,eco_arbiter_module) \
	  $(foreach lib,$(call equiv_setting,slow_cell_lib) $(call equiv_setting,slow_macro_libs),--lib $(lib)) \
	  --out $@.new && mv $@.new $@

$(ECO_EQUIV_DIR)/in/arbiter_ref.v: $(ECO_EQUIV_DIR)/arbiter/golden.v $(ECO_SOURCE)/design.json $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@$(FLOW_SYNTH_TOOL) ref --top $(call equiv_setting,design_top) \
	  $(foreach lib,$(call equiv_setting,slow_cell_lib) $(call equiv_setting,slow_macro_libs),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	  --findings $(@D)/arbiter_ref.findings -o $@ $< $(ECO_SOURCE)/rtl/$(call eco_setting,eco_arbiter_module).sv \
	  > $(ECO_EQUIV_DIR)/arbiter_ref.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/arbiter_ref.log; exit 1; }

$(ECO_EQUIV_DIR)/in/stages/ladder.txt: $(ECO_FLOW_DIR)/1_synth.v
	@rm -rf $(@D)
	@mkdir -p $(ECO_EQUIV_DIR)/in
	@cp -r $(ECO_FLOW_DIR)/1_synth.stages $(@D)

$(ECO_EQUIV_DIR)/in/base_stages/ladder.txt: $(ECO_BASE_STAGES)/ladder.txt
	@rm -rf $(@D)
	@mkdir -p $(ECO_EQUIV_DIR)/in
	@cp -r $(ECO_BASE_STAGES) $(@D)

# The OR that adds the forced read to a bank's tap select becomes an AND
eco_bad_gate := u_tapstore.u_arbiter.eco_select_tap_0

$(ECO_EQUIV_DIR)/bad/netlist_func.v: $(ECO_EQUIV_DIR)/in/netlist_func.v
	@mkdir -p $(@D)
	@awk -v name='\\$(eco_bad_gate)' '$$1 == "sg13g2_or2_1" && $$2 == name { sub(/sg13g2_or2_1/, "sg13g2_and2_1"); done++ } \
	  { print } END { exit done != 1 }' $< > $@ \
	  || { echo "equivalence: no OR gate $(eco_bad_gate) found to change"; rm -f $@; exit 1; }

eco_equiv_inputs   := $(addprefix $(ECO_EQUIV_DIR)/in/,ref.v base_stages/ladder.txt) \
                      tools/equivalence_job.tcl design.json
eco_arbiter_inputs := $(addprefix $(ECO_EQUIV_DIR)/in/,arbiter_ref.v stages/ladder.txt) \
                      tools/equivalence_job.tcl design.json

# ============================================================================
# Proofs
# ============================================================================

# $(1) job, $(2) reference, $(3) netlist, $(4) hints, $(5) what the proof
# shows. Only exit 0 passes, as 2 (no answer) can hide a real difference.
eco_equiv_pass = set -o pipefail; $(equiv_job) in/$(2) $(3) in/stages $(1) | $(eco_$(4)) > $(ECO_EQUIV_DIR)/$(1).yaml; \
  $(call equiv_run,$(1)); \
  if [ $$status -ne 0 ]; then \
    tail -15 $(1).out; echo "equivalence: failed with exit $$status after $$seconds s"; exit 1; \
  fi; \
  grep -m1 'Verdict:' $(1).out | sed 's/.*Verdict: //'; \
  echo "equivalence: $(5) ($$seconds s)"

# $(1) job, $(2) reference, $(3) hints. The proof must end in exit 1, a
# difference found.
eco_equiv_fail = set -o pipefail; $(equiv_job) in/$(2) bad/netlist_func.v in/stages $(1) | $(eco_$(3)) \
    > $(ECO_EQUIV_DIR)/$(1).yaml; \
  $(call equiv_run,$(1)); \
  echo "equivalence: $(eco_bad_gate) made an AND"; \
  grep -m1 'Verdict:' $(1).out | sed 's/.*Verdict: //'; \
  grep -m2 'diagnosis: ' $(1).out | sed 's/.*diagnosis: //'; \
  if [ $$status -eq 0 ]; then echo "equivalence: the proof passed a netlist with a changed ECO gate"; exit 1; fi; \
  if [ $$status -ne 1 ]; then tail -15 $(1).out; echo "equivalence: no answer on the changed gate (exit $$status)"; exit 1; fi; \
  echo "equivalence: the changed ECO gate is found, as it must be ($$seconds s)"

.PHONY: eco-equivalence eco-equivalence-bad eco-equivalence-arbiter eco-equivalence-arbiter-bad

# The base's job and run, in the ECO's folder
eco_proofs := eco-equivalence eco-equivalence-bad eco-equivalence-arbiter eco-equivalence-arbiter-bad
$(eco_proofs): EQUIV_DIR = $(ECO_EQUIV_DIR)
$(eco_proofs): EQUIV_WALL = $(ECO_EQUIV_WALL)

# The ECO's routed netlist against the ECO RTL
eco-equivalence: $(ECO_EQUIV_DIR)/in/netlist_func.v $(eco_equiv_inputs)
	@$(call eco_equiv_pass,job,ref.v,in/netlist_func.v,base_stages,the ECO's routed netlist equals the ECO RTL)

eco-equivalence-bad: $(ECO_EQUIV_DIR)/bad/netlist_func.v $(eco_equiv_inputs)
	@$(call eco_equiv_fail,job_bad,ref.v,base_stages)

# The ECO's routed netlist against the base's with the ECO RTL's arbiter,
# which proves the change made on the layout and leaves the rest to the
# base's own proof
eco-equivalence-arbiter: $(ECO_EQUIV_DIR)/in/netlist_func.v $(eco_arbiter_inputs)
	@$(call eco_equiv_pass,arbiter,arbiter_ref.v,in/netlist_func.v,eco_stages,the ECO's routed netlist equals the base's with the ECO RTL arbiter)

eco-equivalence-arbiter-bad: $(ECO_EQUIV_DIR)/bad/netlist_func.v $(eco_arbiter_inputs)
	@$(call eco_equiv_fail,arbiter_bad,arbiter_ref.v,eco_stages)
