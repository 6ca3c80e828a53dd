# clock leaves that reach across a macro get a buffer on the far side, hung on the net above the leaf driver, which
# runs on the upper clock layers over the macros

# boxes of the macros at least min_height high, grown by halo (both in database units)
proc clock_leaf_macro_boxes {block halo {min_height 0}} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box getDY] < $min_height} continue
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# true if the box spanned by two points overlaps a macro
proc clock_leaf_blocked {boxes x1 y1 x2 y2} {
  set lx [expr {min($x1, $x2)}]
  set hx [expr {max($x1, $x2)}]
  set ly [expr {min($y1, $y2)}]
  set hy [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$lx < $bx2 && $hx > $bx1 && $ly < $by2 && $hy > $by1} { return 1 }
  }
  return 0
}

proc clock_leaf_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf nets of the tree: clock nets driven by a buffer
proc clock_leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves $net
  }
  return $leaves
}

# post-route ECO, by slew at the slow corner on the extracted parasitics
proc split_clock_leaves {block master_name slew_limit {reach_um 12.0}} {
  set selected [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    if {[get_property $pin slew_max] > $slew_limit} { dict set selected [sta::sta_to_db_pin $pin] 1 }
  }
  return [clock_leaf_split $block $master_name $selected $reach_um "with pins over $slew_limit ps of slew"]
}

# flops and latches of the kit. A clock gate's or a buffer's input on a tree net is not moved, since splitting an
# upper tree net puts a whole gated tree behind a new leaf buffer.
proc clock_leaf_register {master} {
  set name [$master getName]
  foreach pattern {SDF* DFF* DHL* DLL* ASYNC_DFF*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# tree stage, by geometry before any wire is routed. The placement estimate runs a leaf wire straight across a macro,
# and the router takes it round the record buffer by its south end. The column banks are left out by min_height_um,
# since they have channels on every side and splitting round them loads the nets above the leaves.
proc split_blocked_clock_leaves {block master_name min_height_um {reach_um 12.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [clock_leaf_macro_boxes $block [expr {$dbu / 2}] [expr {$min_height_um * $dbu}]]
  set selected [dict create]
  foreach net [clock_leaf_nets $block] {
    lassign [clock_leaf_center [$net getFirstOutput]] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![clock_leaf_register [[$iterm getInst] getMaster]]} continue
      lassign [clock_leaf_center $iterm] x y
      if {[clock_leaf_blocked $boxes $dx $dy $x $y]} { dict set selected $iterm 1 }
    }
  }
  return [clock_leaf_split $block $master_name $selected $reach_um "with pins behind a macro"]
}

# groups of pins, each a list of {iterm x y}: a pin joins a group whose seed lies within reach and on the same side of
# every macro, and a group holds at most size pins when size is not 0
proc clock_leaf_groups {pins boxes reach {size 0}} {
  set groups {}
  foreach pin $pins {
    lassign $pin iterm x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set group [lindex $groups $g]
      if {$size && [llength $group] >= $size} continue
      lassign [lindex $group 0] seed sx sy
      if {abs($sx - $x) + abs($sy - $y) > $reach} continue
      if {[clock_leaf_blocked $boxes $sx $sy $x $y]} continue
      lset groups $g [concat $group [list $pin]]
      set placed 1
      break
    }
    if {!$placed} { lappend groups [list $pin] }
  }
  return $groups
}

# a new leaf buffer at the centre of a group of pins, driven from source; returns its net
proc clock_leaf_buffer {block master source group name} {
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    incr sum_x [lindex $pin 1]
    incr sum_y [lindex $pin 2]
  }
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach pin $group {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  return $leaf
}

# Pins in selected (a dict keyed by iterm) move, with the selected pins near them on the same side of every macro,
# to a new leaf buffer of master_name at their centre, driven from the net above their leaf buffer.
proc clock_leaf_split {block master_name selected reach_um what} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [clock_leaf_macro_boxes $block [expr {$dbu / 2}]]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 980 "no cell $master_name" }
  set reach [expr {$reach_um * $dbu}]
  set changed [dict create]
  set split_nets 0
  set moved_pins 0
  set new_buffers 0

  foreach net [clock_leaf_nets $block] {
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {![dict exists $selected $iterm]} continue
      lassign [clock_leaf_center $iterm] x y
      lappend far [list $iterm $x $y]
    }
    if {![llength $far]} continue

    set parent [[$driver_inst findITerm A] getNet]
    set index 0
    foreach group [clock_leaf_groups $far $boxes $reach] {
      set new_net [clock_leaf_buffer $block $master $parent $group "[$net getName]_split_$index"]
      incr index
      incr moved_pins [llength $group]
      dict set changed [$new_net getName] $new_net
      incr new_buffers
    }
    dict set changed [$net getName] $net
    dict set changed [$parent getName] $parent
    incr split_nets
  }
  utl::info FLW 981 "$split_nets clock leaves $what: $moved_pins register pins moved to $new_buffers new leaf buffers"
  return [dict values $changed]
}
