# ----------------------------------------------------------------------------
# metal.mk    Metal-only revisions: stage, GDS, record and checks
# ----------------------------------------------------------------------------

# Each shipped revision gets a metal-only revision of its own: base-m1 on
# the base, eco-m1 on the ECO revision. Its layout goes beside the patched
# sources of eco/m1.mk, in $(M1_DIR)/<revision>/flow, with M1_DIR and
# M1_REVISIONS as that file sets them. The start database carries the
# base's synthesis names (the ECO stage works on the base's routed
# database), so both read the base's hierarchical netlist.
M1_THREADS        ?= 4

# Attempts of the stage, each leaving out the spares at which the last
# left a DRC marker
M1_ATTEMPTS       ?= 3

M1_START_base     ?= $(FLOW_DIR)
M1_START_eco      ?= $(ECO_FLOW_DIR)
M1_START_GDS_base ?= $(FLOW_FINAL_DIR)/$(DESIGN).gds
M1_START_GDS_eco  ?= $(ECO_FINAL_DIR)/$(DESIGN).gds
M1_HIER_NETLIST   ?= $(FLOW_DIR)/1_synth.hier.v

# The proof of each metal revision's netlist against its patched RTL, and
# its refusal of the bad inputs, are targets of their own, run with
# REVISION=base or eco
M1_PROOF          ?= m1-equivalence m1-equivalence-bad

m1_flow      = $(M1_DIR)/$(1)/flow
m1_final     = $(M1_DIR)/$(1)/flow/final
m1_rtl_files = python3 -c 'import json, sys; \
  print(" ".join(sys.argv[2] + "/" + path for path in json.load(open(sys.argv[1]))["files"]))' \
  $(M1_DIR)/$(1)/source/$(DESIGN_FILE) $(M1_DIR)/$(1)/source

.PHONY: metal metal-check-bad $(foreach revision,$(M1_REVISIONS),metal-$(revision) metal-check-$(revision) metal-picture-$(revision) m1-synth-$(revision))

m1_common_inputs := flow/metal.tcl flow/antenna_repair.tcl $(ROUTE_ANTENNA_DECK) scripts/antenna_margin.py \
                    scripts/antenna_report.py scripts/gds_merge.py $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)

# The synthesis of a metal copy runs the base's own rules with FLOW_DIR set
# to the revision's folder. That run reads this file again and must then
# find no rule of the stage, whose outputs lie in the same folder.
ifeq ($(filter $(abspath $(FLOW_DIR)),$(foreach revision,$(M1_REVISIONS),$(abspath $(call m1_flow,$(revision))))),)

# $(1) revision
define m1_rules

m1_inputs_$(1)  := $(M1_START_$(1))/12_final.odb $(M1_HIER_NETLIST) $(m1_common_inputs)
m1_outputs_$(1) := $(addprefix $(call m1_flow,$(1))/,12_final.odb 12_final.def 12_final.v 13_metal.record)

# ============================================================================
# Stage ($(1)-m1)
# ============================================================================

# As the flow's stamps: a hash of the inputs' content, the settings sections
# that the stage reads and the tool versions, rewritten only when it changes
$(call m1_flow,$(1))/stamps/13_metal.sha: $$(m1_inputs_$(1)) $(FLOW_SETTINGS) $(ROUTE_SETTINGS) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(m1_inputs_$(1)); $$(call flow_settings_sections,Scan); \
	   $$(call route_settings_sections,Repair after the clock tree|Global route|Detailed route|Antenna margin|Final); \
	   echo "$$(flow_tool_versions)"; } | sha256sum > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$$(m1_outputs_$(1)): FLOW_THREADS = $(M1_THREADS)

# A stage that stops leaves none of its outputs, so that the next make runs
# it again from the start database
$$(m1_outputs_$(1)) &: $(call m1_flow,$(1))/stamps/13_metal.sha
	@echo "flow: 13_metal ($(1)-m1)"
	@rm -f $$(m1_outputs_$(1)) $(call m1_flow,$(1))/13_metal.skip $(call m1_flow,$(1))/13_metal.*.log
	@for attempt in $$$$(seq 1 $(M1_ATTEMPTS)); do \
	  log=$(call m1_flow,$(1))/13_metal.log; \
	  FLOW_DIR=$(call m1_flow,$(1)) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(M1_THREADS) \
	  ROUTE_SETTINGS=$(ROUTE_SETTINGS) FLOW_HOOK=$(ROUTE_HOOK) METAL_START_DIR=$(M1_START_$(1)) \
	  METAL_HIER_NETLIST=$(M1_HIER_NETLIST) ANTENNA_DECK=$(ROUTE_ANTENNA_DECK) PYTHON_EXE=$(PYTHON_EXE) \
	  METAL_SKIP_SPARES="$$$$(cat $(call m1_flow,$(1))/13_metal.skip 2>/dev/null)" \
	  $$(flow_pnr_command) flow/metal.tcl > $$$$log 2>&1 && exit 0; \
	  cp $$$$log $(call m1_flow,$(1))/13_metal.$$$$attempt.log; \
	  if ! grep -q 'the next attempt leaves them out' $$$$log; then break; fi; \
	  echo "flow: 13_metal ($(1)-m1), attempt $$$$attempt left DRC markers at spares $$$$(tail -1 $(call m1_flow,$(1))/13_metal.skip)"; \
	done; \
	tail -20 $(call m1_flow,$(1))/13_metal.log; rm -f $$(m1_outputs_$(1)); exit 1

# The merge as the ECO's, on the metal revision's DEF
$(call m1_final,$(1))/$(DESIGN).gds: $(call m1_flow,$(1))/12_final.def scripts/gds_merge.py $(ROUTE_SETTINGS)
	@mkdir -p $$(@D)
	@echo "flow: $(1)-m1 gds"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $$< $$(route_gds_inputs) --out $$@.new.gds > $(call m1_final,$(1))/gds.log 2>&1 \
	  || { tail -20 $(call m1_final,$(1))/gds.log; rm -f $$@.new.gds; exit 1; }
	@mv $$@.new.gds $$@
	@tail -1 $(call m1_final,$(1))/gds.log

$(call m1_final,$(1))/$(DESIGN).png: $(call m1_final,$(1))/$(DESIGN).gds scripts/layout_picture.py $(ROUTE_SETTINGS)
	@$(PYTHON_EXE) scripts/layout_picture.py --gds $$< --layers $$(call route_setting,picture_layers_file) \
	  --width $$(call route_setting,picture_width) --out $$@ > $(call m1_final,$(1))/picture.log 2>&1 \
	  || { tail -20 $(call m1_final,$(1))/picture.log; exit 1; }

# A close view of the change: the spares used and the nets routed again
# marked. Highlights need the GUI, off screen here.
$(call m1_final,$(1))/metal_region.png: $(call m1_flow,$(1))/12_final.def $(call m1_flow,$(1))/13_metal.record \
    scripts/metal_picture.tcl
	@mkdir -p $$(@D)
	@QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$$< PICTURE_RECORD=$(call m1_flow,$(1))/13_metal.record \
	  PICTURE_PNG=$$@ openroad -gui -no_splash -exit scripts/metal_picture.tcl > $(call m1_final,$(1))/metal_region.log 2>&1 \
	  || { tail -20 $(call m1_final,$(1))/metal_region.log; exit 1; }
	@test -s $$@ || { echo "metal: no picture written"; exit 1; }
	@grep '^Metal picture' $(call m1_final,$(1))/metal_region.log

metal-picture-$(1): $(call m1_final,$(1))/metal_region.png

# ============================================================================
# Record and checks ($(1)-m1)
# ============================================================================

# The stage's record with the mask set, the metal and via layers whose
# shapes differ between the start GDS and the new one. The same run checks
# the stage's claims against both layouts: no cell added, removed, moved or
# resized, no net's wires changed but the listed ones, no base layer changed.
m1_check_$(1) = $(PYTHON_EXE) scripts/metal_check.py --record $(call m1_flow,$(1))/13_metal.record \
  --map $$(call route_setting,layer_map) --start-def $(M1_START_$(1))/12_final.def \
  --def $(call m1_flow,$(1))/12_final.def --start-gds $(M1_START_GDS_$(1)) --gds $(call m1_final,$(1))/$(DESIGN).gds

$(call m1_flow,$(1))/m1.record: $(call m1_flow,$(1))/13_metal.record $(call m1_final,$(1))/$(DESIGN).gds \
    $(M1_START_GDS_$(1)) $(M1_START_$(1))/12_final.def scripts/metal_check.py
	@$$(m1_check_$(1)) --out $$@.new > $(call m1_flow,$(1))/m1.check.log 2>&1 \
	  || { cat $(call m1_flow,$(1))/m1.check.log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

metal-$(1): $(call m1_flow,$(1))/m1.record $(call m1_final,$(1))/$(DESIGN).png $(call m1_final,$(1))/metal_region.png
	@sed -n '/^Spare cells used/,/^$$$$/p; /^Tie pins cut/p; /^Cells /p; /^Nets routed again/p; /^Strict antenna/p; /^Mask set/,/^$$$$/p' $$<
	@sed -n '/^scene/,/^$$$$/p' $$<

# The claims checked again on the layouts as they stand
metal-check-$(1): $(call m1_flow,$(1))/m1.record
	@$$(m1_check_$(1))

# ============================================================================
# Synthesis and sign-off ($(1)-m1)
# ============================================================================

# The base's own synthesis rule on the patched copy, as the ECO's; sign-off
# compares the metal revision's netlist with it
$(call m1_flow,$(1))/synth/$(DESIGN).v: m1-synth-$(1) ;

m1-synth-$(1): $(M1_DIR)/$(1)/design.json
	@$(MAKE) --no-print-directory FLOW_DIR=$(call m1_flow,$(1)) FLOW_THREADS=$(M1_THREADS) \
	  FLOW_RTL="$$$$($$(call m1_rtl_files,$(1)))" synth

m1_signoff_inputs_$(1) := $(call m1_flow,$(1))/m1.record $(call m1_final,$(1))/$(DESIGN).gds \
                          $(call m1_flow,$(1))/synth/$(DESIGN).v $(M1_DIR)/$(1)/design.json

signoff-$(1)-m1: signoff-$(1)-m1-run signoff-$(1)-m1-checks

signoff-$(1)-m1-run: $$(m1_signoff_inputs_$(1))
	@status=0; \
	$$(call signoff_run,$(1)-m1) || status=1; \
	exit $$$$status

# The stage's claims, the strict antenna deck on the new GDS and the proof
# of the netlist; a failing check does not stop the others
signoff-$(1)-m1-checks: $$(m1_signoff_inputs_$(1))
	@status=0; \
	$$(call signoff_check,metal-check-$(1)); \
	$$(call signoff_check,antenna-strict ANTENNA_GDS=$(call m1_final,$(1))/$(DESIGN).gds); \
	$$(call signoff_check,$(M1_PROOF) REVISION=$(1)); \
	exit $$$$status

endef
$(foreach revision,$(M1_REVISIONS),$(eval $(call m1_rules,$(revision))))

.PHONY: $(foreach revision,$(M1_REVISIONS),signoff-$(revision)-m1 signoff-$(revision)-m1-run signoff-$(revision)-m1-checks)

metal: $(foreach revision,$(M1_REVISIONS),metal-$(revision))

# ============================================================================
# Bad input
# ============================================================================

# The check on copies of the base-m1 layouts: a DEF with one cell moved and
# one added, and a GDS with one shape on a base layer (Activ, layer 1). Each
# must be refused, for that reason.
M1_BAD_DIR := $(M1_DIR)/bad

metal-check-bad: $(call m1_flow,base)/m1.record
	@mkdir -p $(M1_BAD_DIR)
	@awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " ($$2 + 1) " ;"; inside = 1; next } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$2 ~ /^spare_[0-9]+_nand2_0$$/ && / \+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \) / { \
	    added = $$0; sub(/- spare_/, "- bad_spare_", added); \
	    moved = $$0; for (i = 1; i <= NF; i++) if ($$i == "(") { sub("\\( " $$(i + 1) " ", "( " ($$(i + 1) + 480) " ", moved); break } \
	    print moved; print added; done = 1; next } \
	  { print }' $(call m1_flow,base)/12_final.def > $(M1_BAD_DIR)/moved.def
	@grep -q '^ *- bad_spare_' $(M1_BAD_DIR)/moved.def || { echo "metal: no spare NAND2 found to move and copy"; exit 1; }
	@if $(PYTHON_EXE) scripts/metal_check.py --record $(call m1_flow,base)/13_metal.record --map $(call route_setting,layer_map) \
	    --start-def $(M1_START_base)/12_final.def --def $(M1_BAD_DIR)/moved.def \
	    --start-gds $(M1_START_GDS_base) --gds $(call m1_final,base)/$(DESIGN).gds > $(M1_BAD_DIR)/moved.log 2>&1; then \
	  cat $(M1_BAD_DIR)/moved.log; echo "metal: the check passed a layout with a cell moved and one added"; exit 1; \
	fi
	@grep -q '^FAIL cells: 1 added, 0 removed, 1 moved' $(M1_BAD_DIR)/moved.log \
	  || { cat $(M1_BAD_DIR)/moved.log; echo "metal: the moved and added cells failed for another reason"; exit 1; }
	@echo "metal: the moved and the added cell are refused, as they must be"
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  box = top.bbox(); \
	  top.shapes(layout.layer(1, 0)).insert(db.Box(box.center().x, box.center().y, box.center().x + 480, box.center().y + 480)); \
	  layout.write(sys.argv[2])' $(call m1_final,base)/$(DESIGN).gds $(M1_BAD_DIR)/base_layer.gds
	@if $(PYTHON_EXE) scripts/metal_check.py --record $(call m1_flow,base)/13_metal.record --map $(call route_setting,layer_map) \
	    --start-def $(M1_START_base)/12_final.def --def $(call m1_flow,base)/12_final.def \
	    --start-gds $(M1_START_GDS_base) --gds $(M1_BAD_DIR)/base_layer.gds > $(M1_BAD_DIR)/base_layer.log 2>&1; then \
	  cat $(M1_BAD_DIR)/base_layer.log; echo "metal: the check passed a GDS with a shape on a base layer"; exit 1; \
	fi
	@grep -q '^FAIL base layers: 1/0' $(M1_BAD_DIR)/base_layer.log \
	  || { cat $(M1_BAD_DIR)/base_layer.log; echo "metal: the base-layer shape failed for another reason"; exit 1; }
	@echo "metal: the shape on a base layer is refused, as it must be"

endif
