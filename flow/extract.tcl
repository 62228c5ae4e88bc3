# ----------------------------------------------------------------------------
# extract.tcl    Nominal extraction of a routed DEF
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source $::env(ROUTE_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
