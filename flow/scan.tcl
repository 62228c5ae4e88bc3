# ----------------------------------------------------------------------------
# scan.tcl    Replacement of every flop by its scan flop
# ----------------------------------------------------------------------------

source flow/open.tcl

read_views
read_db $flow_dir/3_pdn.odb
run_hook scan

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# ============================================================================
# Flop swap
# ============================================================================

# The scan flop has pins of the plain one plus SCD and SCE, so each flop is
# made again under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} continue
  set master [$db findMaster [dict get $scan_masters $plain]]

  set name  [$inst getName]
  set group [$inst getGroup]
  set place [list [$inst getLocation] [$inst getPlacementStatus]]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} { $group addInst $scan }
  lassign $place location status
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}
puts "Scan: $swapped flops replaced"

set plain_left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} { incr plain_left }
}
if {$plain_left > 0} {
  error "scan: $plain_left plain flops left"
}

global_connect

save_stage 4_scan
