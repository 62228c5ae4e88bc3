# ----------------------------------------------------------------------------
# Makefile    Build, flow and check targets of peqt
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:

# ============================================================================
# Flow
# ============================================================================

include tools/flow.mk

# The released one-lane block is the default. DESIGN=peqt2 builds the
# two-lane derivative from its own design file and settings, in build/peqt2.
DESIGN ?= peqt
ifeq ($(DESIGN),peqt)
DESIGN_FILE    ?= design.json
BUILD_DIR      ?= build
FLOW_SETTINGS  ?= flow/settings.tcl
ROUTE_SETTINGS ?= flow/settings_route.tcl
else
DESIGN_FILE    ?= $(DESIGN)/design.json
BUILD_DIR      ?= build/$(DESIGN)
FLOW_SETTINGS  ?= $(DESIGN)/settings.tcl
ROUTE_SETTINGS ?= $(DESIGN)/settings_route.tcl
endif

FLOW_DIR      ?= $(BUILD_DIR)/flow
FLOW_THREADS  ?= 8

# Sources in the design file's order, else the package first and the rest of rtl/
FLOW_RTL ?= $(shell if [ -f $(DESIGN_FILE) ]; then \
                python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'; \
              else \
                echo rtl/peqt_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/peqt_pkg.sv$$'); \
              fi)

FLOW_SDC_FUNC  := constraints/peqt_func.sdc
FLOW_SDC_SHIFT := constraints/peqt_shift.sdc
FLOW_COMMON    := flow/open.tcl tools/flow.mk $(FLOW_PNR_HOOK)

flow_env = FLOW_DIR=$(FLOW_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOK=$(FLOW_PNR_HOOK)

# ----------------------------------------------------------------------------
# Inputs of each stage; a stage is redone when their content changes
# ----------------------------------------------------------------------------

flow_inputs_1_synth     := $(FLOW_RTL) $(FLOW_SDC_FUNC) tools/synth.tcl tools/flow.mk
flow_inputs_2_floorplan := $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/spares.tcl $(FLOW_COMMON)
flow_inputs_3_pdn       := $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.regions flow/pdn.tcl $(FLOW_COMMON)
flow_inputs_4_scan      := $(FLOW_DIR)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON)
flow_inputs_5_gplace    := $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/1_synth.hier.v scripts/eco_paths.tcl flow/gplace.tcl $(FLOW_SDC_FUNC) $(FLOW_COMMON)
flow_inputs_6_stitch    := $(FLOW_DIR)/5_gplace.odb flow/stitch.tcl $(FLOW_SDC_FUNC) $(FLOW_COMMON)
flow_inputs_7_repair    := $(FLOW_DIR)/6_stitch.odb $(FLOW_DIR)/1_synth.hier.v scripts/eco_paths.tcl flow/repair.tcl $(FLOW_SDC_FUNC) $(FLOW_COMMON)
flow_inputs_8_detail    := $(FLOW_DIR)/7_repair.odb flow/detail.tcl $(FLOW_SDC_FUNC) $(FLOW_COMMON)

# Sections of the settings file that each stage reads
flow_sections_1_synth     := Synthesis
flow_sections_2_floorplan := Floorplan
flow_sections_3_pdn       := Power grid
flow_sections_4_scan      := Scan
flow_sections_5_gplace    := Placement
flow_sections_6_stitch    := Scan
flow_sections_7_repair    := Repair
flow_sections_8_detail    := Placement|Repair

# Prints the named sections of the settings file, and the first one, which
# every stage reads
flow_settings_sections = awk -v wanted='$(1)' \
  'BEGIN { n = split(wanted, names, "|") } \
   /^\# =+$$/ { rule = 1; next } \
   rule && /^\# / { title = substr($$0, 3); if (first == "") first = title; rule = 0; next } \
   { rule = 0; keep = (title == first); for (i = 1; i <= n; i++) if (title == names[i]) keep = 1 } \
   keep { print }' $(FLOW_SETTINGS)

flow_script_2_floorplan := flow/floorplan.tcl
flow_script_3_pdn       := flow/pdn.tcl
flow_script_4_scan      := flow/scan.tcl
flow_script_5_gplace    := flow/gplace.tcl
flow_script_6_stitch    := flow/stitch.tcl
flow_script_7_repair    := flow/repair.tcl
flow_script_8_detail    := flow/detail.tcl

FLOW_PNR_STAGES := 2_floorplan 3_pdn 4_scan 5_gplace 6_stitch 7_repair 8_detail

# The stamp holds a hash of the inputs and the tool versions. It is rewritten
# only when that hash changes, so its date moves only with the content.
$(FLOW_DIR)/stamps/%.sha: FLOW_FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(flow_inputs_$*); $(call flow_settings_sections,$(flow_sections_$*)); \
	   echo "$(flow_tool_versions)"; echo "$(FLOW_RTL)"; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# Each stamp needs its inputs built first
$(foreach stage,1_synth $(FLOW_PNR_STAGES),$(eval $(FLOW_DIR)/stamps/$(stage).sha: $(flow_inputs_$(stage)) $(FLOW_SETTINGS)))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/1_synth.sha
	@echo "flow: synthesis"
	@$(flow_env) FLOW_STAGE_DIR=$(FLOW_DIR) FLOW_RTL_FILES="$(FLOW_RTL)" \
	  $(flow_synth_command) > $(FLOW_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }

# Files that a stage writes beside its database, named so that a parallel
# make waits for the stage
$(FLOW_DIR)/1_synth.hier.v $(FLOW_DIR)/1_synth.stages: $(FLOW_DIR)/1_synth.v ;
$(FLOW_DIR)/2_floorplan.regions $(FLOW_DIR)/2_floorplan.spares: $(FLOW_DIR)/2_floorplan.odb ;
$(FLOW_DIR)/6_stitch.chains: $(FLOW_DIR)/6_stitch.odb ;

# Sign-off reads the synthesized netlist under its own name
$(FLOW_DIR)/synth/$(DESIGN).v: $(FLOW_DIR)/1_synth.v
	@mkdir -p $(@D)
	@cp $< $@

define flow_pnr_rule
$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(FLOW_DIR)/stamps/$(1).sha
	@echo "flow: $(1)"
	@$(flow_env) $(flow_pnr_command) $(flow_script_$(1)) > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef
$(foreach stage,$(FLOW_PNR_STAGES),$(eval $(call flow_pnr_rule,$(stage))))

# ----------------------------------------------------------------------------
# Placed timing, by mode
# ----------------------------------------------------------------------------

FLOW_MODES := func shift

$(FLOW_DIR)/8_detail.%.summary: $(FLOW_DIR)/8_detail.odb flow/timing.tcl $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(FLOW_COMMON) $(FLOW_SETTINGS)
	@echo "flow: timing $*"
	@$(flow_env) TIMING_STAGE=8_detail TIMING_MODE=$* $(flow_pnr_command) flow/timing.tcl \
	  > $(FLOW_DIR)/8_detail.$*.log 2>&1 || { tail -20 $(FLOW_DIR)/8_detail.$*.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Density and global-route congestion by region
# ----------------------------------------------------------------------------

$(FLOW_DIR)/8_detail.congestion: $(FLOW_DIR)/8_detail.odb flow/congestion.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)
	@echo "flow: congestion"
	@$(flow_env) $(flow_pnr_command) flow/congestion.tcl > $(FLOW_DIR)/8_detail.congestion.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/8_detail.congestion.log; exit 1; }
	@touch $@

$(FLOW_DIR)/8_detail.regions.rst: $(FLOW_DIR)/8_detail.congestion $(FLOW_DIR)/8_detail.def scripts/region_report.py
	@python3 scripts/region_report.py $(FLOW_DIR)/8_detail.def $(FLOW_DIR)/2_floorplan.regions $< \
	  $$(FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh <<< 'source $$env(FLOW_SETTINGS); puts "$$cell_lef $$macro_lefs"') > $@
	@cat $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

FLOW_PICTURE_RESOLUTION ?= 3.5

# The grid shows its layers, placements show cells and blockages alone
flow_picture_layers = $(if $(findstring pdn,$(1)),all,none)

$(FLOW_DIR)/pictures/%.png: $(FLOW_DIR)/%.def scripts/picture.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION) PICTURE_LAYERS=$(call flow_picture_layers,$*) \
	  openroad -no_splash -exit scripts/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	@test -s $@ || { echo "flow: no picture written for $<"; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn scan gplace stitch repair place flow-timing flow-report flow-pictures flow flow-clean FLOW_FORCE

synth:     $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/synth/$(DESIGN).v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
scan:      $(FLOW_DIR)/4_scan.odb
gplace:    $(FLOW_DIR)/5_gplace.odb
stitch:    $(FLOW_DIR)/6_stitch.odb
repair:    $(FLOW_DIR)/7_repair.odb
place:     $(FLOW_DIR)/8_detail.odb

flow-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/8_detail.$(mode).summary)

flow-report: $(FLOW_DIR)/8_detail.regions.rst

flow-pictures: $(foreach stage,2_floorplan 3_pdn 5_gplace 8_detail,$(FLOW_DIR)/pictures/$(stage).png)

flow: place flow-timing flow-report flow-pictures

flow-clean:
	rm -rf $(FLOW_DIR)

FLOW_FORCE:

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOW_CHECK_DIR := $(FLOW_DIR)/checks

# Check a layout: $(1) DEF, $(2) level, $(3) log
flow_check_layout = FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(1) CHECK_LEVEL=$(2) \
  openroad -no_splash -exit scripts/check_layout.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(FAIL|LAYOUT CHECK)' $(3); \
  grep -q '^LAYOUT CHECK PASSED' $(3) && [ $$status -eq 0 ]

# Check the constraints of a mode: $(1) DEF, $(2) SDC, $(3) log
flow_check_constraints = FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(1) CHECK_SDC=$(2) \
  openroad -no_splash -exit scripts/check_constraints.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(FAIL|CONSTRAINT CHECK)' $(3); \
  grep -q '^CONSTRAINT CHECK PASSED' $(3) && [ $$status -eq 0 ]

.PHONY: ci-flow ci-floorplan-check ci-floorplan-check-bad ci-constraints-check-bad

# Flow through global placement and stitching, with both modes' constraints
# and the macro and supply checks on the stitched layout
ci-flow: $(FLOW_DIR)/6_stitch.def
	@mkdir -p $(FLOW_CHECK_DIR)
	@$(call flow_check_constraints,$<,$(FLOW_SDC_FUNC),$(FLOW_CHECK_DIR)/ci-func.log)
	@$(call flow_check_constraints,$<,$(FLOW_SDC_SHIFT),$(FLOW_CHECK_DIR)/ci-shift.log)
	@$(call flow_check_layout,$<,stitched,$(FLOW_CHECK_DIR)/ci-layout.log)

# Floorplan and scan targets on the placed design, then the same check on a
# copy with one bank flipped, on one with the spine narrowed and on one with
# a spare input untied, which it must refuse
ci-floorplan-check: $(FLOW_DIR)/8_detail.def
	@mkdir -p $(FLOW_CHECK_DIR)
	@$(call flow_check_layout,$<,detailed,$(FLOW_CHECK_DIR)/layout.log)
	@$(MAKE) --no-print-directory ci-floorplan-check-bad

ci-floorplan-check-bad: $(FLOW_DIR)/8_detail.def
	@mkdir -p $(FLOW_CHECK_DIR)
	@awk '!done && /u_gain_bank\.u_sram / && / FS / { sub(/ FS /, " N "); done = 1 } { print }' $< \
	  > $(FLOW_CHECK_DIR)/flipped.def
	@if cmp -s $< $(FLOW_CHECK_DIR)/flipped.def; then echo "ci: no bank found to flip"; exit 1; fi
	@if $(call flow_check_layout,$(FLOW_CHECK_DIR)/flipped.def,detailed,$(FLOW_CHECK_DIR)/flipped.log); then \
	  echo "ci: the check passed a layout with a flipped bank"; exit 1; \
	fi
	@grep -q '^FAIL macro/pins/.*u_gain_bank' $(FLOW_CHECK_DIR)/flipped.log \
	  || { echo "ci: the flipped bank failed for another reason"; exit 1; }
	@echo "ci: the flipped bank is refused, as it must be"
	@awk '!done && /g_bank\\\[1\\\]\.u_tap_bank\.u_sram RM_/ { for (i = 1; i < NF; i++) if ($$i == "FIXED") { $$(i + 2) -= 120000; done = 1 } } { print }' $< \
	  > $(FLOW_CHECK_DIR)/narrowed.def
	@if cmp -s $< $(FLOW_CHECK_DIR)/narrowed.def; then echo "ci: no bank found to move"; exit 1; fi
	@if $(call flow_check_layout,$(FLOW_CHECK_DIR)/narrowed.def,detailed,$(FLOW_CHECK_DIR)/narrowed.log); then \
	  echo "ci: the check passed a layout with a narrowed spine"; exit 1; \
	fi
	@grep -q '^FAIL channel/spine' $(FLOW_CHECK_DIR)/narrowed.log \
	  || { echo "ci: the narrowed spine failed for another reason"; exit 1; }
	@echo "ci: the narrowed spine is refused, as it must be"
	@sed 's/ ( spare_000_nand2_0 A )//' $< > $(FLOW_CHECK_DIR)/untied.def
	@if cmp -s $< $(FLOW_CHECK_DIR)/untied.def; then echo "ci: no spare input found to untie"; exit 1; fi
	@if $(call flow_check_layout,$(FLOW_CHECK_DIR)/untied.def,detailed,$(FLOW_CHECK_DIR)/untied.log); then \
	  echo "ci: the check passed a layout with a spare input untied"; exit 1; \
	fi
	@grep -q '^FAIL spares/inputs: .* 1 unconnected' $(FLOW_CHECK_DIR)/untied.log \
	  || { echo "ci: the untied spare input failed for another reason"; exit 1; }
	@echo "ci: the untied spare input is refused, as it must be"

# The constraint check on a copy of the functional SDC with one port
# misspelt, which it must refuse
ci-constraints-check-bad: $(FLOW_DIR)/6_stitch.def
	@mkdir -p $(FLOW_CHECK_DIR)
	@sed 's/burst_tag\[\*\]/burst_tags[*]/' $(FLOW_SDC_FUNC) > $(FLOW_CHECK_DIR)/misspelt.sdc
	@if cmp -s $(FLOW_SDC_FUNC) $(FLOW_CHECK_DIR)/misspelt.sdc; then echo "ci: no port found to misspell"; exit 1; fi
	@if $(call flow_check_constraints,$<,$(FLOW_CHECK_DIR)/misspelt.sdc,$(FLOW_CHECK_DIR)/misspelt.log); then \
	  echo "ci: the check passed an SDC with a misspelt port"; exit 1; \
	fi
	@grep -q '^FAIL sdc/unmatched: get_ports .*burst_tags' $(FLOW_CHECK_DIR)/misspelt.log \
	  || { echo "ci: the misspelt SDC failed for another reason"; exit 1; }
	@echo "ci: the misspelt port is refused, as it must be"

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Area, leakage at the slow corner and reach of the spares by region, on
# the placed layout of SPARE_DIR
SPARE_DIR ?= $(FLOW_DIR)

spare_inputs := $(SPARE_DIR)/8_detail.def $(SPARE_DIR)/2_floorplan.spares $(SPARE_DIR)/2_floorplan.regions

# Report the spares: $(1) DEF, $(2) regions
spare_reach = python3 scripts/spare_reach.py --design $(DESIGN) --def $(1) \
  --spares $(SPARE_DIR)/2_floorplan.spares --regions $(2) \
  --lib $$(FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh <<< 'source $$env(FLOW_SETTINGS); puts $$slow_cell_lib') \
  --lef $$(FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh <<< 'source $$env(FLOW_SETTINGS); puts "$$cell_lef $$macro_lefs"')

.PHONY: spare-reach spare-reach-bad

spare-reach: $(SPARE_DIR)/8_detail.reach.rst

$(SPARE_DIR)/8_detail.reach.rst: $(spare_inputs) scripts/spare_reach.py $(FLOW_SETTINGS)
	@$(call spare_reach,$<,$(SPARE_DIR)/2_floorplan.regions) > $@
	@cat $@

# The report on a copy of the layout without its spares and on a regions
# file with a line out of form, both of which it must refuse
spare-reach-bad: $(spare_inputs) scripts/spare_reach.py
	@mkdir -p $(FLOW_CHECK_DIR)
	@awk 'NR == FNR { if (/^COMPONENTS /) in_list = 1; if (/^END COMPONENTS/) in_list = 0; \
	       if (in_list && /^ *- spare_[0-9]+_/) spares++; next } \
	     /^COMPONENTS / { in_list = 1; $$2 -= spares } /^END COMPONENTS/ { in_list = 0 } \
	     !(in_list && /^ *- spare_[0-9]+_/)' $< $< > $(FLOW_CHECK_DIR)/no_spares.def
	@if cmp -s $< $(FLOW_CHECK_DIR)/no_spares.def; then echo "spares: no spare found to take out"; exit 1; fi
	@if $(call spare_reach,$(FLOW_CHECK_DIR)/no_spares.def,$(SPARE_DIR)/2_floorplan.regions) \
	  > $(FLOW_CHECK_DIR)/no_spares.log 2>&1; then \
	  echo "spares: the report took a layout without spares"; exit 1; \
	fi
	@grep -q '^spare_reach: .*: no spare cells$$' $(FLOW_CHECK_DIR)/no_spares.log \
	  || { echo "spares: the layout without spares failed for another reason"; cat $(FLOW_CHECK_DIR)/no_spares.log; exit 1; }
	@echo "spares: the layout without spares is refused, as it must be"
	@sed '0,/^[a-z_0-9]* *[0-9.]* /s//&x /' $(SPARE_DIR)/2_floorplan.regions > $(FLOW_CHECK_DIR)/garbled.regions
	@if cmp -s $(SPARE_DIR)/2_floorplan.regions $(FLOW_CHECK_DIR)/garbled.regions; then echo "spares: no region line found to garble"; exit 1; fi
	@if $(call spare_reach,$<,$(FLOW_CHECK_DIR)/garbled.regions) > $(FLOW_CHECK_DIR)/garbled.log 2>&1; then \
	  echo "spares: the report took a regions line out of form"; exit 1; \
	fi
	@grep -q '^spare_reach: .*: line not read: ' $(FLOW_CHECK_DIR)/garbled.log \
	  || { echo "spares: the garbled regions failed for another reason"; cat $(FLOW_CHECK_DIR)/garbled.log; exit 1; }
	@echo "spares: the regions line out of form is refused, as it must be"

# ============================================================================
# Clock tree, routing and layout
# ============================================================================

-include flow/route.mk
-include flow/turnaround.mk
-include flow/antenna.mk

# ============================================================================
# Integration checks
# ============================================================================

include tools/equivalence.mk
include tools/views_open.mk
include tools/sim.mk
include tools/scan.mk

# The ECO revision: sources patched into a copy, and its stage on the base's
# routed database
-include $(wildcard eco/eco.mk flow/eco.mk tools/eco_equivalence.mk)

# Power reports name the ECO's folder, so they follow the ECO's rules
-include flow/power.mk

# The metal-only revisions base-m1 and eco-m1: sources and benches, and
# their stage on the shipped revisions' routed databases
include eco/m1.mk
-include flow/metal.mk

# The two-lane derivative's generated sources and benches
include peqt2/function.mk

# Port-level tests of the mended RTL defects
include tb/defects/defects.mk

.PHONY: ci ci-early ci-function ci-final-check ci-power signoff bench-faults read-gate-check read-gate-check-bad

# Sign-off's own checks of the sources: lock, design, bench and mutants
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/function

# Sign-off's check of constraints and taps on the stitched layout
ci-early: $(FLOW_DIR)/6_stitch.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD_DIR)/ci/early

# Targets of the routed layout that sign-off does not measure (utilization
# without fill, outline, macro plan, pins and chains) on the final DEF
ci-final-check: $(FLOW_DIR)/12_final.def
	@mkdir -p $(FLOW_CHECK_DIR)
	@$(call flow_check_layout,$<,detailed,$(FLOW_CHECK_DIR)/final.log)

# Sign-off's power and drop checks, whose supply currents the density check
# reads, and the feed points against the layout
ci-power: $(FLOW_DIR)/12_final.def $(FLOW_DIR)/synth/$(DESIGN).v
	signoff run signoff/$(DESIGN).toml --only power,ir --out $(BUILD_DIR)/ci/power
	signoff run signoff/$(DESIGN).toml --only power,ir -D ir_corner=$(IR_FAST_CORNER) --out $(BUILD_DIR)/ci/power-fast
	$(MAKE) --no-print-directory current-density current-density-bad \
	  EM_IR_DIR="$(BUILD_DIR)/ci/power/ir $(BUILD_DIR)/ci/power-fast/ir"
	$(MAKE) --no-print-directory power-sources power-sources-bad

# The bench on copies of the RTL with the faults that the mutation check
# once left alive, each of which a run must now catch
bench-faults:
	JOBS=3 tb/run_mutants.sh

# ----------------------------------------------------------------------------
# Read gates of the tap and lane banks
# ----------------------------------------------------------------------------

# The check is bound into every bank, so it runs here rather than in
# sign-off, whose bench may not reach inside the design and whose mutants
# run on a flattened netlist where no bank module is left to bind into.
READ_GATE_CHECK := tb/peqt_read_gate_check.sv
READ_GATE_DIR   ?= build/read_gate

read_gate_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Proof that the derivative's surviving mutant 22 (bit 4 of lane 1's combine
# sum held at 1 in its negative saturation test) changes no outcome of that
# test, and that the same proof finds the change with bit 31 held at 1
.PHONY: mutant-proof mutant-proof-bad
mutant-proof:
	@scripts/prove_saturation_mutant.sh 4

mutant-proof-bad:
	@scripts/prove_saturation_mutant.sh 31; status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-proof-bad: the proof did not find the change of bit 31 (exit $$status)"; exit 1; fi; \
	echo "mutant-proof-bad: the change of bit 31 is found, as it must be"

# Every run of both design files' benches with the check
read-gate-check:
	@total=0; \
	$(call peqt2_sim_runs,design.json,$(call read_gate_rtl,design.json),$(READ_GATE_DIR)/peqt,$(READ_GATE_CHECK)); \
	total=$$(( total + status )); \
	$(call peqt2_sim_runs,peqt2/design.json,$(call read_gate_rtl,peqt2/design.json),$(READ_GATE_DIR)/peqt2,$(READ_GATE_CHECK)); \
	total=$$(( total + status )); \
	exit $$total

# The workload run of each design on copies whose last lane has the test
# enable of its equalizer bank's read gate held at 1, as mutant 12 of the
# derivative's draw does. The check must fail on that bank alone.
read_gate_bad_dir  := $(READ_GATE_DIR)/open
read_gate_bad_bank := $(read_gate_bad_dir)/peqt_predictor_bank.sv
read_gate_bad_lane := $(read_gate_bad_dir)/peqt_lane.sv
read_gate_bad_rtl   = $(patsubst rtl/peqt_lane.sv,$(read_gate_bad_lane),$(patsubst rtl/peqt_predictor_bank.sv,$(read_gate_bad_bank),$(call read_gate_rtl,$(1))))

read-gate-check-bad:
	@mkdir -p $(read_gate_bad_dir)
	@sed "s/^module peqt_predictor_bank (/module peqt_predictor_bank #(parameter bit OPEN_READ_GATE = 1'b0) (/; \
	      s/^\( *\.test_enable (scan_en\)),/\1 | OPEN_READ_GATE),/" rtl/peqt_predictor_bank.sv > $(read_gate_bad_bank)
	@sed 's/^\( *peqt_predictor_bank \)\(u_equalizer_bank (\)/\1#(.OPEN_READ_GATE(INDEX == LANES - 1)) \2/' \
	  rtl/peqt_lane.sv > $(read_gate_bad_lane)
	@if [ $$(diff rtl/peqt_predictor_bank.sv $(read_gate_bad_bank) | grep -c '^>') -ne 2 ] \
	   || [ $$(diff rtl/peqt_lane.sv $(read_gate_bad_lane) | grep -c '^>') -ne 1 ]; then \
	  echo "read gate: the edits no longer apply"; exit 1; \
	fi
	@for design in peqt peqt2; do \
	  file=$$([ $$design = peqt ] && echo design.json || echo peqt2/design.json); \
	  lane=$$([ $$design = peqt ] && echo 0 || echo 1); \
	  folder=$(read_gate_bad_dir)/$$design; \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = ["+test=workload"]; \
	    open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $$file $(read_gate_bad_dir)/$$design.json || exit 1; \
	  case $$design in \
	    peqt)  $(call peqt2_sim_runs,$(read_gate_bad_dir)/peqt.json,$(call read_gate_bad_rtl,design.json),$$folder,$(READ_GATE_CHECK)) ;; \
	    peqt2) $(call peqt2_sim_runs,$(read_gate_bad_dir)/peqt2.json,$(call read_gate_bad_rtl,peqt2/design.json),$$folder,$(READ_GATE_CHECK)) ;; \
	  esac > $$folder.runs 2>&1; \
	  cat $$folder.runs; \
	  if ! grep -q '^FAIL  test=workload ' $$folder.runs; then \
	    echo "read gate: $$design passed with the read gate held open"; exit 1; \
	  fi; \
	  if ! grep -q "g_lane\[$$lane\]\.u_lane\.u_equalizer_bank\.u_read_gate_check: read gate passed" $$folder/run.test=workload.log \
	     || [ $$(grep 'BENCH FAIL' $$folder/run.test=workload.log | grep -vc "g_lane\[$$lane\]\.u_lane\.u_equalizer_bank\.") -gt 0 ]; then \
	    echo "read gate: $$design failed for another reason"; exit 1; \
	  fi; \
	  echo "read gate: $$design's open gate in lane $$lane is found, as it must be"; \
	done

# ============================================================================
# Sign-off of both revisions
# ============================================================================

# The whole sign-off of each revision, and beside it the project's own
# checks on its layout: the four-state reset check of its RTL, the floorplan
# targets, the global-route regions (base; the ECO routes incrementally),
# the clock report, the scan shift of every chain, the worst paths and port
# figures, the stricter antenna deck, the turnaround (base), and for the
# ECO revision its frozen connections and the proofs of its netlist and of
# its arbiter against its RTL. The current density on sign-off's supply
# currents, the feed points and the hand-off views, whose timing is judged
# against sign-off's report, follow the sign-off run. A failing check
# does not stop the others; the target fails at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff_out   = $(BUILD_DIR)/signoff/$(DESIGN)-$(1)
signoff_run   = signoff run signoff/$(DESIGN).toml -D revision=$(1) --out $(call signoff_out,$(1)) $(SIGNOFF_ARGS)
signoff_check = $(MAKE) --no-print-directory $(1) || { echo "signoff: $(1) failed"; status=1; }

# The whole sign-off judges power and drop at the slow corner. The same two
# checks run again at the fast corner in a folder of their own, and must
# both pass there.
IR_FAST_CORNER  := fast_1p32V_m40C
signoff_fast    = $(call signoff_out,$(1))-fast
signoff_ir_fast = signoff run signoff/$(DESIGN).toml -D revision=$(1) -D ir_corner=$(IR_FAST_CORNER) \
  --only power,ir --out $(call signoff_fast,$(1)) > $(call signoff_fast,$(1)).log 2>&1; \
  status_fast=$$?; grep -E '^(PASS|FAIL) +(power|ir) |^SIGNOFF' $(call signoff_fast,$(1)).log; \
  if [ $$status_fast -ne 0 ] || [ $$(grep -cE '^PASS +(power|ir) ' $(call signoff_fast,$(1)).log) -ne 2 ]; then \
    echo "signoff: power and drop at $(IR_FAST_CORNER) failed, see $(call signoff_fast,$(1)).log"; status=1; \
  fi

.PHONY: signoff signoff-base signoff-eco signoff-base-run signoff-base-checks signoff-eco-run signoff-eco-checks

signoff: signoff-base signoff-eco

signoff-base: signoff-base-run signoff-base-checks

signoff-eco: signoff-eco-run signoff-eco-checks

signoff-base-run: $(FLOW_FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/synth/$(DESIGN).v
	@status=0; \
	$(call signoff_run,base) || status=1; \
	$(call signoff_ir_fast,base); \
	$(call signoff_check,current-density current-density-bad EM_IR_DIR="$(call signoff_out,base)/ir $(call signoff_fast,base)/ir"); \
	$(call signoff_check,power-sources power-sources-bad); \
	$(call signoff_check,views); \
	exit $$status

signoff-base-checks: $(FLOW_FINAL_DIR)/$(DESIGN).gds $(FLOW_DIR)/synth/$(DESIGN).v
	@status=0; \
	$(call signoff_check,ci-xcheck); \
	$(call signoff_check,ci-final-check); \
	$(call signoff_check,groute); \
	$(call signoff_check,clock-report); \
	$(call signoff_check,scan-shift scan-shift-bad); \
	$(call signoff_check,path-report); \
	$(call signoff_check,turnaround-report); \
	$(call signoff_check,antenna-strict); \
	exit $$status

signoff-eco-run: eco-final eco-source eco-synth
	@status=0; \
	$(call signoff_run,eco) || status=1; \
	$(call signoff_ir_fast,eco); \
	$(call signoff_check,current-density EM_IR_DIR="$(call signoff_out,eco)/ir $(call signoff_fast,eco)/ir" EM_DEF=$(ECO_FLOW_DIR)/12_final.def); \
	$(call signoff_check,power-sources EM_DEF=$(ECO_FLOW_DIR)/12_final.def); \
	$(call signoff_check,views-eco); \
	exit $$status

signoff-eco-checks: eco-final eco-source eco-synth
	@status=0; \
	$(call signoff_check,ci-xcheck XCHECK_DIR=$(ECO_DIR)/xcheck FLOW_RTL="$$($(eco_rtl_files))"); \
	$(call signoff_check,eco-checks); \
	$(call signoff_check,eco-equivalence eco-equivalence-bad); \
	$(call signoff_check,eco-equivalence-arbiter eco-equivalence-arbiter-bad); \
	$(call signoff_check,antenna-strict ANTENNA_GDS=$(ECO_FINAL_DIR)/$(DESIGN).gds); \
	exit $$status

# Both designs, each with both revisions. The release run is
# make -j4 release SIGNOFF_ARGS=--release; sign-off refuses --record beside
# --release, so the record is written by a run of its own with
# SIGNOFF_ARGS=--record. With four jobs at least 20 GB of the machine's
# 48 GB stayed free in run r34; eight ran out of memory.
.PHONY: release release-peqt release-peqt2

release: release-peqt release-peqt2

release-peqt:
	@$(MAKE) --no-print-directory DESIGN=peqt signoff

release-peqt2:
	@$(MAKE) --no-print-directory DESIGN=peqt2 signoff

ci:
	scripts/ci_steps.sh
