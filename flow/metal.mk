# ----------------------------------------------------------------------------
# metal.mk    Metal-only revisions: the stage on each shipped revision's
#             routed database, its GDS, record, pictures and checks
# ----------------------------------------------------------------------------

# Each shipped revision gets a metal-only revision of its own: base-m1 on
# the base, eco-m1 on the ECO revision, each in its own folder. The start
# database carries the base's synthesis names (the ECO stage works on the
# base's routed database), so both read the base's hierarchical netlist.
M1_DIR           ?= $(BUILD_DIR)/m1
M1_REVISIONS     := base eco
M1_THREADS       ?= 4

M1_START_base    ?= $(FLOW_DIR)
M1_START_eco     ?= $(ECO_FLOW_DIR)
M1_START_GDS_base ?= $(FLOW_FINAL_DIR)/$(DESIGN).gds
M1_START_GDS_eco  ?= $(ECO_FINAL_DIR)/$(DESIGN).gds
M1_HIER_NETLIST  ?= $(FLOW_DIR)/1_synth.hier.v

m1_flow  = $(M1_DIR)/$(1)/flow
m1_final = $(M1_DIR)/$(1)/flow/final

.PHONY: metal metal-base metal-eco metal-check-base metal-check-eco metal-check-bad

m1_common_inputs := flow/metal.tcl flow/antenna_repair.tcl $(ROUTE_ANTENNA_DECK) scripts/antenna_margin.py \
                    scripts/antenna_report.py scripts/gds_merge.py $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)

# $(1) revision
define m1_rules

m1_inputs_$(1) := $(M1_START_$(1))/12_final.odb $(M1_HIER_NETLIST) $(m1_common_inputs)
m1_outputs_$(1) := $(addprefix $(call m1_flow,$(1))/,12_final.odb 12_final.def 12_final.v 13_metal.record)

# As the flow's stamps: a hash of the inputs' content, the settings sections
# that the stage reads and the tool versions, rewritten only when it changes
$(call m1_flow,$(1))/stamps/13_metal.sha: $$(m1_inputs_$(1)) $(FLOW_SETTINGS) $(ROUTE_SETTINGS) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(m1_inputs_$(1)); $$(call flow_settings_sections,Scan); \
	   $$(call route_settings_sections,Repair after the clock tree|Global route|Detailed route|Antenna margin|Final); \
	   echo "$$(flow_tool_versions)"; } | sha256sum > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$$(m1_outputs_$(1)) &: $(call m1_flow,$(1))/stamps/13_metal.sha
	@echo "flow: 13_metal ($(1)-m1)"
	@FLOW_DIR=$(call m1_flow,$(1)) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(M1_THREADS) \
	  ROUTE_SETTINGS=$(ROUTE_SETTINGS) FLOW_HOOK=$(ROUTE_HOOK) METAL_START_DIR=$(M1_START_$(1)) \
	  METAL_HIER_NETLIST=$(M1_HIER_NETLIST) ANTENNA_DECK=$(ROUTE_ANTENNA_DECK) PYTHON_EXE=$(PYTHON_EXE) \
	  $(FLOW_PNR_TOOL) -threads $(M1_THREADS) -no_splash -exit flow/metal.tcl \
	  > $(call m1_flow,$(1))/13_metal.log 2>&1 || { tail -20 $(call m1_flow,$(1))/13_metal.log; exit 1; }

# The merge as the ECO's, on the metal revision's DEF
$(call m1_final,$(1))/$(DESIGN).gds: $(call m1_flow,$(1))/12_final.def scripts/gds_merge.py $(ROUTE_SETTINGS)
	@mkdir -p $$(@D)
	@echo "flow: $(1)-m1 gds"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $$< $(route_gds_inputs) --out $$@.new.gds > $(call m1_final,$(1))/gds.log 2>&1 \
	  || { tail -20 $(call m1_final,$(1))/gds.log; rm -f $$@.new.gds; exit 1; }
	@mv $$@.new.gds $$@
	@tail -1 $(call m1_final,$(1))/gds.log

# The record with the mask set: the layers whose shapes differ between the
# start GDS and the new one, and the check of the stage's claims against
# both layouts (no cell added, moved, resized or removed; no net's wires
# changed but the listed ones; no base layer changed)
$(call m1_flow,$(1))/m1.record: $(call m1_flow,$(1))/13_metal.record $(call m1_final,$(1))/$(DESIGN).gds \
    $(M1_START_GDS_$(1)) $(M1_START_$(1))/12_final.def scripts/metal_check.py
	@$(PYTHON_EXE) scripts/metal_check.py --write --record $(call m1_flow,$(1))/13_metal.record \
	  --map $$(call route_setting,layer_map) \
	  --start-def $(M1_START_$(1))/12_final.def --def $(call m1_flow,$(1))/12_final.def \
	  --start-gds $(M1_START_GDS_$(1)) --gds $(call m1_final,$(1))/$(DESIGN).gds \
	  --out $$@.new > $(call m1_flow,$(1))/m1.check.log 2>&1 \
	  || { cat $(call m1_flow,$(1))/m1.check.log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

# The whole layout, and the fix's neighbourhood with the changed shapes
$(call m1_final,$(1))/$(DESIGN).png: $(call m1_final,$(1))/$(DESIGN).gds scripts/layout_picture.py $(ROUTE_SETTINGS)
	@$(PYTHON_EXE) scripts/layout_picture.py --gds $$< --layers $$(call route_setting,picture_layers_file) \
	  --width $$(call route_setting,picture_width) --out $$@ > $(call m1_final,$(1))/picture.log 2>&1 \
	  || { tail -20 $(call m1_final,$(1))/picture.log; exit 1; }

$(call m1_final,$(1))/m1_region.png: $(call m1_flow,$(1))/m1.record scripts/metal_check.py
	@$(PYTHON_EXE) scripts/metal_check.py --picture $$@ --record $$< --map $$(call route_setting,layer_map) \
	  --start-gds $(M1_START_GDS_$(1)) --gds $(call m1_final,$(1))/$(DESIGN).gds \
	  > $(call m1_final,$(1))/m1_region.log 2>&1 || { tail -20 $(call m1_final,$(1))/m1_region.log; exit 1; }

metal-$(1): $(call m1_flow,$(1))/m1.record $(call m1_final,$(1))/$(DESIGN).png $(call m1_final,$(1))/m1_region.png
	@sed -n '/^Spare cells used/,/^Tie pins/p; /^Cells /p; /^Nets routed again/p; /^Strict antenna/p; /^Mask set/p; /^func_/p' $$<

# The claims checked again on the layouts as they stand, the strict deck on
# the new GDS, the final layout checks and the worst paths
metal-check-$(1): $(call m1_flow,$(1))/m1.record
	@$(PYTHON_EXE) scripts/metal_check.py --record $$< --map $$(call route_setting,layer_map) \
	  --start-def $(M1_START_$(1))/12_final.def --def $(call m1_flow,$(1))/12_final.def \
	  --start-gds $(M1_START_GDS_$(1)) --gds $(call m1_final,$(1))/$(DESIGN).gds

endef
$(foreach revision,$(M1_REVISIONS),$(eval $(call m1_rules,$(revision))))

metal: metal-base metal-eco

# ============================================================================
# Bad input
# ============================================================================

# The check on copies of the base-m1 layouts with one cell added to the
# DEF, and with one shape on a layer outside the mask set (and below the
# metals) in the GDS: each must be refused, for that reason
M1_BAD_DIR := $(M1_DIR)/bad

metal-check-bad: $(call m1_flow,base)/m1.record
	@mkdir -p $(M1_BAD_DIR)
	@$(PYTHON_EXE) scripts/metal_check.py --bad $(M1_BAD_DIR) --record $< --map $(call route_setting,layer_map) \
	  --start-def $(M1_START_base)/12_final.def --def $(call m1_flow,base)/12_final.def \
	  --start-gds $(M1_START_GDS_base) --gds $(call m1_final,base)/$(DESIGN).gds
