set block [ord::get_db_block]

# net at the top of a buffer chain
proc buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# leaf nets of the tree: driven by a buffer and clocking scan flops
proc scan_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [list $net {*}[[$driver getInst] getLocation] [[buffer_root $net] getName]]
        break
      }
    }
  }
  return $leaves
}
set leaves [scan_leaves $block]

# each macro clock pin gets its own string of strong buffers from the net above the nearest leaf buffer of
# its clock, one every 40 um and the last at the pin. On a shared leaf its 25 fF pin came 40 to 260 ps after
# the flops, and the nearest ungated leaf lies up to 90 um from a record buffer macro.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_root
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 961 "no leaf of $root near [[$iterm getInst] getName]" }

  set leaf_buffer [[$best getFirstOutput] getInst]
  lassign [$leaf_buffer getLocation] start_x start_y
  set source [[$leaf_buffer findITerm A] getNet]
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  set stages [expr {max(1, int(ceil(double($best_distance) / $dbu / 40.0)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [odb::dbNet_create $block "${name}_clock_$stage"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer_$stage"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {int($start_x + $fraction * ($x - $start_x))}] [expr {int($start_y + $fraction * ($y - $start_y))}]
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $iterm connect $source
  incr count
}
utl::info FLW 962 "$count macro clock pins on their own buffers under the register tree"

# propagated clocks and port budgets against the built tree
set ::clock_tree_built 1
source $::env(WFE_SDC)
estimate_parasitics -placement

# Register pins behind a record buffer macro as seen from their leaf buffer move to new leaf buffers on their own side
# (clock_leaf_split.tcl). The builder does not cluster the sinks of the aligner's 64-register gated nets, and in run
# r11 their leaf wires went round the record buffer macros after routing.
source $::env(WFE_SCRIPTS)/clock_leaf_split.tcl
split_blocked_clock_leaves $block BUFx4_ASAP7_75t_L 50
estimate_parasitics -placement

# a register that the builder left on a trunk gets a leaf buffer of its own, since the trunk's slew at its
# pin reached 108 ps at the slow corner
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {[get_property $pin slew_max] <= 45} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  regexp {[^/]+$} [get_full_name $pin] pin_name
  set iterm [$inst findITerm $pin_name]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master "[$inst getName]_clock_buffer"]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr count
}
utl::info FLW 963 "$count register clock pins on leaf buffers of their own"
estimate_parasitics -placement

# mean arrival at the register clock pins of each net
set sink_arrivals [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  dict lappend sink_arrivals [sta::sta_to_db_net [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
}
set leaf_arrival [dict create]
dict for {net arrivals} $sink_arrivals {
  dict set leaf_arrival $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# a port register far from the mean arrival moves to a nearby leaf of the same clock gate that is clocked
# nearer the mean, since the chain tails on scan_out land on any leaf and one reached 61 ps at the slow corner
# The port registers are every timed port's (clock_report.tcl), by clock; one moves when it lies more than two
# thirds of sign-off's bound from its clock's mean (31 ps at clk).
source $::env(WFE_SCRIPTS)/clock_report.tcl
set leaves [scan_leaves $block]
set reach [expr {30 * $dbu}]
set count 0
set port_moves {}
dict for {clock port_pins} [timed_port_registers] {
  set port_mean [lindex [arrival_spread $port_pins arrival_max_rise] 1]
  set threshold [expr {2.0 / 3.0 * [port_skew_limit $clock]}]
  foreach pin $port_pins {
    set offset [expr {abs([get_property $pin arrival_max_rise] - $port_mean)}]
    if {$offset > $threshold} { lappend port_moves [list $pin $offset $port_mean] }
  }
}
foreach move $port_moves {
  lassign $move pin offset port_mean
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set root [[buffer_root [$iterm getNet]] getName]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_root
    if {$leaf_root ne $root || ![dict exists $leaf_arrival $net]} continue
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    set leaf_offset [expr {abs([dict get $leaf_arrival $net] - $port_mean)}]
    if {$leaf_offset < $offset - 10} {
      set best $net
      set offset $leaf_offset
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect $best
  incr count
}
utl::info FLW 965 "$count port registers moved to leaves nearer the mean arrival"

# port budgets against the final leaves
source $::env(WFE_SDC)
estimate_parasitics -placement

# hold is repaired here with 15 ps of margin on placement parasitics, and again after global route with the
# smaller margin of the configuration, so that global route adds few buffers on paths that are short of setup
set ::env(HOLD_SLACK_MARGIN) 15
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 30

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(WFE_SCRIPTS)/clock_report.tcl
clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
