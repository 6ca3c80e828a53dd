set block [ord::get_db_block]

# the builder's delay buffers out, since clock_balance.tcl balances the whole tree on the timer's own delays
source $::env(WFE_SCRIPTS)/clock_balance.tcl
utl::info FLW 989 "[remove_builder_delay_buffers $block] builder delay buffers removed"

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

# each macro clock pin gets a string of strong buffers from the net above the nearest leaf buffer of its clock, one
# every 40 um and the last at the pin, since its 25 fF pin on a shared leaf is clocked well after the flops and the
# nearest ungated leaf lies up to 90 um from a record buffer macro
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

# register pins behind a record buffer macro as seen from their leaf buffer move to new leaf buffers on their side,
# since the builder does not cluster the sinks of the aligner's 64-register gated nets and their routed leaf wires
# go round the macros
source $::env(WFE_SCRIPTS)/clock_leaf_split.tcl
split_blocked_clock_leaves $block BUFx4_ASAP7_75t_L 50
estimate_parasitics -placement

# a register that the builder leaves on a trunk gets a leaf buffer, since the trunk's slew at its pin is far over
# 45 ps at the slow corner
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

# leaves brought together before the port registers are judged against their clock's mean
rehang_crossing_tree_cells $block 60
estimate_parasitics -placement
level_mixed_clock_nets $block BUFx4_ASAP7_75t_L 12
estimate_parasitics -placement
balance_clock $block clk BUFx4_ASAP7_75t_L 29 3
balance_clock $block ring_clk BUFx4_ASAP7_75t_L 29 3

# port registers more than two thirds of sign-off's bound from their clock's mean move to a nearer leaf of their
# gate, and those over the bound with no such leaf get a strong leaf buffer (eco_port_leaves.tcl)
source $::env(WFE_SCRIPTS)/eco_port_leaves.tcl
set moved [move_port_registers $block [expr {2.0 / 3.0}] 30 1.0]
utl::info FLW 965 "port registers moved: [llength $moved] clock nets changed"
estimate_parasitics -placement
balance_clock $block clk BUFx4_ASAP7_75t_L 29 2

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
