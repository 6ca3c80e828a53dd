# Port registers clocked far from the mean of their group move to a nearby leaf of the same clock gate.
#
# The tree hook does this on placement parasitics (post_cts.tcl). After r12's clock leaf split the extracted
# parasitics showed u_aligner.g_entry[2].g_part[0].part_data[7], a scan chain's last register, 89 ps after the
# port registers' mean at SS (limit 47.05 ps): its new leaf buffer hangs at the far end of the gate's first net.
# Here each port register more than a fraction of sign-off's bound from its clock's mean at the slow corner moves to
# the leaf, within reach_um and under the same gate, whose registers are clocked nearest the mean and inside that
# fraction of the bound. The registers are every timed port's, found by query (clock_report.tcl); r12's list left out
# the ones behind scan_in, and its only remaining miss was one of them. A register never changes gate: the leaf's
# root (the first driver above it that is not a buffer) must be its own. A late register with no such leaf gets a
# strong leaf buffer (BUFx12f), shared by the registers within reach_um that choose the same net, on the net above
# its leaf whose estimated arrival lies nearest the mean: beside the gate when that net is a gate's output, else
# beside the register. On a gated tree that can be the
# gate's own net, which skips the gated tree's buffers (two stages, 112 ps at SS for part_data[7] in r12's third
# round, where the buffer always went on the gate's net); on the ungated tree it is the level that the estimate picks
# (a trial of the tree stage on r13's placement left 12 ungated control registers 50 to 71 ps after the mean, with
# no leaf nearer it and no gate to hang a buffer on). In r12's first try the buffer was a BUFx4
# half way to the register: the gate then drove that half of the wire, every register behind it came later, and hold
# failed by 7.9 ps, while part_data[7] stayed 84 ps over the mean.
#
# A leaf buffer of its own is given only to a register more than own_fraction of sign-off's bound from the mean
# (default: any that the move threshold selects). In the tree stage, with a threshold of two thirds and buffers for
# any, a trial on r11's placement gave 30 output registers of the output slice a BUFx12f each on the gate's net,
# and setup repair ended 45 ps short on m_axis_tdata; there only registers over the bound get one.
#
# move_port_registers returns the clock nets whose pins changed.

source $::env(WFE_SCRIPTS)/clock_report.tcl

proc eco_buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The buffers above a register clock pin, leaf first: for each, its database instance, the database net at its
# input and the arrival at its input at the slow corner, while the driver is a buffer. Read before any edit.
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

proc move_port_registers {block fraction reach_um {own_fraction 0}} {
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  # Arrivals are read only after a timing update: a pin's arrival asked of a graph that the last edit left without
  # one crashed the timer (signal 11).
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
      # a late register with no such leaf: a strong leaf buffer, on the net above its leaf whose estimated arrival
      # lies nearest the mean. The estimate is the
      # arrival at a buffer's input on that net plus the delay of the register's own leaf stage.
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
        # beside the clock gate when the net is a gate's output, so that the new buffer drives the long wire and
        # not the gate (r13's tree trial: with the buffer at the register, u_length.g_slot[12].slot[8] came 66 ps
        # after the mean against an estimate of 32); beside the register on a net that a buffer drives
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
