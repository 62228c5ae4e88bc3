# ----------------------------------------------------------------------------
# picture.tcl    Layout picture of a stage DEF
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Rows and tracks hide the cells at this scale, and routing layers are
# shown only where asked for
set options {}
foreach {control visible} {Rows/* false Tracks/* false Blockages/* true Instances/* true} {
  lappend options -display_option [list $control $visible]
}
if {$::env(PICTURE_LAYERS) eq "none"} {
  lappend options -display_option {Layers/* false}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
