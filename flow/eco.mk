# ----------------------------------------------------------------------------
# eco.mk    ECO stage on the routed database, its layout and checks
# ----------------------------------------------------------------------------

ECO_BASE_DIR   ?= $(FLOW_DIR)
ECO_FLOW_DIR   ?= $(ECO_DIR)/flow
ECO_SETTINGS   ?= $(if $(filter peqt,$(DESIGN)),flow/settings_eco.tcl,$(DESIGN)/settings_eco.tcl)
ECO_THREADS    ?= 4
ECO_FINAL_DIR  := $(ECO_FLOW_DIR)/final

ECO_SYNTH_NETLIST := $(ECO_FLOW_DIR)/1_synth.v

.PHONY: eco-layout eco-paths eco-final eco-picture-region eco-checks

# The checks below run the base's own rules with FLOW_DIR set to the ECO's
# folder. Those runs read this file again, and must then find no rule of
# the stage, whose target would be its own input.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))

# ============================================================================
# Stage
# ============================================================================

eco_inputs := $(addprefix $(ECO_BASE_DIR)/,12_final.odb 1_synth.hier.v 2_floorplan.regions 6_stitch.chains) \
              $(ECO_SYNTH_NETLIST) flow/eco.tcl scripts/eco_paths.tcl $(ECO_SETTINGS) \
              flow/antenna_repair.tcl $(ROUTE_ANTENNA_DECK) scripts/antenna_margin.py scripts/antenna_report.py \
              scripts/gds_merge.py \
              $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(ROUTE_COMMON)

eco_outputs := $(addprefix $(ECO_FLOW_DIR)/,12_final.odb 12_final.def 12_final.v 6_stitch.chains \
                 2_floorplan.regions 13_eco.record 13_eco.ports)

eco_env = FLOW_DIR=$(ECO_FLOW_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(FLOW_THREADS) \
  ROUTE_SETTINGS=$(ROUTE_SETTINGS) FLOW_HOOK=$(ROUTE_HOOK) ECO_BASE_DIR=$(ECO_BASE_DIR) \
  ECO_SETTINGS=$(ECO_SETTINGS) ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) ANTENNA_DECK=$(ROUTE_ANTENNA_DECK) \
  PYTHON_EXE=$(PYTHON_EXE)

# The ECO synthesis names the counter's registers
$(ECO_SYNTH_NETLIST): eco-synth

# As the flow's stamps: a hash of the inputs, the settings sections that
# the stage reads and the tool versions, rewritten only when it changes
$(ECO_FLOW_DIR)/stamps/13_eco.sha: $(eco_inputs) $(FLOW_SETTINGS) $(ROUTE_SETTINGS) FLOW_FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco_inputs); $(call flow_settings_sections,Scan); \
	   $(call route_settings_sections,Clock tree|Repair after the clock tree|Global route|Detailed route|Antenna margin|Final); \
	   echo "$(flow_tool_versions)"; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(eco_outputs): FLOW_THREADS = $(ECO_THREADS)

$(eco_outputs) &: $(ECO_FLOW_DIR)/stamps/13_eco.sha
	@echo "flow: 13_eco"
	@$(eco_env) $(flow_pnr_command) flow/eco.tcl \
	  > $(ECO_FLOW_DIR)/13_eco.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/13_eco.log; exit 1; }

eco-layout: $(eco_outputs)
	@sed -n '/^Cells added/p; /^Cells moved/p; /^Cells resized/p; /^Cells removed/p; /^Nets routed again/p' \
	  $(ECO_FLOW_DIR)/13_eco.record

# Worst slack through each arbiter port of one database, the base's by
# default, timed in a folder of its own
ECO_PATHS_DB     ?= $(ECO_BASE_DIR)/12_final.odb
ECO_PATHS_DIR    ?= $(ECO_FLOW_DIR)/paths
ECO_PATHS_REPORT ?= $(ECO_PATHS_DIR)/base.paths

eco-paths: FLOW_THREADS = $(ECO_THREADS)
eco-paths: $(ECO_PATHS_DB) $(ECO_BASE_DIR)/1_synth.hier.v scripts/eco_paths.tcl
	@mkdir -p $(ECO_PATHS_DIR)
	@$(eco_env) FLOW_DIR=$(ECO_PATHS_DIR) ECO_PATHS_DB=$(ECO_PATHS_DB) ECO_PATHS_NETLIST=$(ECO_BASE_DIR)/1_synth.hier.v \
	  ECO_PATHS_REPORT=$(ECO_PATHS_REPORT) $(flow_pnr_command) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/paths.log 2>&1 \
	  || { tail -20 $(ECO_PATHS_DIR)/paths.log; exit 1; }
	@cat $(ECO_PATHS_REPORT)

# ============================================================================
# GDS and pictures
# ============================================================================

# The base's merge and picture on the ECO's DEF. The base's own rules for
# these files would first remake the DEF from the stages before it.
$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FLOW_DIR)/12_final.def scripts/gds_merge.py $(ROUTE_SETTINGS)
	@mkdir -p $(@D)
	@echo "flow: eco gds"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $< $(route_gds_inputs) --out $@.new.gds > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/gds.log; rm -f $@.new.gds; exit 1; }
	@mv $@.new.gds $@
	@tail -1 $(ECO_FINAL_DIR)/gds.log

$(ECO_FINAL_DIR)/$(DESIGN).png: $(ECO_FINAL_DIR)/$(DESIGN).gds scripts/layout_picture.py $(ROUTE_SETTINGS)
	@$(PYTHON_EXE) scripts/layout_picture.py --gds $< --layers $(call route_setting,picture_layers_file) \
	  --width $(call route_setting,picture_width) --out $@ > $(ECO_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }
	@tail -1 $(ECO_FINAL_DIR)/picture.log

eco-final: $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN).png

# The arbiter and the ECO's cells, the added ones in one colour and the
# moved ones in another. Highlights need the GUI, off screen here.
$(ECO_FINAL_DIR)/eco_region.png: $(ECO_FLOW_DIR)/12_final.def $(ECO_FLOW_DIR)/13_eco.record scripts/eco_picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$< PICTURE_RECORD=$(ECO_FLOW_DIR)/13_eco.record \
	  PICTURE_PNG=$@ openroad -gui -no_splash -exit scripts/eco_picture.tcl > $(ECO_FINAL_DIR)/eco_region.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/eco_region.log; exit 1; }
	@test -s $@ || { echo "eco: no picture written"; exit 1; }
	@grep '^ECO picture' $(ECO_FINAL_DIR)/eco_region.log

eco-picture-region: $(ECO_FINAL_DIR)/eco_region.png

# ============================================================================
# Base checks on the ECO revision
# ============================================================================

# The final stage's stamp is taken as old, so that make reads the ECO's
# final files as they stand. A target that calls make again would lose
# that, so the clock report's two halves are named here. The tap channel's
# leaves were built two sinks short of the fan-out limit for this change,
# and the ECO's leaf now holds those two. The broken scan chain is the one
# that holds the ECO's flops. The worst paths and port figures are the
# base's report on the ECO's layout.
eco_check = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_FLOW_DIR)/stamps/12_final.sha

eco-checks: eco-layout
	@$(eco_check) ci-final-check
	@CLOCK_TAP_LEAF_MOST=$(call route_setting,clock_leaf_sinks) $(eco_check) \
	  $(ECO_FLOW_DIR)/checks/clock.log clock-report-bad
	@chain=$$(sed -n 's/.*, chain \([0-9]*\) ahead of .*/\1/p' $(ECO_FLOW_DIR)/13_eco.record); \
	[ -n "$$chain" ] || { echo "eco: no chain named in $(ECO_FLOW_DIR)/13_eco.record"; exit 1; }; \
	$(eco_check) SCAN_DIR=$(ECO_FLOW_DIR)/scan SCAN_BAD_CHAIN=$$chain scan-shift scan-shift-bad
	@$(eco_check) path-report

endif
