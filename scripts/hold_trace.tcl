# ----------------------------------------------------------------------------
# hold_trace.tcl    Hold paths under the margin at the fast corner, by class
# ----------------------------------------------------------------------------
#
# Runs the clock tree stage (flow/cts.tcl) up to its hold repair, on the
# flow folder FLOW_DIR, then lists every end whose hold slack lies under
# the repair's margin at a fast scene: launch clock arrival, capture clock
# arrival, data delay, hold requirement (capture less required time: the
# check's margin, uncertainty and reconvergence), slack. Ends into SRAM
# pins are grouped by bank and pin class. Nothing is saved.
#   TRACE_OUT  file of the listing
#   TRACE_STOP text of cts.tcl before which the stage stops (repair_hold)

set trace_out  $::env(TRACE_OUT)
set trace_stop [expr {[info exists ::env(TRACE_STOP)] ? $::env(TRACE_STOP) : "repair_hold\n"}]

set file [open flow/cts.tcl]
set text [read $file]
close $file
set cut [string first $trace_stop $text]
if {$cut < 0} { error "hold_trace: no '$trace_stop' in flow/cts.tcl" }
eval [string range $text 0 [expr {$cut - 1}]]

proc ns {value} { format %.3f [expr {$value * 1e9}] }

proc pin_class {pin} {
  regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} name
  switch -glob -- $name {
    *_DIN  { return DIN }
    *_BM   { return BM }
    *_ADDR { return ADDR }
    *_MEN - *_REN - *_WEN - *_CS* { return CTRL }
    default { return $name }
  }
}

# Clock arrival (rise, early/late mean) at a pin at a scene
proc arrival_at {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# Early clock arrival at a pin at a scene, as hold launches
proc early_at {pin scene} {
  if {[catch {with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]}]} { return "" }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} { return "" }
  return $early
}

# Registers that drive an SRAM port's inputs
proc input_registers {inst port} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin] || [string match *CLK* $pin] || [set net [$iterm getNet]] eq "NULL"} continue
    if {![$iterm isOutputSignal]} { lappend found {*}[registers_before $net 3] }
  }
  lsort -unique $found
}

set out [open $trace_out w]
puts $out "# hold_trace: ends under the hold margin $hold_margin ns before the hold repair"
puts $out [format "%-11s %-58s %-6s %-62s %8s %8s %8s %8s %8s" scene end class start launch capture data hold_req slack]
set rows {}
foreach scene {func_fast shift_fast} {
  set ends [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach pe $ends {
    set end   [get_full_name [$pe pin]]
    set start [get_full_name [$pe startpoint]]
    set sram  [string match RM_IHPSG13_* [get_property [get_cells -of_objects [$pe pin]] ref_name]]
    set class [expr {$sram ? "SRAM:[pin_class $end]" : "cell"}]
    set launch  [early_at [file dirname $start]/CLK $scene]
    if {$launch eq ""} { set launch 0.0 } else { set launch [expr {$launch * 1e-9}] }
    set capture [$pe target_clk_arrival]
    set data    [expr {[$pe data_arrival_time] - $launch}]
    set hold    [expr {[$pe data_required_time] - $capture}]
    set slack   [$pe slack]
    lappend rows [list $scene $end $class $start $launch $capture $data $hold $slack]
    puts $out [format "%-11s %-58s %-6s %-62s %8s %8s %8s %8s %8s" $scene [string map {\\ {}} $end] $class \
      [string map {\\ {}} $start] [ns $launch] [ns $capture] [ns $data] [ns $hold] [ns $slack]]
  }
}

# Summary by scene, instance (bank) and class
puts $out "\n# Summary: scene, SRAM or cell group, pin class, ends, mean launch, mean capture, mean data, mean hold, worst slack"
set groups {}
foreach row $rows {
  lassign $row scene end class start launch capture data hold slack
  if {[string match SRAM:* $class]} {
    set group [string map {\\ {}} [file dirname $end]]
  } else {
    set group [lindex [split [string map {\\ {}} $end] .] 0]
    set class [expr {[string match */SCD $end] || [string match */SCE $end] ? "scan" : [lindex [split $end /] end]}]
  }
  dict lappend groups [list $scene $group $class] [list $launch $capture $data $hold $slack]
}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set n [llength $values]
  set sums {0 0 0 0}
  set worst 1
  foreach v $values {
    lassign $v a b c d s
    set sums [list [expr {[lindex $sums 0] + $a}] [expr {[lindex $sums 1] + $b}] [expr {[lindex $sums 2] + $c}] [expr {[lindex $sums 3] + $d}]]
    if {$s < $worst} { set worst $s }
  }
  puts $out [format "%-11s %-58s %-6s %4d %8s %8s %8s %8s %8s" {*}$key $n \
    [ns [expr {[lindex $sums 0] / $n}]] [ns [expr {[lindex $sums 1] / $n}]] [ns [expr {[lindex $sums 2] / $n}]] \
    [ns [expr {[lindex $sums 3] / $n}]] [ns $worst]]
}

# Every SRAM clock pin at both corners against the mean of its pin
# registers, as the tree stage aims it
puts $out "\n# SRAM clocks: instance pin, pin registers, input registers; slow: pin registers' mean, inputs' mean, SRAM, lead to mean, lead to inputs; fast: the same"
foreach entry $sram_clocks {
  lassign $entry inst_name pin -
  set inst [$block findInst $inst_name]
  set registers [pin_registers $inst [string index $pin 0]]
  set inputs [input_registers $inst [string index $pin 0]]
  set line [format "%-52s %-5s %4d %4d" [string map {\\ {}} $inst_name] $pin [llength $registers] [llength $inputs]]
  foreach scene {func_slow func_fast} {
    set sum 0.0
    foreach r $registers { set sum [expr {$sum + [arrival_at $r/CLK $scene]}] }
    set mean [expr {$sum / [llength $registers]}]
    set sum 0.0
    foreach r $inputs { set sum [expr {$sum + [arrival_at $r/CLK $scene]}] }
    set imean [expr {[llength $inputs] ? $sum / [llength $inputs] : 0.0}]
    set at [arrival_at $inst_name/$pin $scene]
    append line [format "  %7.3f %7.3f %7.3f %7.3f %7.3f" $mean $imean $at [expr {$mean - $at}] [expr {$imean - $at}]]
  }
  puts $out $line
}
close $out
puts "hold_trace: wrote $trace_out"

# Full reports of the named ends, if asked
if {[info exists ::env(TRACE_REPORT)]} {
  foreach pin $::env(TRACE_REPORT) {
    foreach scene {func_fast} {
      report_checks -path_delay min -scene $scene -format full_clock_expanded -to [get_pins $pin] -digits 3
    }
  }
  report_checks -path_delay min -scene func_slow -format full_clock_expanded -to [get_pins [lindex $::env(TRACE_REPORT) 0]] -digits 3
}
