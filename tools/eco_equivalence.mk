# ----------------------------------------------------------------------------
# eco_equivalence.mk    Revision netlists against their RTL with eqcheck
# ----------------------------------------------------------------------------

ECO_FLOW_DIR    ?= $(ECO_DIR)/flow
ECO_EQUIV_DIR   ?= $(ECO_DIR)/equiv
# Each step is meant to decide within a quarter of this budget, beside
# other runs too. No answer still fails.
ECO_EQUIV_WALL  ?= 2400
ECO_SETTINGS    ?= $(if $(filter peqt,$(DESIGN)),flow/settings_eco.tcl,$(DESIGN)/settings_eco.tcl)

# A revision's routed netlist is proved equal to its RTL in three steps,
# each a refinement, so that together they prove the whole: the routed
# netlist against the base's stitched netlist with the revision's kept
# modules put in (gate for gate outside them), that netlist against the
# same with the revision synthesis' input cones for the registers and
# clock gate enables below (cone for cone), and the latter against the
# revision's RTL with that synthesis' stages as hints. Without the second
# step the stages describe other multipliers than the netlist's, and the
# product registers are left to a search that ran out of its share of
# time under load.
ECO_CUT_REGISTERS ?= u_trainer\.g_lane\[[0-9]+\]\.u_lane\.product_(real|imag)\[[0-9]+\]

# The base synthesis built the enable of the AHB address gate with one
# gate that the ECO stages lack, and the stages then left the registers
# behind it (u_ahb.access_write and held_address) to a search that took
# up to the whole budget under load. The AHB's gates are taken, as their
# enables end at ports and AHB registers. Those of the core registers
# read the tap store, which the metal revisions keep as a module.
ECO_CUT_GATES     ?= u_ahb\..*\.u_cell

ECO_BASE_STAGES   ?= $(ECO_BASE_DIR)/1_synth.stages
eco_base_stitched := $(EQUIV_DIR)/in/netlist.v

# The metal-only revisions: base-m1 (base RTL and the fix) and eco-m1 (ECO
# RTL and the fix), named also as the metal stage names them (REVISION=base
# or eco). The patched sources, the metal stage's netlist and the
# proof's own synthesis of those sources lie in the folder of the revision
# that the metal change starts from.
M1_REVISION   ?= $(if $(REVISION),$(REVISION)-m1,base-m1)
M1_DIR        ?= $(if $(filter peqt,$(DESIGN)),build/m1,$(BUILD_DIR)/m1)
m1_start      := $(patsubst %-m1,%,$(M1_REVISION))
M1_SOURCE     ?= $(M1_DIR)/$(m1_start)/source
M1_FLOW_DIR   ?= $(M1_DIR)/$(m1_start)/flow
M1_NETLIST    ?= $(M1_FLOW_DIR)/12_final.v
M1_SYNTH_DIR  ?= $(M1_DIR)/$(m1_start)/synth
M1_EQUIV_DIR  ?= $(M1_DIR)/$(m1_start)/equiv

eco_base_stages = sed "s|^hints: .*|hints: ['in/base_stages']|"
eco_eco_stages  = cat

eco_setting = $(shell ECO_SETTINGS=$(ECO_SETTINGS) tclsh <<< 'source $$env(ECO_SETTINGS); puts [set $(1)]')

# Kept modules of a list in the settings, as path:module words
eco_kept = $(shell ECO_SETTINGS=$(ECO_SETTINGS) tclsh <<< \
  'source $$env(ECO_SETTINGS); puts [join [lmap entry [set $(1)] { join $$entry : }]]')
kept_path   = $(word 1,$(subst :, ,$(1)))
kept_module = $(word 2,$(subst :, ,$(1)))

eco_libs = $(foreach lib,$(call equiv_setting,slow_cell_lib) $(call equiv_setting,slow_macro_libs),--lib $(lib))

# Files of the design file $(1), below the root $(2)
eco_files = $$(python3 -c 'import json, sys; \
  print(" ".join(sys.argv[2] + "/" + path for path in json.load(open(sys.argv[1]))["files"]))' $(1) $(2))

# The reference netlist $(1) (its log and findings take the name) of the
# netlists $(2), with the flow's slow libraries and without the scan ports
eco_reference = $(FLOW_SYNTH_TOOL) ref --top $(call equiv_setting,design_top) $(eco_libs) \
  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) --threads $(EQUIV_THREADS) \
  --findings $(@D)/$(1).findings -o $@ $(2) > $(@D)/../$(1).log 2>&1 \
  || { tail -20 $(@D)/../$(1).log; exit 1; }

# The RTL reference $(1) of the design file $(2) below the root $(3)
eco_rtl_reference = $(FLOW_SYNTH_TOOL) ref --top $(call equiv_setting,design_top) -G LANES=$(call equiv_setting,lanes) \
  $(eco_libs) $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) --threads $(EQUIV_THREADS) \
  --findings $(@D)/$(1).findings -o $@ $(call eco_files,$(2),$(3)) > $(@D)/../$(1).log 2>&1 \
  || { tail -20 $(@D)/../$(1).log; exit 1; }

# ============================================================================
# Designs of a revision
# ============================================================================

# $(1) is the revision's prefix (ECO or M1), $(2) its list of kept
# modules in the settings. The base's stitched netlist is the start of
# every revision's proof, with the revision's kept modules, gates that
# synthesis makes of its RTL, on the nets of their ports there.
define eco_designs

$(1)_KEPT := $$(call eco_kept,$(2))

$$($(1)_EQUIV_DIR)/in/netlist_func.v: $$($(1)_NETLIST) tools/remove_ports.py
	@mkdir -p $$(@D)
	@python3 tools/remove_ports.py $$< $$@ $$(EQUIV_REMOVED)

$$($(1)_EQUIV_DIR)/in/ref.v: $$($(1)_SOURCE)/$$(DESIGN_FILE) tools/eco_equivalence.mk $$(FLOW_SETTINGS)
	@mkdir -p $$(@D)
	@$$(call eco_rtl_reference,ref,$$<,$$($(1)_SOURCE))

$$($(1)_EQUIV_DIR)/in/stages/ladder.txt: $$($(1)_SYNTH_DIR)/1_synth.v
	@rm -rf $$(@D)
	@mkdir -p $$($(1)_EQUIV_DIR)/in
	@cp -r $$($(1)_SYNTH_DIR)/1_synth.stages $$(@D)

$$($(1)_EQUIV_DIR)/in/base_stages/ladder.txt: $$(ECO_BASE_STAGES)/ladder.txt
	@rm -rf $$(@D)
	@mkdir -p $$($(1)_EQUIV_DIR)/in
	@cp -r $$(ECO_BASE_STAGES) $$(@D)

$$(foreach kept,$$($(1)_KEPT),$$($(1)_EQUIV_DIR)/stitched/$$(call kept_module,$$(kept)).ports): \
    $$($(1)_EQUIV_DIR)/stitched/%.ports: $$(eco_base_stitched) $$(ECO_BASE_DIR)/1_synth.hier.v \
    scripts/eco_port_nets.tcl scripts/eco_paths.tcl $$(ECO_SETTINGS)
	@mkdir -p $$(@D)
	@ECO_SETTINGS=$$(ECO_SETTINGS) FLOW_SETTINGS=$$(FLOW_SETTINGS) tclsh scripts/eco_port_nets.tcl \
	  $$(ECO_BASE_DIR)/1_synth.hier.v $$< $$@.new \
	  $$(call kept_path,$$(filter %:$$*,$$($(1)_KEPT))) $$*
	@mv $$@.new $$@

$$(foreach kept,$$($(1)_KEPT),$$($(1)_EQUIV_DIR)/stitched/$$(call kept_module,$$(kept)).v): \
    $$($(1)_EQUIV_DIR)/stitched/%.v: $$($(1)_SOURCE)/$$(DESIGN_FILE) $$(FLOW_SETTINGS) $$(ECO_SETTINGS)
	@mkdir -p $$(@D)
	@$$(FLOW_SYNTH_TOOL) --top $$* $$(eco_libs) --lef $$(call equiv_setting,tech_lef) --same-polarity --registers keep \
	  --threads $$(EQUIV_THREADS) -o $$@ $$(call eco_files,$$<,$$($(1)_SOURCE)) > $$(@D)/$$*.log 2>&1 \
	  || { tail -20 $$(@D)/$$*.log; exit 1; }

$$($(1)_EQUIV_DIR)/stitched/netlist.v: $$(eco_base_stitched) scripts/eco_reference.py $$($(1)_SOURCE)/$$(DESIGN_FILE) \
    $$(foreach kept,$$($(1)_KEPT),$$(addprefix $$($(1)_EQUIV_DIR)/stitched/$$(call kept_module,$$(kept)),.ports .v))
	@python3 scripts/eco_reference.py --netlist $$< $$(eco_libs) --out $$(@D)/top.v \
	  $$(foreach kept,$$($(1)_KEPT),--path $$(call kept_path,$$(kept)) --module $$(call kept_module,$$(kept)) \
	    --ports $$(@D)/$$(call kept_module,$$(kept)).ports --rtl $$($(1)_SOURCE)/rtl/$$(call kept_module,$$(kept)).sv)
	@cat $$(@D)/top.v $$(foreach kept,$$($(1)_KEPT),$$(@D)/$$(call kept_module,$$(kept)).v) > $$@

$$($(1)_EQUIV_DIR)/in/stitched_func.v: $$($(1)_EQUIV_DIR)/stitched/netlist.v tools/remove_ports.py
	@mkdir -p $$(@D)
	@python3 tools/remove_ports.py $$< $$@ $$(EQUIV_REMOVED)

$$($(1)_EQUIV_DIR)/in/stitched_ref.v: $$($(1)_EQUIV_DIR)/stitched/netlist.v $$(FLOW_SETTINGS)
	@mkdir -p $$(@D)
	@$$(call eco_reference,stitched_ref,$$<)

$$($(1)_EQUIV_DIR)/stitched/cut.v: $$($(1)_EQUIV_DIR)/stitched/netlist.v $$($(1)_SYNTH_DIR)/1_synth.v scripts/eco_cut.py \
    tools/eco_equivalence.mk
	@python3 scripts/eco_cut.py --netlist $$< --top $$(call equiv_setting,design_top) --donor $$($(1)_SYNTH_DIR)/1_synth.v \
	  --registers '$$(ECO_CUT_REGISTERS)' $$(eco_libs) --out $$@.cones
	@python3 scripts/eco_cut.py --netlist $$@.cones --top $$(call equiv_setting,design_top) --donor $$($(1)_SYNTH_DIR)/1_synth.v \
	  --registers '$$(ECO_CUT_GATES)' --pin GATE --prefix gate. $$(eco_libs) --out $$@.new && mv $$@.new $$@
	@rm -f $$@.cones

$$($(1)_EQUIV_DIR)/in/cut_func.v: $$($(1)_EQUIV_DIR)/stitched/cut.v tools/remove_ports.py
	@mkdir -p $$(@D)
	@python3 tools/remove_ports.py $$< $$@ $$(EQUIV_REMOVED)

$$($(1)_EQUIV_DIR)/in/cut_ref.v: $$($(1)_EQUIV_DIR)/stitched/cut.v $$(FLOW_SETTINGS)
	@mkdir -p $$(@D)
	@$$(call eco_reference,cut_ref,$$<)

# An XOR or XNOR in the input cone of a product register becomes its
# complement
$$($(1)_EQUIV_DIR)/bad/cones_func.v: $$($(1)_EQUIV_DIR)/in/stitched_func.v scripts/eco_cut.py
	@mkdir -p $$(@D)
	@python3 scripts/eco_cut.py --netlist $$< --top $$(call equiv_setting,design_top) --flip '$$(eco_cones_bad_register)' \
	  $$(eco_libs) --out $$@.new > $$(@D)/cones.gate && mv $$@.new $$@ || { cat $$(@D)/cones.gate; rm -f $$@.new; exit 1; }

# Sources that also change a second module
$$($(1)_EQUIV_DIR)/bad_source/$$(DESIGN_FILE): $$($(1)_SOURCE)/$$(DESIGN_FILE)
	@rm -rf $$($(1)_EQUIV_DIR)/bad_source
	@mkdir -p $$($(1)_EQUIV_DIR)
	@cp -r $$($(1)_SOURCE) $$($(1)_EQUIV_DIR)/bad_source
	@sed -i '$$(eco_bad_module_edit)' $$($(1)_EQUIV_DIR)/bad_source/$$(eco_bad_module_file)
	@if cmp -s $$($(1)_SOURCE)/$$(eco_bad_module_file) $$($(1)_EQUIV_DIR)/bad_source/$$(eco_bad_module_file); then \
	  echo "equivalence: no line of $$(eco_bad_module_file) found to change"; rm -f $$@; exit 1; \
	fi

$$($(1)_EQUIV_DIR)/in/bad_ref.v: $$($(1)_EQUIV_DIR)/bad_source/$$(DESIGN_FILE) $$(FLOW_SETTINGS)
	@mkdir -p $$(@D)
	@$$(call eco_rtl_reference,bad_ref,$$<,$$($(1)_EQUIV_DIR)/bad_source)

$(1)_routed_inputs   := $$(addprefix $$($(1)_EQUIV_DIR)/in/,stitched_ref.v base_stages/ladder.txt) \
                        tools/equivalence_job.tcl $$(DESIGN_FILE)
$(1)_cones_inputs    := $$(addprefix $$($(1)_EQUIV_DIR)/in/,cut_ref.v base_stages/ladder.txt) \
                        tools/equivalence_job.tcl $$(DESIGN_FILE)
$(1)_stitched_inputs := $$(addprefix $$($(1)_EQUIV_DIR)/in/,ref.v cut_func.v stages/ladder.txt) \
                        tools/equivalence_job.tcl $$(DESIGN_FILE)

endef

# ============================================================================
# Bad inputs
# ============================================================================

# An XOR or XNOR of this register's input cone is complemented, and the
# result port passes result_ready no longer
eco_cones_bad_register := u_trainer.g_lane[0].u_lane.product_real[20]
eco_bad_module_file    := rtl/peqt_result_port.sv
eco_bad_module_edit    := s/assign space = ~result_valid | result_ready;/assign space = ~result_valid;/

# The OR that adds the forced read to a bank's tap select becomes an AND
eco_bad_gate := u_tapstore.u_arbiter.eco_select_tap_0

$(ECO_EQUIV_DIR)/bad/netlist_func.v: $(ECO_EQUIV_DIR)/in/netlist_func.v
	@mkdir -p $(@D)
	@awk -v name='\\$(eco_bad_gate)' '$$1 == "sg13g2_or2_1" && $$2 == name { sub(/sg13g2_or2_1/, "sg13g2_and2_1"); done++ } \
	  { print } END { exit done != 1 }' $< > $@ \
	  || { echo "equivalence: no OR gate $(eco_bad_gate) found to change"; rm -f $@; exit 1; }

# The NOR outside the arbiter that drives its tap_request input becomes an
# OR, its output pin renamed; where repair made it a NOR with an inverted
# input (nor2b, as the one-lane routed recovery did), that input becomes a
# plain one too. The first AND gate of the netlist, used
# before, fed the derivative's regressor, where the proof ended with no
# answer (exit 2) in run r33; a gate at the arbiter's input shows at the
# bank pin registers.
eco_outside_port := tap_request

$(ECO_EQUIV_DIR)/bad/outside_func.v: $(ECO_EQUIV_DIR)/in/netlist_func.v $(ECO_FLOW_DIR)/13_eco.ports $(ECO_SETTINGS) \
    tools/eco_equivalence.mk
	@mkdir -p $(@D)
	@net=$$(awk '$$1 == "$(eco_outside_port)" { print $$2 }' $(ECO_FLOW_DIR)/13_eco.ports); \
	if [ -z "$$net" ]; then echo "equivalence: no net of the arbiter's $(eco_outside_port) in 13_eco.ports"; rm -f $@; exit 1; fi; \
	awk -v net="$$net" -v path='\\$(call eco_setting,eco_arbiter_path).' \
	  'BEGIN { escaped = "\\" net " " } \
	   $$1 ~ /^sg13g2_/ { type = $$1; name = $$2; start = NR } \
	   { lines[NR] = $$0 } \
	   (index($$0, ".Y(" net ")") || index($$0, ".Y(" escaped ")")) && type ~ /^sg13g2_nor2b?_[0-9]+$$/ && index(name, path) != 1 { gate = start; output = NR; found = name; kind = type } \
	   END { if (!gate) exit 1; \
	         last = gate; while (last < NR && lines[last] !~ /[)];[ \t]*$$/) last++; \
	         made = kind; sub(/nor2b?_/, "or2_", made); \
	         for (i = 1; i <= NR; i++) { if (i == gate) sub(kind, made, lines[i]); \
	                                     if (i >= gate && i <= last) { sub(/[.]B_N[(]/, ".B(", lines[i]); sub(/[.]Y[(]/, ".X(", lines[i]) } \
	                                     print lines[i] }; \
	         print "equivalence: " found " (" kind "), the NOR that drives the arbiter'"'"'s $(eco_outside_port) (" net "), made an OR" \
	           > "$(@D)/outside.gate" }' $< > $@ \
	  || { echo "equivalence: no NOR outside the arbiter drives $$net"; rm -f $@; exit 1; }

# The metal fix's AND takes clear_grant itself in place of the spare
# inverter's output, or its OR2 takes clear_grant through a new inverter,
# so that reads wait only while no clear is granted
m1_fix_gate := spare_[0-9]+_(and2|or2)_[0-9]+

$(M1_EQUIV_DIR)/bad/netlist_func.v: $(M1_EQUIV_DIR)/in/netlist_func.v scripts/eco_cut.py
	@mkdir -p $(@D)
	@python3 scripts/eco_cut.py --netlist $< --top $(call equiv_setting,design_top) --uninvert '$(m1_fix_gate)' \
	  $(eco_libs) --out $@.new > $(@D)/polarity.gate && mv $@.new $@ || { cat $(@D)/polarity.gate; rm -f $@.new; exit 1; }

# ============================================================================
# Revisions
# ============================================================================

ECO_SYNTH_DIR  = $(ECO_FLOW_DIR)
ECO_NETLIST    = $(ECO_FLOW_DIR)/12_final.v

$(eval $(call eco_designs,ECO,eco_kept_modules))
$(eval $(call eco_designs,M1,m1_kept_modules))

# The arbiter proof's reference: the base's routed netlist with the ECO
# RTL's arbiter in place of the arbiter's cells, on the nets of the ECO's
# ports
$(ECO_EQUIV_DIR)/arbiter/golden.v: $(ECO_BASE_DIR)/12_final.v $(ECO_FLOW_DIR)/13_eco.ports scripts/eco_reference.py \
    $(ECO_SOURCE)/$(DESIGN_FILE)
	@mkdir -p $(@D)
	@python3 scripts/eco_reference.py --netlist $< --ports $(ECO_FLOW_DIR)/13_eco.ports \
	  --path $(call eco_setting,eco_arbiter_path) --module $(call eco_setting,eco_arbiter_module) \
	  --rtl $(ECO_SOURCE)/rtl/$(call eco_setting,eco_arbiter_module).sv $(eco_libs) --out $@.new && mv $@.new $@

$(ECO_EQUIV_DIR)/in/arbiter_ref.v: $(ECO_EQUIV_DIR)/arbiter/golden.v $(ECO_SOURCE)/$(DESIGN_FILE) $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@$(call eco_reference,arbiter_ref,$< $(ECO_SOURCE)/rtl/$(call eco_setting,eco_arbiter_module).sv)

eco_arbiter_inputs  := $(addprefix $(ECO_EQUIV_DIR)/in/,arbiter_ref.v stages/ladder.txt) \
                       tools/equivalence_job.tcl $(DESIGN_FILE)

# The proof's own synthesis of the metal revision's sources, whose stages
# and product cones the cones and stitched steps take. The make that runs
# it has that folder for its flow and takes the flow's own rule.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(M1_SYNTH_DIR)))
$(M1_SYNTH_DIR)/1_synth.v: $(M1_SOURCE)/$(DESIGN_FILE)
	@$(MAKE) --no-print-directory FLOW_DIR=$(M1_SYNTH_DIR) FLOW_THREADS=4 \
	  FLOW_RTL="$(call eco_files,$(M1_SOURCE)/$(DESIGN_FILE),$(M1_SOURCE))" synth
endif

m1-proof-synth: $(M1_SYNTH_DIR)/1_synth.v

# ============================================================================
# Proofs
# ============================================================================

# $(1) job, $(2) reference, $(3) netlist, $(4) hints, $(5) what the proof
# shows. Only exit 0 passes, as 2 (no answer) can hide a real difference.
eco_equiv_pass = set -o pipefail; $(equiv_job) in/$(2) $(3) in/stages $(1) | $(eco_$(4)) > $(EQUIV_DIR)/$(1).yaml; \
  $(call equiv_run,$(1)); \
  if [ $$status -ne 0 ]; then \
    tail -15 $(1).out; echo "equivalence: failed with exit $$status after $$seconds s of $(EQUIV_WALL)"; exit 1; \
  fi; \
  grep -m1 'Verdict:' $(1).out | sed 's/.*Verdict: //'; \
  echo "equivalence: $(5) ($$seconds s of $(EQUIV_WALL))"

# $(1) job, $(2) reference, $(3) netlist, $(4) hints, $(5) the bad input.
# The proof must end in exit 1, a difference found.
eco_equiv_fail = set -o pipefail; $(equiv_job) in/$(2) $(3) in/stages $(1) | $(eco_$(4)) \
    > $(EQUIV_DIR)/$(1).yaml; \
  $(call equiv_run,$(1)); \
  echo "equivalence: $(5)"; \
  grep -m1 'Verdict:' $(1).out | sed 's/.*Verdict: //'; \
  grep -m2 'diagnosis: ' $(1).out | sed 's/.*diagnosis: //' | cut -c1-240; \
  if [ $$status -eq 0 ]; then echo "equivalence: the proof passed $(5)"; exit 1; fi; \
  if [ $$status -ne 1 ]; then tail -15 $(1).out; echo "equivalence: no answer on $(5) (exit $$status)"; exit 1; fi; \
  echo "equivalence: the difference is found, as it must be ($$seconds s)"

# $(1) the revision's source root, $(2) its modules that may differ from
# the base's
eco_sources_check = python3 scripts/eco_sources.py --base $(DESIGN_FILE) --base-root . \
  --eco $(1)/$(DESIGN_FILE) --eco-root $(1) $(foreach module,$(2),--module $(module))

# $(1) the revision's source root, $(2) its modules, $(3) the log. The
# check must refuse the sources for the result port.
eco_sources_refuse = if $(call eco_sources_check,$(1),$(2)) > $(3); then \
    cat $(3); echo "eco_sources: sources that change $(eco_bad_module_file) too passed"; exit 1; \
  fi; \
  grep '^FAIL' $(3); \
  grep -q '^FAIL module $(basename $(notdir $(eco_bad_module_file))) ' $(3) \
    || { echo "eco_sources: the changed sources failed for another reason"; exit 1; }; \
  echo "eco_sources: sources that change $(eco_bad_module_file) too are refused, as they must be"

eco_source_modules = $(foreach kept,$(ECO_KEPT),$(call kept_module,$(kept)))
m1_source_modules  = $(call eco_setting,m1_source_modules_$(subst -,_,$(M1_REVISION)))

.PHONY: eco-equivalence eco-equivalence-bad eco-equivalence-routed eco-equivalence-cones eco-equivalence-stitched \
  eco-sources eco-equivalence-routed-bad eco-equivalence-outside-bad eco-equivalence-cones-bad \
  eco-equivalence-stitched-bad eco-sources-bad eco-equivalence-arbiter eco-equivalence-arbiter-bad \
  m1-proof-synth m1-equivalence m1-equivalence-bad m1-equivalence-routed m1-equivalence-cones \
  m1-equivalence-stitched m1-sources m1-equivalence-routed-bad m1-equivalence-cones-bad \
  m1-equivalence-stitched-bad m1-sources-bad

# The base's job and run, in the revision's folder
eco_proofs := eco-equivalence-routed eco-equivalence-cones eco-equivalence-stitched eco-equivalence-routed-bad \
  eco-equivalence-outside-bad eco-equivalence-cones-bad eco-equivalence-stitched-bad eco-equivalence-arbiter \
  eco-equivalence-arbiter-bad
m1_proofs  := m1-equivalence-routed m1-equivalence-cones m1-equivalence-stitched m1-equivalence-routed-bad \
  m1-equivalence-cones-bad m1-equivalence-stitched-bad
$(eco_proofs): EQUIV_DIR = $(ECO_EQUIV_DIR)
$(m1_proofs): EQUIV_DIR = $(M1_EQUIV_DIR)
$(eco_proofs) $(m1_proofs): EQUIV_WALL = $(ECO_EQUIV_WALL)

# The ECO revision
eco-equivalence: eco-equivalence-routed eco-equivalence-cones eco-equivalence-stitched eco-sources

eco-equivalence-bad: eco-equivalence-routed-bad eco-equivalence-outside-bad eco-equivalence-cones-bad \
  eco-equivalence-stitched-bad eco-sources-bad

eco-equivalence-routed: $(ECO_EQUIV_DIR)/in/netlist_func.v $(ECO_routed_inputs)
	@$(call eco_equiv_pass,routed,stitched_ref.v,in/netlist_func.v,base_stages,the ECO's routed netlist equals the base's stitched netlist with the ECO arbiter)

eco-equivalence-cones: $(ECO_EQUIV_DIR)/in/stitched_func.v $(ECO_cones_inputs)
	@$(call eco_equiv_pass,cones,cut_ref.v,in/stitched_func.v,base_stages,the base's stitched netlist with the ECO arbiter equals it with the ECO synthesis' product cones and gate enables)

eco-equivalence-stitched: $(ECO_stitched_inputs)
	@$(call eco_equiv_pass,stitched,ref.v,in/cut_func.v,eco_stages,the base's stitched netlist with the ECO arbiter and the ECO synthesis' cones equals the ECO RTL)

# The ECO sources differ from the base's in the arbiter alone, which the
# stitched netlist takes from the ECO
eco-sources: $(ECO_SOURCE)/$(DESIGN_FILE) scripts/eco_sources.py
	@$(call eco_sources_check,$(ECO_SOURCE),$(eco_source_modules))

eco-equivalence-routed-bad: $(ECO_EQUIV_DIR)/bad/netlist_func.v $(ECO_routed_inputs)
	@$(call eco_equiv_fail,routed_bad,stitched_ref.v,bad/netlist_func.v,base_stages,a routed netlist with $(eco_bad_gate) made an AND)

eco-equivalence-outside-bad: $(ECO_EQUIV_DIR)/bad/outside_func.v $(ECO_routed_inputs)
	@cat $(ECO_EQUIV_DIR)/bad/outside.gate
	@$(call eco_equiv_fail,outside_bad,stitched_ref.v,bad/outside_func.v,base_stages,a routed netlist with a gate outside the arbiter changed)

eco-equivalence-cones-bad: $(ECO_EQUIV_DIR)/bad/cones_func.v $(ECO_cones_inputs)
	@cat $(ECO_EQUIV_DIR)/bad/cones.gate
	@$(call eco_equiv_fail,cones_bad,cut_ref.v,bad/cones_func.v,base_stages,a stitched netlist with a gate of a product cone changed)

eco-equivalence-stitched-bad: $(ECO_EQUIV_DIR)/in/bad_ref.v $(ECO_stitched_inputs)
	@$(call eco_equiv_fail,stitched_bad,bad_ref.v,in/cut_func.v,eco_stages,ECO sources that change $(eco_bad_module_file) too)

eco-sources-bad: $(ECO_EQUIV_DIR)/bad_source/$(DESIGN_FILE) scripts/eco_sources.py
	@$(call eco_sources_refuse,$(ECO_EQUIV_DIR)/bad_source,$(eco_source_modules),$(ECO_EQUIV_DIR)/bad_source.log)

# The ECO's routed netlist against the base's routed netlist with the ECO
# RTL's arbiter, which shows that the layout changed the arbiter alone
eco-equivalence-arbiter: $(ECO_EQUIV_DIR)/in/netlist_func.v $(eco_arbiter_inputs)
	@$(call eco_equiv_pass,arbiter,arbiter_ref.v,in/netlist_func.v,eco_stages,the ECO's routed netlist equals the base's with the ECO RTL arbiter)

eco-equivalence-arbiter-bad: $(ECO_EQUIV_DIR)/bad/netlist_func.v $(eco_arbiter_inputs)
	@$(call eco_equiv_fail,arbiter_bad,arbiter_ref.v,bad/netlist_func.v,eco_stages,a routed netlist with $(eco_bad_gate) made an AND)

# The metal revision M1_REVISION
m1-equivalence: m1-equivalence-routed m1-equivalence-cones m1-equivalence-stitched m1-sources

m1-equivalence-bad: m1-equivalence-routed-bad m1-equivalence-cones-bad m1-equivalence-stitched-bad m1-sources-bad

m1-equivalence-routed: $(M1_EQUIV_DIR)/in/netlist_func.v $(M1_routed_inputs)
	@$(call eco_equiv_pass,routed,stitched_ref.v,in/netlist_func.v,base_stages,the $(M1_REVISION) routed netlist equals the base's stitched netlist with the patched tap store)

m1-equivalence-cones: $(M1_EQUIV_DIR)/in/stitched_func.v $(M1_cones_inputs)
	@$(call eco_equiv_pass,cones,cut_ref.v,in/stitched_func.v,base_stages,the base's stitched netlist with the patched tap store equals it with the $(M1_REVISION) synthesis' product cones and gate enables)

m1-equivalence-stitched: $(M1_stitched_inputs)
	@$(call eco_equiv_pass,stitched,ref.v,in/cut_func.v,eco_stages,the base's stitched netlist with the patched tap store and the $(M1_REVISION) synthesis' cones equals the $(M1_REVISION) RTL)

m1-sources: $(M1_SOURCE)/$(DESIGN_FILE) scripts/eco_sources.py
	@$(call eco_sources_check,$(M1_SOURCE),$(m1_source_modules))

m1-equivalence-routed-bad: $(M1_EQUIV_DIR)/bad/netlist_func.v $(M1_routed_inputs)
	@cat $(M1_EQUIV_DIR)/bad/polarity.gate
	@$(call eco_equiv_fail,routed_bad,stitched_ref.v,bad/netlist_func.v,base_stages,a $(M1_REVISION) routed netlist whose fix takes clear_grant uninverted)

m1-equivalence-cones-bad: $(M1_EQUIV_DIR)/bad/cones_func.v $(M1_cones_inputs)
	@cat $(M1_EQUIV_DIR)/bad/cones.gate
	@$(call eco_equiv_fail,cones_bad,cut_ref.v,bad/cones_func.v,base_stages,a stitched netlist with a gate of a product cone changed)

m1-equivalence-stitched-bad: $(M1_EQUIV_DIR)/in/bad_ref.v $(M1_stitched_inputs)
	@$(call eco_equiv_fail,stitched_bad,bad_ref.v,in/cut_func.v,eco_stages,$(M1_REVISION) sources that change $(eco_bad_module_file) too)

m1-sources-bad: $(M1_EQUIV_DIR)/bad_source/$(DESIGN_FILE) scripts/eco_sources.py
	@$(call eco_sources_refuse,$(M1_EQUIV_DIR)/bad_source,$(m1_source_modules),$(M1_EQUIV_DIR)/bad_source.log)
