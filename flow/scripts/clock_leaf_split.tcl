# Clock leaves that reach across a macro get a buffer of their own on the far side.
#
# In run r11 the tree builder left the leaf buffers of the aligner's quarter-entry gates in the 5 um channel between
# two record buffer macros, with flops on both sides. The routed leaf wires went round the macros on M2 and M3, and
# 315 clock pins came to 262 ps of slew at TT, where the placement estimate had seen a short straight wire. Run r12
# repaired that after routing, by slew on the extracted parasitics (split_clock_leaves, in the ECO: 436 pins moved to
# 79 new leaf buffers). The tree stage now does it by geometry, before any wire is routed (split_blocked_clock_leaves,
# in post_cts.tcl): a register pin behind a macro as seen from its leaf buffer moves. Either way a moved pin goes,
# with its selected neighbours on the same side of every macro, to a new leaf buffer beside them, which hangs on the
# net above the leaf driver; that net runs on the upper clock layers over the macros.
#
# Both return the nets whose pins changed: the parent nets, the split leaves and the new leaves.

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

# The post-route ECO: register clock pins over slew_limit (ps, the slow corner) on the extracted parasitics.
proc split_clock_leaves {block master_name slew_limit {reach_um 12.0}} {
  set selected [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    if {[get_property $pin slew_max] > $slew_limit} { dict set selected [sta::sta_to_db_pin $pin] 1 }
  }
  return [clock_leaf_split $block $master_name $selected $reach_um "with pins over $slew_limit ps of slew"]
}

# Registers of the kit: flops and latches. A clock gate's or a buffer's input on a tree net is never moved: in r13's
# first tree trials the rule took every sink, so upper tree nets were split too, and the output slice's gate came
# to hang behind a new BUFx4 (97 ps at SS), which left 639 endpoints 535 ps short at global route.
proc clock_leaf_register {master} {
  set name [$master getName]
  foreach pattern {SDF* DFF* DHL* DLL* ASYNC_DFF*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The tree stage (post_cts.tcl): register clock pins that lie behind a macro at least min_height_um high as seen from
# their leaf buffer, so that the box spanned by buffer and pin overlaps the macro (with half a micron of halo). A
# placement estimate runs the wire straight across the macro; the router takes it round (run r11: 262 ps at TT on
# 315 pins behind the 84 um record buffer macros, which stand against the north edge, so the way round is by their
# south end). The column banks, 33.6 um high with channels on every side, are left out: with them, a trial on r11's
# placement moved 1,080 pins to 290 new buffers, loaded the nets above the leaves and put the port registers' mean
# arrival 103 ps later at SS, with 87 ps of spread.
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

    # groups of far pins: a pin joins a group whose seed lies within reach and on the same side of every macro
    set groups {}
    foreach pin $far {
      lassign $pin iterm x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g 0] seed sx sy
        if {abs($sx - $x) + abs($sy - $y) > $reach} continue
        if {[clock_leaf_blocked $boxes $sx $sy $x $y]} continue
        lset groups $g [concat [lindex $groups $g] [list $pin]]
        set placed 1
        break
      }
      if {!$placed} { lappend groups [list $pin] }
    }

    set parent [[$driver_inst findITerm A] getNet]
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign $pin iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      set name "[$net getName]_split_$index"
      incr index
      set new_net [odb::dbNet_create $block $name]
      $new_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $new_net
        incr moved_pins
      }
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
