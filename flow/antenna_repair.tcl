# ----------------------------------------------------------------------------
# antenna_repair.tcl    Strict antenna search and diodes at the gates
# ----------------------------------------------------------------------------

# Both the antenna stage and the ECO stage source this file after their
# settings. The search runs the strict antenna deck itself on a GDS written
# from the database as it stands, as the final stage and the GDS merge
# would write it.

# The deck takes the stage's own threads, as the router waits for it
proc strict_antenna_threads {} {
  if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} { return $::env(FLOW_THREADS) }
  return 4
}

# Runs a command with its output into a log, failing with the log's name
proc strict_antenna_exec {log args} {
  if {[catch {exec {*}$args > $log 2>@1} message]} {
    error "strict antenna: [file tail [lindex $args 0]] failed, see $log: $message"
  }
}

# Gate inputs at or above the margin, each {ratio instance pin net layers}.
# The files of the search go to the folder, named after the tag.
proc strict_antenna_gates {folder tag} {
  global layer_map tech_lef cell_lef macro_lefs cell_gds macro_gds gds_allow_empty antenna_strict_margin
  foreach name {ANTENNA_DECK PYTHON_EXE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "strict antenna: $name is not set" }
  }
  if {![file exists $::env(ANTENNA_DECK)]} { error "strict antenna: no deck at $::env(ANTENNA_DECK)" }
  file mkdir $folder
  set base $folder/$tag
  file delete -force $base.gds $base.lyrdb $base.gates

  write_def $base.def
  strict_antenna_exec $base.gds.log $::env(PYTHON_EXE) scripts/gds_merge.py --def $base.def --map $layer_map \
    --lef $tech_lef $cell_lef {*}$macro_lefs --gds $cell_gds {*}$macro_gds --allow-empty $gds_allow_empty --out $base.gds
  file delete $base.def

  set start [clock seconds]
  strict_antenna_exec $base.deck.log klayout -b -r $::env(ANTENNA_DECK) -rd input=[file normalize $base.gds] \
    -rd report=[file normalize $base.lyrdb] -rd threads=[strict_antenna_threads] -rd margin=$antenna_strict_margin
  # KLayout can end with status 0 after an error
  set stream [open $base.deck.log]
  set log [read $stream]
  close $stream
  if {[regexp -line {^ERROR.*$} $log line] || ![file exists $base.lyrdb]} {
    error "strict antenna: the deck did not finish, see $base.deck.log"
  }
  puts "Strict antenna: deck on $base.gds in [expr {[clock seconds] - $start}] s"

  strict_antenna_exec $base.margin.log $::env(PYTHON_EXE) scripts/antenna_margin.py --gds $base.gds \
    --log $base.deck.log --margin $antenna_strict_margin --out $base.gates $base.lyrdb
  set stream [open $base.margin.log]
  puts -nonewline [read $stream]
  close $stream

  set gates {}
  set stream [open $base.gates]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} { error "strict antenna: unreadable line in $base.gates: $line" }
    lappend gates $fields
  }
  close $stream
  return $gates
}

# Database names carry the DEF's escapes, which the GDS may have dropped
proc strict_antenna_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} { return $found }
  }
  return NULL
}

# Runs of fill cells in each row, as {row_y orient x_left x_right}, from
# which a diode takes its place without moving any other cell
proc strict_antenna_fill_runs {} {
  global fill_cells
  set by_row {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    dict lappend by_row [list [$box yMin] [$inst getOrient]] [list [$box xMin] [$box xMax]]
  }
  set runs {}
  dict for {row spans} $by_row {
    lassign $row y orient
    set left ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$left ne "" && $x1 == $right} {
        set right $x2
        continue
      }
      if {$left ne ""} { lappend runs [list $y $orient $left $right] }
      lassign $span left right
    }
    if {$left ne ""} { lappend runs [list $y $orient $left $right] }
  }
  return $runs
}

# A diode beside each gate input, in the nearest run of fill that has room,
# joined to the gate's net. Returns the nets touched.
# A gate input that comes back in a later round takes a row that it has
# not had before. The router joins a diode in the gate's own row across
# the row, on Metal3 or Metal5 where Metal1 is full, and one joined on
# Metal5 protects nothing below it (a clock net of the one-lane layout
# came back at 183.5 so); a diode in the next row can join on the upright
# Metal2 or Metal4.
proc strict_antenna_diodes {gates prefix} {
  global antenna_diode antenna_diode_reach fill_cells strict_antenna_added strict_antenna_rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $antenna_diode diode_name diode_pin
  set master [[ord::get_db] findMaster $diode_name]
  if {$master eq "NULL"} { error "strict antenna: no cell $diode_name" }
  set width [$master getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set reach [expr {$antenna_diode_reach * $dbu}]
  set runs [strict_antenna_fill_runs]
  set fences [strip_fences]
  set regions {}
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    set open [string match strip_* [$group getName]]
    foreach box [[$group getRegion] getBoundaries] { lappend regions [list $open $box] }
  }
  set touched {}
  set serial 0

  foreach gate $gates {
    lassign $gate ratio inst_name pin net_name
    set inst [strict_antenna_find Inst $inst_name]
    if {$inst eq "NULL"} { error "strict antenna: no instance $inst_name in the database" }
    if {[[$inst getMaster] isBlock]} { error "strict antenna: the gate $inst_name $pin lies in a macro" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "strict antenna: $inst_name has no connected pin $pin" }
    set net [$iterm getNet]
    if {[strict_antenna_find Net $net_name] ne $net} {
      error "strict antenna: $inst_name $pin is on [$net getName] in the database, on $net_name in the GDS"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Nearest place, by the diode's center, snapped to the sites of its run
    set key "$inst_name $pin"
    set tried [expr {[dict exists $strict_antenna_rows $key] ? [dict get $strict_antenna_rows $key] : {}}]
    set best ""
    set index 0
    foreach run $runs {
      lassign $run y orient left right
      if {$right - $left >= $width && $y ni $tried} {
        set x [expr {min(max($pin_x - $width / 2, $left), $right - $width)}]
        set x [expr {$left + (($x - $left) / $step) * $step}]
        set distance [expr {hypot($x + $width / 2 - $pin_x, $y + [$master getHeight] / 2 - $pin_y)}]
        # A diode stands wholly inside a strip fence or outside it, and never
        # in another region (the arbiter's)
        set barred 0
        set top [expr {$y + [$master getHeight]}]
        foreach entry $regions {
          lassign $entry open box
          if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $top <= [$box yMin] || $y >= [$box yMax]} continue
          set inside [expr {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $top <= [$box yMax]}]
          if {!$open || !$inside} { set barred 1 }
        }
        if {!$barred && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $index $x] }
      }
      incr index
    }
    if {$best eq "" || [lindex $best 0] > $reach} {
      error [format "strict antenna: no room for a diode within %.1f um of %s %s" $antenna_diode_reach $inst_name $pin]
    }
    lassign $best distance index x
    lassign [lindex $runs $index] y orient left right
    dict lappend strict_antenna_rows $key $y

    # The fill under the diode goes; the gaps it leaves are filled again later
    foreach filler [$block getInsts] {
      if {[[$filler getMaster] getName] ni $fill_cells} continue
      set fill_box [$filler getBBox]
      if {[$fill_box yMin] != $y || [$fill_box xMax] <= $x || [$fill_box xMin] >= $x + $width} continue
      odb::dbInst_destroy $filler
    }
    set runs [lreplace $runs $index $index [list $y $orient $left $x] [list $y $orient [expr {$x + $width}] $right]]

    while {[$block findInst $prefix$serial] ne "NULL"} { incr serial }
    set diode [odb::dbInst_create $block $master $prefix$serial]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set group [fence_at $fences [expr {$x + $width / 2}] [expr {$y + [$master getHeight] / 2}]]
    if {$group ne "NULL"} { $group addInst $diode }

    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm $diode_pin] connect $net
    $net setDoNotTouch $kept
    dict set touched [$net getName] 1
    lappend strict_antenna_added [$diode getName]
    puts [format "Strict antenna: %s at %s %s (%s, ratio %s), %.1f um from the pin" [$diode getName] \
      $inst_name $pin [$net getName] $ratio [expr {$distance / double($dbu)}]]
  }
  return [dict keys $touched]
}

# Routes the touched nets again on the routed database, then the router's
# own antenna rounds with metal bridges alone, so that nothing else moves
proc strict_antenna_route {nets drc_file antenna_file} {
  global route_bottom_layer route_top_layer antenna_diode antenna_margin antenna_rounds
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_file -verbose 1]
  detailed_route {*}$options

  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $antenna_file]
    puts "Strict antenna: router's antenna round $round, $violations violations"
    if {$violations == 0} break
    repair_antennas [lindex $antenna_diode 0] -jumper_only -ratio_margin $antenna_margin
    detailed_route {*}$options
  }
}

# The router's DRC on the whole layout; any marker fails
proc strict_antenna_drc {drc_file} {
  global route_bottom_layer route_top_layer
  file delete $drc_file
  detailed_route -check_only -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_file
  if {![file exists $drc_file]} { error "strict antenna: the router wrote no DRC report $drc_file" }
  set stream [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  if {$markers == 0 && [file size $drc_file] > 0} { error "strict antenna: unreadable DRC report $drc_file" }
  puts "Strict antenna: $markers DRC markers"
  if {$markers} { error "strict antenna: $markers DRC markers in $drc_file" }
}

# Search, repair and search again, for at most the set number of repair
# rounds. The list of every gate input repaired goes to the repaired file.
# Fails while a gate input at or above the margin, a router antenna
# violation or a DRC marker remains. Returns the number of gate inputs
# repaired, the cells added and the nets routed again.
proc strict_antenna_repair {folder stage prefix drc_file antenna_file} {
  global antenna_strict_rounds antenna_strict_margin fill_cells strict_antenna_added
  global strict_antenna_rows
  set strict_antenna_added {}
  set strict_antenna_rows {}
  set repaired {}
  set touched {}
  for {set round 1} {1} {incr round} {
    set gates [strict_antenna_gates $folder $stage.$round]
    puts "Strict antenna: search $round, [llength $gates] gate inputs at or above $antenna_strict_margin"
    foreach gate $gates { puts "  [join $gate {  }]" }
    if {![llength $gates]} break
    if {$round > $antenna_strict_rounds} {
      error "strict antenna: [llength $gates] gate inputs at or above $antenna_strict_margin after\
        $antenna_strict_rounds rounds"
    }
    lappend repaired {*}$gates

    global_route -start_incremental
    set nets [strict_antenna_diodes $gates $prefix]
    lappend touched {*}$nets
    filler_placement -prefix ${prefix}fill${round}_ $fill_cells
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${prefix}fill${round}_* [$inst getName]]} { lappend strict_antenna_added [$inst getName] }
    }
    global_connect
    check_placement -verbose
    strict_antenna_route $nets $drc_file $antenna_file
  }

  # The router's own checks, whether anything changed or not
  set violations [check_antennas -report_file $antenna_file]
  puts "Strict antenna: $violations router antenna violations"
  if {$violations} { error "strict antenna: $violations router antenna violations left" }
  strict_antenna_drc $drc_file

  set stream [open $folder/$stage.repaired w]
  puts $stream "# generated by flow/antenna_repair.tcl: gate inputs given a diode, at or above $antenna_strict_margin"
  foreach gate $repaired { puts $stream [join $gate \t] }
  close $stream
  return [list [llength $repaired] $strict_antenna_added [lsort -unique $touched]]
}
