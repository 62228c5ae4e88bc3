# ----------------------------------------------------------------------------
# power.mk    Current density and feed point checks of peqt
# ----------------------------------------------------------------------------

# The drop analyses of both corners, each segment judged on the larger
# current
EM_IR_DIR   ?= $(BUILD_DIR)/signoff/$(DESIGN)/ir $(BUILD_DIR)/signoff/$(DESIGN)-fast/ir
EM_DEF      ?= $(FLOW_DIR)/12_final.def

# Each revision's layout is checked in a folder of its own, as both
# revisions' checks may run at once
EM_DIR      := $(BUILD_DIR)/em/$(if $(findstring /eco/,$(EM_DEF)),eco,base)
EM_BAD_DIR  := $(EM_DIR)/bad
EM_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Chip straps over the block, as the integration notes give them
EM_STRAP_PITCH := 75.6
EM_STRAP_WIDTH := 2.2
EM_SOURCES     := signoff/$(DESIGN).sources.toml

em_lefs = $$(FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh <<< \
  'source $$env(FLOW_SETTINGS); foreach lef [concat $$cell_lef $$macro_lefs] { puts "--lef $$lef" }')

em_check = python3 scripts/current_density.py --tech-lef $(EM_TECH_LEF) $(em_lefs) --def $(EM_DEF) $(1)

.PHONY: current-density current-density-bad power-sources power-sources-bad

# ============================================================================
# Current density
# ============================================================================

current-density:
	@mkdir -p $(EM_DIR)
	@$(call em_check,$(EM_IR_DIR)) > $(EM_DIR)/current_density.log 2>&1; \
	  status=$$?; cat $(EM_DIR)/current_density.log; exit $$status

# The same check on copies of the corners' currents with one Metal1 segment
# raised to 0.1 A in the last corner alone, which it must refuse and name
em_bad_dirs = $(foreach index,$(shell seq $(words $(EM_IR_DIR))),$(EM_BAD_DIR)/$(index))
em_bad_last = $(lastword $(em_bad_dirs))

current-density-bad:
	@rm -rf $(EM_BAD_DIR); mkdir -p $(em_bad_dirs)
	@set -- $(em_bad_dirs); for folder in $(EM_IR_DIR); do cp $$folder/VDD.current.csv $$folder/VSS.current.csv $$1/ || exit 1; shift; done
	@awk -F, -v OFS=, 'NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal1" \
	  { $$7 = "1.000e-01"; done = 1; print > "$(EM_BAD_DIR)/raised.csv" } { print }' \
	  $(lastword $(EM_IR_DIR))/VDD.current.csv > $(em_bad_last)/VDD.current.csv
	@test -s $(EM_BAD_DIR)/raised.csv || { echo "current-density: no Metal1 segment found to raise"; exit 1; }
	@if $(call em_check,$(em_bad_dirs)) > $(EM_BAD_DIR)/current_density.log 2>&1; then \
	  echo "current-density: the check passed a Metal1 segment over its limit"; exit 1; \
	fi
	@segment=$$(awk -F, '{ printf "FAIL VDD Metal1 (%s, %s)-(%s, %s):", $$2, $$3, $$5, $$6 }' $(EM_BAD_DIR)/raised.csv); \
	  grep -F "$$segment" $(EM_BAD_DIR)/current_density.log \
	  || { echo "current-density: the raised segment failed for another reason"; exit 1; }
	@echo "current-density: the raised Metal1 segment is refused, as it must be"

# ============================================================================
# Feed points
# ============================================================================

# Writes the feed points of $(1) into $(2) and compares them with the
# committed ones
em_sources_check = python3 scripts/power_sources.py $(1) $(EM_STRAP_PITCH) $(EM_STRAP_WIDTH) \
  > $(EM_DIR)/$(notdir $(2)).new && mv $(EM_DIR)/$(notdir $(2)).new $(2) && git show HEAD:$(EM_SOURCES) > $(EM_DIR)/committed.sources.toml \
  && diff -u $(EM_DIR)/committed.sources.toml $(2)

power-sources:
	@mkdir -p $(EM_DIR)
	@$(call em_sources_check,$(EM_DEF),$(EM_SOURCES)) \
	  || { echo "power-sources: the feed points of the layout differ from the committed $(EM_SOURCES)"; exit 1; }
	@echo "power-sources: the committed feed points are those of $(EM_DEF)"

# The same comparison on a copy of the layout with one TopMetal1 strap moved
# by 1 um, which it must refuse
power-sources-bad:
	@mkdir -p $(EM_BAD_DIR)
	@awk '/^SPECIALNETS/ { inside = 1 } \
	  inside && !done && $$2 == "TopMetal1" && $$5 == "SHAPE" && $$8 == $$12 { $$8 += 1000; $$12 += 1000; done = 1 } \
	  { print }' $(EM_DEF) > $(EM_BAD_DIR)/moved.def
	@if cmp -s $(EM_DEF) $(EM_BAD_DIR)/moved.def; then echo "power-sources: no strap found to move"; exit 1; fi
	@if $(call em_sources_check,$(EM_BAD_DIR)/moved.def,$(EM_BAD_DIR)/moved.sources.toml) > $(EM_BAD_DIR)/moved.diff; then \
	  echo "power-sources: the check passed a layout with a moved strap"; exit 1; \
	fi
	@grep -q '^+  \["TopMetal1"' $(EM_BAD_DIR)/moved.diff \
	  || { echo "power-sources: the moved strap failed for another reason"; exit 1; }
	@echo "power-sources: the moved strap is refused, as it must be"

# ============================================================================
# Power at both corners, and cells by function
# ============================================================================

# Sign-off judges power at the slow corner. The same layout's power at both
# corners comes from sign-off's own parasitics and workload activity of its
# last whole run (make signoff), which must be of this layout; the cells by
# function come with sign-off's power table of each cell. A revision is
# named by REPORT_REVISION (base or eco).
REPORT_REVISION ?= base
REPORT_SIGNOFF  := $(BUILD_DIR)/signoff/$(DESIGN)-$(REPORT_REVISION)
REPORT_DEF       = $(if $(filter eco,$(REPORT_REVISION)),$(ECO_FLOW_DIR)/12_final.def,$(FLOW_DIR)/12_final.def)
REPORT_DIR      := $(BUILD_DIR)/checks/recovery/$(REPORT_REVISION)

.PHONY: power-report

# Stops unless sign-off's last run read the layout as it is now
report_same_layout = python3 -c 'import hashlib, json, sys; \
  inputs = json.load(open("$(REPORT_SIGNOFF)/report.json"))["inputs"]; \
  digest = hashlib.sha256(open("$(REPORT_DEF)", "rb").read()).hexdigest(); \
  sys.exit(0 if inputs.get("$(REPORT_DEF)") == digest else \
           "power-report: $(REPORT_SIGNOFF) was not run on $(REPORT_DEF) as it is now")'

power-report: $(REPORT_DIR)/power_slow.txt $(REPORT_DIR)/power_fast.txt $(REPORT_DIR)/cells.rst
	@cat $(REPORT_DIR)/power_slow.txt $(REPORT_DIR)/power_fast.txt
	@sed -n '1,30p' $(REPORT_DIR)/cells.rst

$(REPORT_DIR)/power_%.txt: $(REPORT_DEF) scripts/power_corner.tcl $(REPORT_SIGNOFF)/report.json
	@mkdir -p $(@D)
	@$(call report_same_layout)
	@spef=$$(ls $(REPORT_SIGNOFF)/parasitics/$*_*.spef) || exit 1; \
	FLOW_SETTINGS=$(FLOW_SETTINGS) POWER_CORNER=$* POWER_DEF=$(REPORT_DEF) POWER_SPEF=$$spef \
	  POWER_ACTIVITY=$(REPORT_SIGNOFF)/activity/activity.tcl POWER_OUT=$@.new \
	  openroad -threads 2 -no_splash -exit scripts/power_corner.tcl > $(@D)/power_$*.log 2>&1 \
	  || { tail -5 $(@D)/power_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(REPORT_DIR)/cells.rst: $(REPORT_DEF) scripts/cell_classes.tcl scripts/cell_classes.py $(FLOW_DIR)/1_synth.v \
    $(REPORT_SIGNOFF)/report.json
	@mkdir -p $(@D)
	@$(call report_same_layout)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) CLASSES_DEF=$(REPORT_DEF) CLASSES_OUT=$(@D)/cells.txt \
	  openroad -threads 2 -no_splash -exit scripts/cell_classes.tcl > $(@D)/cells.log 2>&1 \
	  || { tail -5 $(@D)/cells.log; exit 1; }
	@python3 scripts/cell_classes.py $(@D)/cells.txt $(FLOW_DIR)/1_synth.v \
	  --power $(REPORT_SIGNOFF)/power/instances.tsv --title "$(DESIGN) $(REPORT_REVISION): cells by function" > $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@
