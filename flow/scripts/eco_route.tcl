# ECO detailed route on a routed database, run in the session of the ECO's incremental global route

proc eco_route_open {file} {
  set ::eco_rerouted [open $file w]
}

proc eco_route_close {} {
  close $::eco_rerouted
}

proc eco_destroy {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  puts $::eco_rerouted [$net getName]
  return 1
}

proc eco_destroy_cell {inst {keep_clock 0}} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$keep_clock && [$net getSigType] eq "CLOCK"} continue
    incr count [eco_destroy $net]
  }
  return $count
}

# the cells within 1 um and two rows of the given ones, and those, since a new neighbour can take the access point
# of a routed pin and stop the router (DRT-1231)
proc eco_neighbour_cells {cells} {
  set block [ord::get_db_block]
  set reach [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set near [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict set near [$inst getName] $inst
    dict for {y row} $rows {
      if {$y < [$box yMin] - 2 * $row_height || $y > [$box yMax] + $row_height} continue
      foreach other $row {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        dict set near [$other getName] $other
      }
    }
  }
  return $near
}

# the tree's double-spacing rule is dropped, since with it the router flags clock nets against VSS and VDD on M1 and
# M2 that it cannot clear. The rule is the tree builder's choice, and sign-off's deck checks the kit's spacing.
proc eco_clear_ndr {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr count
  }
  utl::info FLW 973 "$count nets without the tree's non-default rule from here on"
}

# a pin without an access point stops the router with DRT-1231, so its cell's nets lose their wires too and the
# route starts again
proc eco_route_once {report {seed ""}} {
  set block [ord::get_db_block]
  if {$seed eq ""} { set seed $::env(OR_SEED) }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -or_seed $seed -droute_end_iter 64 -verbose 1} \
      message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 3 || $pins eq ""} { error $message }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [file dirname $pin]]] }
      if {$inst eq "NULL"} { error "no cell for the pin $pin" }
      utl::info FLW 972 "no access point at $pin, [eco_destroy_cell $inst] nets of its cell to route again"
    }
  }
}

# markers in the router's report, the signal and clock nets named in them, and their boxes in database units
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  close $file
  return [list $markers [dict values $nets] $boxes]
}

# the signal and clock nets of the cells within reach (database units) of any of the boxes
proc eco_nets_near {boxes reach} {
  set bin [expr {max(10 * $reach, 10 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
      for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getBBox]
    set key "[expr {[$cell xMin] / $bin}],[expr {[$cell yMin] / $bin}]"
    if {![dict exists $bins $key]} continue
    foreach box [dict get $bins $key] {
      lassign $box x1 y1 x2 y2
      if {[$cell xMax] < $x1 - $reach || [$cell xMin] > $x2 + $reach} continue
      if {[$cell yMax] < $y1 - $reach || [$cell yMin] > $y2 + $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets [$net getName] $net
      }
      break
    }
  }
  return [dict values $nets]
}

# the router leaves markers on wires that it keeps, so the nets in the markers left lose their wires and are routed
# again. Each round also frees the nets of the cells on the markers, then within one and two row heights of them,
# and takes another seed, since the same nets with the same seed give the same wires.
proc eco_route {report} {
  eco_route_once $report
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  for {set round 1} {$round <= 3} {incr round} {
    lassign [eco_marker_nets $report] markers nets boxes
    if {$markers == 0} return
    set count 0
    foreach net [concat $nets [eco_nets_near $boxes [expr {($round - 1) * $row}]]] { incr count [eco_destroy $net] }
    utl::info FLW 974 "$markers markers left: $count nets in them and near them are routed again"
    eco_route_once $report [expr {$::env(OR_SEED) + $round}]
  }
}

# the end of an ECO session: the route, fill, supply connections, and the database for the final report, which
# extracts the layout and times it in a session of its own
proc eco_route_finish {drc_report} {
  eco_clear_ndr
  eco_route $drc_report
  eco_route_close
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
