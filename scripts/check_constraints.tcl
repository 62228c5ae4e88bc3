# ----------------------------------------------------------------------------
# check_constraints.tcl    Constraints of one mode against a layout
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)

# ============================================================================
# Queries that match nothing
# ============================================================================

# Each query of the SDC is wrapped, so that a pattern that matches nothing
# fails the check instead of passing as a warning. Patterns are tried one
# by one, as a list that matches in part returns no warning at all.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::check_real_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter}} {
        return [::check_real_QUERY {*}$args]
      } elseif {[string match -* $word]} {
        if {$word ne "-quiet"} { lappend options $word }
      } else {
        lappend patterns {*}$word
      }
    }
    set found {}
    foreach pattern $patterns {
      if {[catch {::check_real_QUERY -quiet {*}$options $pattern} objects] || ![llength $objects]} {
        lappend ::unmatched "QUERY $pattern"
      } else {
        lappend found {*}$objects
      }
    }
    return $found
  }]
}

set failures 0
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL sdc/read: $message"
  incr failures
}

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::check_real_$query $query
}

foreach entry $unmatched {
  puts "FAIL sdc/unmatched: $entry"
  incr failures
}
if {![llength $unmatched]} {
  puts "PASS sdc/unmatched: every query of $::env(CHECK_SDC) matches"
}

# ============================================================================
# Unconstrained endpoints and other setup faults
# ============================================================================

source $rc_settings
if {[check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "PASS timing/setup: no unconstrained endpoint, port without delay, unclocked register, loop or clock fault"
} else {
  puts "FAIL timing/setup: check_setup lists faults above"
  incr failures
}

if {$failures} {
  puts "CONSTRAINT CHECK FAILED: $failures failures for $::env(CHECK_SDC) on $::env(CHECK_DEF)"
  exit 1
}
puts "CONSTRAINT CHECK PASSED: $::env(CHECK_SDC) on $::env(CHECK_DEF)"
