# ----------------------------------------------------------------------------
# groute_trials.tcl    One global-route trial on the global-route stage's database
# ----------------------------------------------------------------------------
#
# Routes the saved 10_groute database again with the stage's layers and
# capacity settings and one change, and writes the congestion report. The
# database and the flow are left as they are. Run r40 used it on the
# derivative's lane 0 channel (runs/r40_release12_close.rst, section 1):
#
#   FLOW_SETTINGS=peqt2/settings.tcl ROUTE_SETTINGS=peqt2/settings_route.tcl \
#   FLOW_DIR=build/peqt2/flow TRIAL=base TRIAL_OUT=/tmp/trial \
#   laypnr -threads 3 -no_splash -exit tools/groute_trials.tcl
#
# TRIAL is one of
#   base                        the stage's settings alone
#   layers:L1:A1[:L2:A2...]     layer adjustments A in place of the settings'
#   long:SPAN:LOW-HIGH          signal nets whose pins span more than SPAN um
#                               (half perimeter) kept to layers LOW to HIGH
#   corner:A:REACH              capacity cut by A on Metal2 and Metal3 within
#                               REACH um of the four corners of the spine's
#                               slots beside lane 0's north and lane 1's
#                               south bank rows (derivative's floorplan)
#   shadow:N                    macros block N gcells more around them
#   option:FLAG:VALUE           one more option of global_route
# The report is TRIAL_OUT/TRIAL.congestion, with ':' in the name as '_'.

source flow/open.tcl
source $::env(ROUTE_SETTINGS)
read_views
read_db $flow_dir/10_groute.odb
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set trial  $::env(TRIAL)
set fields [split $trial :]
set kind   [lindex $fields 0]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set extra  {}

switch -- $kind {
  base {}
  layers {
    foreach {layer adjustment} [lrange $fields 1 end] {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  long {
    lassign $fields _ span layers
    set long {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set xs {}
      set ys {}
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      if {[llength $xs] < 2} continue
      set half [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$half > $span} { lappend long [$net getName] }
    }
    puts "trial: [llength $long] signal nets span more than $span um"
    set_net_routing -layers $layers [get_nets $long]
  }
  corner {
    lassign $fields _ cut reach
    foreach {x y} {1159.36 283.5 1159.36 714.52 1620.96 283.5 1620.96 714.52} {
      foreach layer {Metal2 Metal3} {
        set_global_routing_region_adjustment \
          [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] \
          -layer $layer -adjustment $cut
      }
    }
  }
  shadow {
    set_macro_extension [lindex $fields 1]
  }
  option {
    set extra [lrange $fields 1 end]
  }
  default {
    error "groute_trials: unknown trial $trial"
  }
}

file mkdir $::env(TRIAL_OUT)
set report $::env(TRIAL_OUT)/[string map {: _} $trial].congestion
file delete -force $report
global_route -allow_congestion -congestion_iterations 100 {*}$extra -congestion_report_file $report
puts "trial: $trial done"
