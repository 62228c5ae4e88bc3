# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of the flat netlist with gatesyn
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set output_dir $::env(FLOW_STAGE_DIR)
set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Libraries and layout estimate
# ============================================================================

# The cell library comes first, as it sets the units
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }
set_dont_use $dont_use_cells

# The technology LEF gives the wires, in place of the wire-load model
read_lef -tech $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

set_tie_cells -high $tie_high -low $tie_low -per_port

# ============================================================================
# Design
# ============================================================================

# Registers stay as written and never hold their complement, so that the
# netlist pairs with the RTL and every register gets its scan flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules that a later ECO edits keep their border with the ports of the
# text, and their cells carry the module's path in the flat netlist. The
# netlist with those modules kept gives the net on each of their ports.
set_keep_hierarchy -ports {*}$keep_modules

read_rtl -top $design_top -parameter LANES=$lanes {*}$::env(FLOW_RTL_FILES)
read_sdc -read_dir /opt/signoff $func_sdc

# ============================================================================
# Build and write
# ============================================================================

# The stages guide the equivalence check and leave the netlist as it is
synthesize -effort $synth_effort -stages $output_dir/1_synth.stages

report_results                     > $output_dir/1_synth.results
report_cell_usage -flat            > $output_dir/1_synth.cells
report_estimate -path_count 4      > $output_dir/1_synth.estimate
report_checks -path_count 20       > $output_dir/1_synth.paths
write_netlist -flat -paths $output_dir/1_synth.v
write_netlist $output_dir/1_synth.hier.v
