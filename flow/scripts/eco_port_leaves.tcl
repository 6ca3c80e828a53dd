source $::env(WFE_SCRIPTS)/clock_report.tcl

proc eco_buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# buffers above a register clock pin, leaf first, with the net and slow-corner arrival at each input
proc clock_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} break
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects $input]
    lappend chain [list [sta::sta_to_db_inst $cell] [sta::sta_to_db_net $net] [get_property $input arrival_max_rise]]
  }
  return $chain
}

# a port register more than fraction of sign-off's bound from its clock's mean moves to a leaf of the same clock gate
# within reach_um that is clocked nearer the mean. A late register with no such leaf gets a strong leaf buffer only
# when it is more than own_fraction of the bound out, since each such buffer loads the gate's net and costs setup.
proc move_port_registers {block fraction reach_um {own_fraction 0}} {
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  # a timing update first, since asking a pin's arrival of a graph that an edit left stale crashes the timer
  sta::worst_slack -max

  # mean arrival at the register clock pins of each leaf, and where its driver stands
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend arrivals $net [get_property $pin arrival_max_rise]
  }
  set leaves {}
  dict for {net values} $arrivals {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y [[eco_buffer_root $net] getName] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }

  # every timed port's registers, by clock (clock_report.tcl), each clock against its own mean and bound
  # The timing is read before the first change, since the timer's pins are not safe to query after an edit.
  set late_pins {}
  dict for {clock port_pins} [timed_port_registers] {
    set mean [lindex [arrival_spread $port_pins arrival_max_rise] 1]
    set limit [expr {$fraction * [port_skew_limit $clock]}]
    foreach pin $port_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival - $mean) <= $limit} continue
      lappend late_pins [list [get_full_name $pin] $arrival [sta::sta_to_db_inst [get_cells -of_objects $pin]] \
        $mean $limit [clock_chain $pin]]
    }
  }
  set changed [dict create]
  set taps [dict create]
  set count 0
  foreach entry $late_pins {
    lassign $entry pin_name arrival inst mean limit_ps chain
    set offset [expr {abs($arrival - $mean)}]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set old [$iterm getNet]
    set root [[eco_buffer_root $old] getName]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_root leaf_arrival
      if {$leaf_root ne $root || $net eq $old} continue
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
      set leaf_offset [expr {abs($leaf_arrival - $mean)}]
      if {$leaf_offset <= $limit_ps && $leaf_offset < $offset - 10} {
        set best $net
        set offset $leaf_offset
      }
    }
    if {$best eq ""} {
      set late [expr {$arrival > $mean}]
      # the net above the leaf whose estimate lies nearest the mean, the estimate being the arrival at that net
      # plus the register's leaf stage
      set tap_net ""
      if {$late && $offset > $own_fraction * $limit_ps / $fraction && [llength $chain]} {
        set stage [expr {$arrival - [lindex $chain 0 2]}]
        set tap_offset $offset
        foreach level $chain {
          lassign $level level_inst level_net level_arrival
          set estimate [expr {abs($level_arrival + $stage - $mean)}]
          if {$estimate < $tap_offset - 10} {
            set tap_net $level_net
            set tap_offset $estimate
          }
        }
      }
      if {$tap_net eq ""} {
        utl::warn FLW 978 "$pin_name: no leaf of its gate within $reach_um um nearer the mean"
        continue
      }
      # a buffer already made on that net within reach of the register is shared; a new one stands at the register
      set tap_name [$tap_net getName]
      set best ""
      if {[dict exists $taps $tap_name]} {
        foreach made [dict get $taps $tap_name] {
          lassign $made made_net made_x made_y
          if {abs($made_x - $x) + abs($made_y - $y) <= $reach} {
            set best $made_net
            break
          }
        }
      }
      if {$best eq ""} {
        set best [odb::dbNet_create $block "[$inst getName]_port_clock"]
        $best setSigType CLOCK
        set tap [odb::dbInst_create $block $tap_master "[$inst getName]_port_clock_buffer"]
        [$tap findITerm A] connect $tap_net
        [$tap findITerm Y] connect $best
        # beside the clock gate when the gate drives the net, so that the new buffer and not the gate drives the
        # long wire, and otherwise beside the register
        set gate [$tap_net getFirstOutput]
        if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
          $tap setLocation {*}[[$gate getInst] getLocation]
        } else {
          $tap setLocation $x $y
        }
        $tap setPlacementStatus PLACED
        dict lappend taps $tap_name [list $best $x $y]
        dict set changed $tap_name $tap_net
      }
      set how [format "the leaf buffer %s on %s (estimate %.1f ps from the mean)" [$best getName] $tap_name $tap_offset]
    } else {
      set how [format "leaf %s, whose registers lie %.1f ps from the mean" [$best getName] $offset]
    }
    $iterm disconnect
    $iterm connect $best
    dict set changed [$old getName] $old
    dict set changed [$best getName] $best
    utl::info FLW 977 "$pin_name moves from [$old getName] to $how"
    incr count
  }
  return [dict values $changed]
}
