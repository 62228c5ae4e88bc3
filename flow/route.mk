# ----------------------------------------------------------------------------
# route.mk    Clock tree, routing and layout targets of peqt
# ----------------------------------------------------------------------------

ROUTE_SETTINGS ?= flow/settings_route.tcl
ROUTE_HOOK     ?= tools/route_hooks.tcl
ROUTE_COMMON   := flow/route_open.tcl flow/extract.tcl flow/open.tcl tools/flow.mk $(ROUTE_HOOK)

# A Python with the klayout module, for the GDS and its picture
PYTHON_EXE ?= python3

# The strict antenna deck that the antenna stage runs, made in antenna.mk
ROUTE_ANTENNA_DECK := $(FLOW_DIR)/antenna/margin.drc

route_env = $(flow_env) ROUTE_SETTINGS=$(ROUTE_SETTINGS) FLOW_HOOK=$(ROUTE_HOOK)

# ----------------------------------------------------------------------------
# Inputs of each stage; a stage is redone when their content changes
# ----------------------------------------------------------------------------

route_inputs_9_cts     := $(FLOW_DIR)/8_detail.odb $(FLOW_DIR)/2_floorplan.regions flow/cts.tcl \
                          $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)
route_inputs_10_groute := $(FLOW_DIR)/9_cts.odb flow/groute.tcl $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)
route_inputs_11_droute := $(FLOW_DIR)/10_groute.odb flow/droute.tcl $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)
route_inputs_11_antenna := $(FLOW_DIR)/11_droute.odb flow/antenna.tcl flow/antenna_repair.tcl $(ROUTE_ANTENNA_DECK) \
                           scripts/antenna_margin.py scripts/antenna_report.py scripts/gds_merge.py \
                           $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)
route_inputs_12_final  := $(FLOW_DIR)/11_antenna.odb flow/final.tcl $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)

# Sections of the two settings files that each stage reads
route_flow_sections_9_cts     := Scan|Repair
route_flow_sections_10_groute := Repair
route_flow_sections_11_droute := Repair
route_flow_sections_11_antenna := Repair
route_flow_sections_12_final  := Repair

route_sections_9_cts     := Clock tree|Repair after the clock tree
route_sections_10_groute := Clock tree|Repair after the clock tree|Global route
route_sections_11_droute := Clock tree|Repair after the clock tree|Global route|Detailed route
route_sections_11_antenna := Clock tree|Repair after the clock tree|Global route|Detailed route|Antenna margin|Final
route_sections_12_final  := Final

route_script_9_cts     := flow/cts.tcl
route_script_10_groute := flow/groute.tcl
route_script_11_droute := flow/droute.tcl
route_script_11_antenna := flow/antenna.tcl
route_script_12_final  := flow/final.tcl

ROUTE_STAGES := 9_cts 10_groute 11_droute 11_antenna 12_final

# The antenna stage runs the strict deck on the GDS that it writes
route_stage_env_11_antenna = ANTENNA_DECK=$(ROUTE_ANTENNA_DECK) PYTHON_EXE=$(PYTHON_EXE)

# The same section filter as the flow's, on the route settings
route_settings_sections = $(subst $(FLOW_SETTINGS),$(ROUTE_SETTINGS),$(call flow_settings_sections,$(1)))

# As the flow's stamps: a hash of the inputs, both settings files' sections
# and the tool versions, rewritten only when it changes
define route_stamp_rule
$(FLOW_DIR)/stamps/$(1).sha: $(route_inputs_$(1)) $(FLOW_SETTINGS) $(ROUTE_SETTINGS) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(route_inputs_$(1)); $$(call flow_settings_sections,$(route_flow_sections_$(1))); \
	   $$(call route_settings_sections,$(route_sections_$(1))); echo "$$(flow_tool_versions)"; } | sha256sum > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stamp_rule,$(stage))))

define route_stage_rule
$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(FLOW_DIR)/stamps/$(1).sha
	@echo "flow: $(1)"
	@$(route_env) $$(route_stage_env_$(1)) $(flow_pnr_command) $(route_script_$(1)) > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage_rule,$(stage))))

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------

route_lefs = $$(FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh <<< 'source $$env(FLOW_SETTINGS); puts "$$cell_lef $$macro_lefs"')
route_setting = $$(FLOW_SETTINGS=$(FLOW_SETTINGS) ROUTE_SETTINGS=$(ROUTE_SETTINGS) tclsh <<< \
  'source $$env(FLOW_SETTINGS); source $$env(ROUTE_SETTINGS); puts [set $(1)]')

# The global route's overflow in each region of the plan; the regions
# between the macros must have none. Each region over capacity is a
# failure 'overflow:REGION'; a design whose failures are all listed in
# signoff/pending under groute:DESIGN:ITEM passes as open, and prints them;
# a row under which nothing fails fails the check. A region missing from
# the report fails whatever the list says.
groute_open_items = python3 scripts/open_items.py --log $(1) --pending signoff/pending --key groute:$(DESIGN)

# Region report of congestion file $(1) into $(2), with the failures in $(3);
# fails on a clean region over capacity that the pending list does not hold
groute_check = python3 scripts/region_report.py $(FLOW_DIR)/10_groute.def $(FLOW_DIR)/2_floorplan.regions $(1) \
    $(route_lefs) > $(2) && cat $(2) && { \
  status=0; : > $(3); for region in $(call route_setting,clean_regions); do \
    awk -v region=$$region '$$1 == region && $$4 ~ /%$$/ { found = 1; if ($$6 != 0) print "FAIL overflow: " region " " $$6 " tracks" } \
      END { if (!found) { print "groute: no region " region " in the report"; exit 1 } }' $(2) >> $(3) || status=1; \
  done; \
  cat $(3); \
  [ $$status -eq 0 ] && $(call groute_open_items,$(3)); }

$(FLOW_DIR)/10_groute.regions.rst: $(FLOW_DIR)/10_groute.def scripts/region_report.py scripts/open_items.py \
    $(wildcard signoff/pending) $(ROUTE_SETTINGS)
	@total=$$(awk '/Final congestion report/ { final = 1 } final && $$1 == "Total" { print $$NF; exit }' $(FLOW_DIR)/10_groute.log); \
	if [ -z "$$total" ]; then echo "groute: no final congestion total in $(FLOW_DIR)/10_groute.log"; exit 1; fi; \
	if [ ! -s $(FLOW_DIR)/10_groute.congestion ] && [ "$$total" != 0 ]; then \
	  echo "groute: the router left $$total congested edges but wrote no congestion report"; exit 1; fi
	@test -f $(FLOW_DIR)/10_groute.congestion || : > $(FLOW_DIR)/10_groute.congestion
	@$(call groute_check,$(FLOW_DIR)/10_groute.congestion,$@.new,$(FLOW_DIR)/10_groute.overflow) \
	  || { mv $@.new $@.failed; exit 1; }
	@mv $@.new $@

# The same check on a copy of the report with one edge one track over at
# the middle of each clean region, each of which it must refuse
GROUTE_BAD_DIR := $(FLOW_DIR)/checks/groute_bad

groute-bad: $(FLOW_DIR)/10_groute.regions.rst
	@mkdir -p $(GROUTE_BAD_DIR)
	@cp $(FLOW_DIR)/10_groute.congestion $(GROUTE_BAD_DIR)/congestion
	@for region in $(call route_setting,clean_regions); do \
	  awk -v region=$$region '$$1 == region { x = ($$2 + $$4) / 2; y = ($$3 + $$5) / 2; \
	    printf "violation type: Horizontal congestion\n\tsrcs: net:bad_input\n\tcomment: capacity:10 usage:11 congestion:1\n"; \
	    printf "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -\n", x, y, x + 7.2, y + 7.2; found = 1 } \
	    END { if (!found) { print "groute-bad: no region " region > "/dev/stderr"; exit 1 } }' \
	    $(FLOW_DIR)/2_floorplan.regions >> $(GROUTE_BAD_DIR)/congestion || exit 1; \
	done
	@if ( $(call groute_check,$(GROUTE_BAD_DIR)/congestion,$(GROUTE_BAD_DIR)/regions.rst,$(GROUTE_BAD_DIR)/overflow) ) > $(GROUTE_BAD_DIR)/log 2>&1; then \
	  echo "groute-bad: the region check passed a report with an edge over in every clean region"; exit 1; fi
	@for region in $(call route_setting,clean_regions); do \
	  grep -q "^FAIL overflow: $$region " $(GROUTE_BAD_DIR)/overflow \
	    || { echo "groute-bad: the region check did not refuse the edge in $$region"; exit 1; }; \
	done
	@echo "groute-bad: an edge over in each clean region is refused, as it must be"

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# $(1) DEF, $(2) 1 to extract routed wires, $(3) log, $(4) extra settings
route_clock_report = FLOW_SETTINGS=$(FLOW_SETTINGS) ROUTE_SETTINGS=$(ROUTE_SETTINGS) CLOCK_DEF=$(1) \
  CLOCK_REGIONS=$(FLOW_DIR)/2_floorplan.regions CLOCK_EXTRACT=$(2) $(4) \
  openroad -no_splash -exit scripts/clock_report.tcl > $(3) 2>&1; \
  status=$$?; sed -n '/^Register clock latency/,$$p' $(3); \
  grep -q '^CLOCK REPORT PASSED' $(3) && [ $$status -eq 0 ]

# The figures are judged on the routed layout with extracted wires, as
# sign-off reads it
# A design whose failures are all listed in signoff/pending under
# clock-report:DESIGN:ITEM passes as open, and prints them
clock_open_items = python3 scripts/open_items.py --log $(1) --pending signoff/pending --key clock-report:$(DESIGN)

$(FLOW_DIR)/checks/clock.log: $(FLOW_DIR)/12_final.def $(wildcard $(FLOW_DIR)/9_cts.def) scripts/clock_report.tcl \
    scripts/open_items.py $(wildcard signoff/pending) $(ROUTE_SETTINGS)
	@mkdir -p $(@D)
	@if ! ( $(call route_clock_report,$<,1,$@.new) ); then \
	  $(call clock_open_items,$@.new) || exit 1; \
	fi
	@mv $@.new $@

# The same report with the tap channel's leaves held to four sinks, which
# the tree breaks, so it must fail on the tap channel alone
clock-report-bad: $(FLOW_DIR)/12_final.def
	@mkdir -p $(FLOW_DIR)/checks
	@if ( $(call route_clock_report,$<,1,$(FLOW_DIR)/checks/clock_bad.log,CLOCK_TAP_LEAF_MOST=4) ) > /dev/null; then \
	  echo "clock: the report passed a tree against a limit of four sinks"; exit 1; \
	fi
	@grep -q '^FAIL leaf/tap_channel' $(FLOW_DIR)/checks/clock_bad.log \
	  || { echo "clock: the report failed for another reason"; exit 1; }
	@grep -v '^FAIL leaf/tap_channel' $(FLOW_DIR)/checks/clock_bad.log > $(FLOW_DIR)/checks/clock_bad.rest
	@if ! $(call clock_open_items,$(FLOW_DIR)/checks/clock_bad.rest) > /dev/null; then \
	  echo "clock: the report failed on more than the tap channel"; exit 1; \
	fi
	@echo "clock: a tap channel leaf over four sinks is refused, as it must be"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# The worst setup paths at the slow corner and hold paths at the fast one,
# by class, on the open extractor and timer that sign-off uses, one corner
# a session
PATHS_COUNT ?= 20
path_pairs  := func.slow func.fast shift.slow shift.fast

$(foreach pair,$(path_pairs),$(FLOW_DIR)/checks/paths/$(pair).txt): $(FLOW_DIR)/checks/paths/%.txt: \
    $(FLOW_DIR)/12_final.def scripts/path_report.tcl $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_SETTINGS)
	@mkdir -p $(@D)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) ROUTE_SETTINGS=$(ROUTE_SETTINGS) PATHS_MODE=$(word 1,$(subst ., ,$*)) \
	  PATHS_CORNER=$(word 2,$(subst ., ,$*)) PATHS_COUNT=$(PATHS_COUNT) PATHS_DEF=$< PATHS_OUT=$@.new \
	  openroad -threads 2 -no_splash -exit scripts/path_report.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '3,4p' $@ | cut -c1-120

.PHONY: path-report
path-report: $(foreach pair,$(path_pairs),$(FLOW_DIR)/checks/paths/$(pair).txt)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

FLOW_FINAL_DIR := $(FLOW_DIR)/final

route_gds_inputs = $$(FLOW_SETTINGS=$(FLOW_SETTINGS) ROUTE_SETTINGS=$(ROUTE_SETTINGS) tclsh <<< \
  'source $$env(FLOW_SETTINGS); source $$env(ROUTE_SETTINGS); \
   puts "--map $$layer_map --lef $$tech_lef $$cell_lef $$macro_lefs --gds $$cell_gds $$macro_gds --allow-empty '"'"'$$gds_allow_empty'"'"'"')

$(FLOW_FINAL_DIR)/$(DESIGN).gds: $(FLOW_DIR)/12_final.def scripts/gds_merge.py $(ROUTE_SETTINGS)
	@mkdir -p $(@D)
	@echo "flow: gds"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $< $(route_gds_inputs) --out $@.new.gds > $(FLOW_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_FINAL_DIR)/gds.log; rm -f $@.new.gds; exit 1; }
	@mv $@.new.gds $@
	@tail -1 $(FLOW_FINAL_DIR)/gds.log

$(FLOW_FINAL_DIR)/$(DESIGN).png: $(FLOW_FINAL_DIR)/$(DESIGN).gds scripts/layout_picture.py $(ROUTE_SETTINGS)
	@$(PYTHON_EXE) scripts/layout_picture.py --gds $< --layers $(call route_setting,picture_layers_file) \
	  --width $(call route_setting,picture_width) --out $@ > $(FLOW_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_FINAL_DIR)/picture.log; exit 1; }
	@tail -1 $(FLOW_FINAL_DIR)/picture.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts groute groute-bad route final clock-report clock-report-bad

cts:    $(FLOW_DIR)/9_cts.odb
groute: $(FLOW_DIR)/10_groute.odb $(FLOW_DIR)/10_groute.regions.rst
	@$(MAKE) --no-print-directory groute-bad
route:  $(FLOW_DIR)/11_antenna.odb
final:  $(FLOW_FINAL_DIR)/$(DESIGN).gds $(FLOW_FINAL_DIR)/$(DESIGN).png

clock-report: $(FLOW_DIR)/checks/clock.log
	@$(MAKE) --no-print-directory clock-report-bad

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR          := $(FLOW_DIR)/views
VIEWS_CORNERS      := slow fast
VIEWS_SUPPLY_LAYER := TopMetal1
VIEWS_LAYOUT       := $(FLOW_DIR)/12_final.odb $(FLOW_DIR)/12_final.def $(FLOW_FINAL_DIR)/$(DESIGN).gds
VIEWS_COMMON       := $(VIEWS_DIR)/stamps/layout.sha flow/views.tcl flow/route_open.tcl flow/open.tcl tools/flow.mk \
                      $(FLOW_SETTINGS) $(ROUTE_SETTINGS)

# With VIEWS_KEEP_LAYOUT=1 the final files are taken as they stand and never
# remade from earlier stages. The ECO revision needs this, because its
# folder holds only the files of its own stage.
VIEWS_KEEP_LAYOUT ?= 0

# The content of the final files, rewritten only when it changes
$(VIEWS_DIR)/stamps/layout.sha: $(if $(filter 1,$(VIEWS_KEEP_LAYOUT)),,$(VIEWS_LAYOUT)) FLOW_FORCE
	@for file in $(VIEWS_LAYOUT); do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_LAYOUT) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The extraction rules hold one nominal model. Each corner scales every
# capacitance through the unit of the SPEF, by 12% up at the slow corner and
# 12% down at the fast one, as sign-off does with these rules. Resistance
# stays nominal at both.
views_capacitance_slow := 1.12
views_capacitance_fast := 0.88

# $(1) view, $(2) log, $(3) further settings
views_run = $(route_env) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$(1) $(3) $(flow_pnr_command) flow/views.tcl \
  > $(VIEWS_DIR)/$(2) 2>&1 || { tail -20 $(VIEWS_DIR)/$(2); exit 1; }

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/stamps/layout.sha
	@cp $(FLOW_FINAL_DIR)/$(DESIGN).gds $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_COMMON)
	@mkdir -p $(@D)
	@echo "views: abstract"
	@$(call views_run,abstract,abstract.log)

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pg.v &: $(VIEWS_COMMON)
	@mkdir -p $(@D)
	@echo "views: netlists"
	@$(call views_run,netlist,netlist.log)

# Routed wires are extracted from the final DEF by OpenROAD's extractor with
# the rules of the route stages, as sign-off extracts them. On the
# derivative's release 1.2 layout the router's own extraction held a quarter
# of sign-off's wire resistance, and the views read the slow setup slack
# 0.085 ns below sign-off's.
$(VIEWS_DIR)/$(DESIGN).nominal.spef: $(VIEWS_COMMON) flow/extract.tcl
	@mkdir -p $(@D)
	@echo "views: extraction"
	@$(route_env) EXTRACT_DEF=$(FLOW_DIR)/12_final.def EXTRACT_SPEF=$@.new \
	  openroad -threads $(FLOW_THREADS) -no_splash -exit flow/extract.tcl > $(VIEWS_DIR)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/parasitics.log; rm -f $@.new; exit 1; }
	@test -s $@.new || { echo "views: no SPEF written, see $(VIEWS_DIR)/parasitics.log"; exit 1; }
	@mv $@.new $@

# The factor of each corner, rewritten only when it changes
$(VIEWS_DIR)/stamps/%.capacitance: FLOW_FORCE
	@mkdir -p $(@D)
	@echo "$(views_capacitance_$*)" > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef): $(VIEWS_DIR)/$(DESIGN).%.spef: \
    $(VIEWS_DIR)/$(DESIGN).nominal.spef $(VIEWS_DIR)/stamps/%.capacitance
	@sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(views_capacitance_$*) PF/' $< > $@.new
	@grep -qx '\*C_UNIT $(views_capacitance_$*) PF' $@.new || { echo "views: no capacitance unit of 1 PF in $<"; rm $@.new; exit 1; }
	@mv $@.new $@

define views_mode_rule
$(VIEWS_DIR)/$(DESIGN).$(1).sdc: $(FLOW_SDC_$(2)) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef) $(VIEWS_COMMON)
	@echo "views: constraints $(1)"
	@$$(call views_run,constraints,constraints.$(1).log,VIEWS_MODE=$(1) VIEWS_SDC=$(FLOW_SDC_$(2)))
endef
$(eval $(call views_mode_rule,func,FUNC))
$(eval $(call views_mode_rule,shift,SHIFT))

# Each mode and corner timed in a session of its own on the delivered files.
# $(1) mode, $(2) corner, $(3) parasitics, $(4) log
views_timing = $(call views_run,timing,$(4),VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
  VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN).$(1).sdc VIEWS_SPEF=$(3))

define views_timing_rule
$(VIEWS_DIR)/timing.$(1).$(2).log: $(VIEWS_DIR)/$(DESIGN).$(1).sdc $(VIEWS_DIR)/$(DESIGN).$(2).spef \
    $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_COMMON)
	@echo "views: timing $(1) $(2)"
	@$$(call views_timing,$(1),$(2),$(VIEWS_DIR)/$(DESIGN).$(2).spef,timing.$(1).$(2).log)
	@grep '^Timing' $$@
endef
$(foreach mode,$(FLOW_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing_rule,$(mode),$(corner)))))

# The models' copy of the functional constraints, without driving cells
$(VIEWS_DIR)/model/$(DESIGN)_func.sdc: $(FLOW_SDC_FUNC)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	@if grep -q set_driving_cell $@.new; then echo "views: set_driving_cell left in $@"; rm $@.new; exit 1; fi
	@mv $@.new $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).func.$(corner).lib): $(VIEWS_DIR)/$(DESIGN).func.%.lib: \
    $(VIEWS_DIR)/model/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN).%.spef $(VIEWS_COMMON)
	@echo "views: timing model $*"
	@$(call views_run,model,model.$*.log,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/model/$(DESIGN)_func.sdc)
	@grep '^Timing' $(VIEWS_DIR)/model.$*.log

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN).,gds lef v pg.v $(addsuffix .sdc,$(FLOW_MODES)) \
                 $(foreach corner,$(VIEWS_CORNERS),$(corner).spef func.$(corner).lib))

VIEWS_TIMING := $(foreach mode,$(FLOW_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing.$(mode).$(corner).log))

# The pins of another revision, which these must match where given
VIEWS_REFERENCE_DEF ?=

# Sign-off's report of the same revision, whose slacks the views must meet,
# and the differences from it that are allowed, each with its cause
VIEWS_REVISION       ?= base
VIEWS_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/$(DESIGN)-$(VIEWS_REVISION)/report.json
VIEWS_DIFFERENCES    := flow/views_differences.toml

# $(1) further arguments, which replace the views of the same name, $(2) log
views_check = python3 scripts/check_views.py --def $(FLOW_DIR)/12_final.def \
  --netlist $(VIEWS_DIR)/$(DESIGN).v --pg-netlist $(VIEWS_DIR)/$(DESIGN).pg.v \
  --lef $(VIEWS_DIR)/$(DESIGN).lef --supply-layer $(VIEWS_SUPPLY_LAYER) \
  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(DESIGN).func.$(corner).lib \
    --spef $(corner)=$(VIEWS_DIR)/$(DESIGN).$(corner).spef --model-log $(corner)=$(VIEWS_DIR)/model.$(corner).log) \
  $(foreach mode,$(FLOW_MODES),--sdc $(mode)=$(VIEWS_DIR)/$(DESIGN).$(mode).sdc) \
  $(foreach log,$(VIEWS_TIMING),--timing $(subst timing.,,$(basename $(notdir $(log))))=$(log)) \
  --signoff-report $(VIEWS_SIGNOFF_REPORT) --signoff-name $(DESIGN)-$(VIEWS_REVISION) --differences $(VIEWS_DIFFERENCES) \
  $(if $(VIEWS_REFERENCE_DEF),--reference-def $(VIEWS_REFERENCE_DEF)) $(strip $(1)) > $(2) 2>&1; \
  status=$$?; cat $(2); grep -q '^VIEW CHECK PASSED' $(2) && [ $$status -eq 0 ]

# A missing sign-off report is no prerequisite, so that the check itself
# fails on it and says so
$(VIEWS_DIR)/check.log: $(VIEWS_FILES) $(VIEWS_TIMING) $(VIEWS_DIR)/stamps/layout.sha scripts/check_views.py \
    $(VIEWS_REFERENCE_DEF) $(VIEWS_DIFFERENCES) $(wildcard $(VIEWS_SIGNOFF_REPORT))
	@$(call views_check,,$@.new) && mv $@.new $@

# A broken copy must fail the one check named and no other.
# $(1) log name, $(2) what was broken, $(3) check, $(4) text of its failure,
# $(5) arguments that name the copy
views_refused = if ( $(call views_check,$(5),$(VIEWS_DIR)/bad/$(1).log) ) > /dev/null; then \
    echo "views: the check passed $(2)"; exit 1; \
  fi; \
  grep -q '^FAIL $(3): .*$(4)' $(VIEWS_DIR)/bad/$(1).log \
    || { echo "views: $(2) failed for another reason"; exit 1; }; \
  if grep '^FAIL' $(VIEWS_DIR)/bad/$(1).log | grep -qv '^FAIL $(3):'; then \
    echo "views: $(2) failed on more than $(3)"; exit 1; \
  fi; \
  echo "views: $(2) is refused, as it must be"

# $(1) original, $(2) copy, $(3) what was to change
views_changed = if cmp -s $(1) $(2); then echo "views: nothing found to change for $(3)"; exit 1; fi

views-bad: $(VIEWS_DIR)/check.log
	@mkdir -p $(VIEWS_DIR)/bad

	@awk '/^[[:space:]]*pin[[:space:]]*\("?result_ready"?\)[[:space:]]*\{/ && !cut { cut = 1; depth = 0 } \
	  cut == 1 { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) cut = 2; next } { print }' \
	  $(VIEWS_DIR)/$(DESIGN).func.fast.lib > $(VIEWS_DIR)/bad/no_port.lib
	@$(call views_changed,$(VIEWS_DIR)/$(DESIGN).func.fast.lib,$(VIEWS_DIR)/bad/no_port.lib,a missing result_ready)
	@$(call views_refused,no_port,a model without result_ready,liberty/fast/ports,missing result_ready,\
	  --liberty fast=$(VIEWS_DIR)/bad/no_port.lib)

	@awk '/^[[:space:]]*pin[[:space:]]*\("?ahb_hsel"?\)/ { inside = 1 } \
	  inside && !done && /related_pin[[:space:]]*:[[:space:]]*"hclk"/ { sub(/"hclk"/, "\"core_clk\""); done = 1 } { print }' \
	  $(VIEWS_DIR)/$(DESIGN).func.fast.lib > $(VIEWS_DIR)/bad/crossing.lib
	@$(call views_changed,$(VIEWS_DIR)/$(DESIGN).func.fast.lib,$(VIEWS_DIR)/bad/crossing.lib,a crossing at ahb_hsel)
	@$(call views_refused,crossing,a model with ahb_hsel checked against core_clk,liberty/fast/clocks,\
	  ahb_hsel .[a-z_]* to core_clk,--liberty fast=$(VIEWS_DIR)/bad/crossing.lib)

	@sed 's/^\(Port path ends *hclk  *to core_clk  *max *\)0$$/\13/' $(VIEWS_DIR)/model.slow.log \
	  > $(VIEWS_DIR)/bad/model.slow.log
	@$(call views_changed,$(VIEWS_DIR)/model.slow.log,$(VIEWS_DIR)/bad/model.slow.log,a port path from hclk to core_clk)
	@$(call views_refused,crossing_path,a session with port paths from hclk to core_clk,timing/slow/port_paths,\
	  from hclk to core_clk,--model-log slow=$(VIEWS_DIR)/bad/model.slow.log)

	@awk '{ statement = statement $$0 "\n" } !/\\$$/ { \
	  if (!(statement ~ /^set_false_path -hold/ && statement ~ /-from \[get_clocks \{hclk\}\]/)) printf "%s", statement; \
	  statement = "" }' $(VIEWS_DIR)/$(DESIGN).func.sdc > $(VIEWS_DIR)/bad/no_hold_exception.sdc
	@$(call views_changed,$(VIEWS_DIR)/$(DESIGN).func.sdc,$(VIEWS_DIR)/bad/no_hold_exception.sdc,a hold exception)
	@$(call views_refused,no_hold_exception,an SDC without the hold exception from hclk,sdc/func/crossings,\
	  wanting hclk to core_clk,--sdc func=$(VIEWS_DIR)/bad/no_hold_exception.sdc)

	@$(call views_timing,func,slow,$(VIEWS_DIR)/$(DESIGN).fast.spef,bad/timing.func.slow.log)
	@$(call views_refused,other_corner,a slow session on the fast parasitics,slack/func/slow,\
	  apart from sign-off,--timing func.slow=$(VIEWS_DIR)/bad/timing.func.slow.log)

	@awk '/^PINS / { inside = 1 } inside { print } /^END PINS/ { exit }' $(FLOW_DIR)/12_final.def > $(VIEWS_DIR)/bad/pins.def
	@grep -q '^END PINS' $(VIEWS_DIR)/bad/pins.def || { echo "views: no PINS section in $(FLOW_DIR)/12_final.def"; exit 1; }
	@awk '/^ *- ahb_hsel / { pin = 1 } \
	  pin && /PLACED|FIXED/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 1000; break } pin = 0 } { print }' \
	  $(VIEWS_DIR)/bad/pins.def > $(VIEWS_DIR)/bad/moved_pin.def
	@$(call views_changed,$(VIEWS_DIR)/bad/pins.def,$(VIEWS_DIR)/bad/moved_pin.def,a moved ahb_hsel)
	@$(call views_refused,moved_pin,a reference with ahb_hsel 1 um apart,def/reference_pins,\
	  moved or changed ahb_hsel,--reference-def $(VIEWS_DIR)/bad/moved_pin.def)

.PHONY: views views-bad views-eco

views: $(VIEWS_DIR)/check.log views-bad

# The ECO revision's views, from the final files of its stage alone, in
# the folder that the design's ECO stage writes
VIEWS_ECO_DIR ?= $(if $(filter peqt,$(DESIGN)),build/eco/flow,$(BUILD_DIR)/eco/flow)

views-eco:
	@$(MAKE) --no-print-directory views FLOW_DIR=$(VIEWS_ECO_DIR) VIEWS_KEEP_LAYOUT=1 VIEWS_REVISION=eco \
	  VIEWS_REFERENCE_DEF=$(FLOW_DIR)/12_final.def
