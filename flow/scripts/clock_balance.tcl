# tree nodes: input pins of clock buffers, inverters and gates; leaves: register and macro clock pins
proc clock_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc clock_cell_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm GCLK] getNet]
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} { return NULL }
  return [$output getNet]
}

# arrival of every register and macro clock pin, by instance and pin name as odb spells them
proc clock_pin_arrivals {} {
  global clock_balance_arrivals
  set clock_balance_arrivals [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    regexp {[^/]+$} [get_full_name $pin] pin_name
    dict set clock_balance_arrivals "[$inst getName]/$pin_name" [get_property $pin arrival_max_rise]
  }
}

# latest leaf arrival below each node of the net, and every leaf's arrival
proc clock_latest_below {net} {
  global clock_balance_latest clock_balance_leaves clock_balance_arrivals
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_tree_cell $inst] && !([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
      set output [clock_cell_output $inst]
      if {$output eq "NULL"} continue
      set below [clock_latest_below $output]
      if {$below eq ""} continue
      set earliest_below [dict get $clock_balance_latest $output]
      dict set clock_balance_latest $iterm $earliest_below
    } elseif {[dict exists $clock_balance_arrivals "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      set arrival [dict get $clock_balance_arrivals "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict set clock_balance_latest $iterm [list $arrival $arrival]
      if {![[$inst getMaster] isBlock]} { lappend clock_balance_leaves $arrival }
    } else {
      continue
    }
    lassign [dict get $clock_balance_latest $iterm] low high
    if {$latest eq ""} {
      set latest [list $low $high]
    } else {
      set latest [list [expr {min($low, [lindex $latest 0])}] [expr {max($high, [lindex $latest 1])}]]
    }
  }
  if {$latest ne ""} { dict set clock_balance_latest $net $latest }
  return $latest
}

# the builder's delay buffers (delaybuf_*) come out, their loads joined to their input nets
proc remove_builder_delay_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr count
  }
  return $count
}

# a string of delay buffers between a net and some of its pins, placed at the first pin's cell
proc clock_delay_string {block master iterms stages} {
  global clock_balance_count
  set source [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr clock_balance_count
    set net [odb::dbNet_create $block "clock_balance_net_$clock_balance_count"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "clock_balance_buffer_$clock_balance_count"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $source
  }
}

# Each tree cell whose leaves all arrive early gets the delay that its latest leaf allows, so a subtree is delayed
# once at its top and its branches only by what remains.
proc clock_delay_below {block master net target step added} {
  global clock_balance_latest
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![dict exists $clock_balance_latest $iterm]} continue
    set inst [$iterm getInst]
    if {![clock_tree_cell $inst]} continue
    lassign [dict get $clock_balance_latest $iterm] low high
    set stages [expr {int(floor(($target - $high - $added) / $step))}]
    set delay $added
    if {$stages > 0} {
      clock_delay_string $block $master [list $iterm] $stages
      incr inserted $stages
      set delay [expr {$added + $stages * $step}]
    }
    incr inserted [clock_delay_below $block $master [clock_cell_output $inst] $target $step $delay]
  }
  return $inserted
}

# Registers on a net that also drives tree cells sit a level above their neighbours and cannot be delayed alone:
# they move to new leaf buffers on that net, in groups of up to 16 within reach_um and on one side of every macro.
proc level_mixed_clock_nets {block master_name reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [clock_leaf_macro_boxes $block [expr {$dbu / 2}]]
  set master [[ord::get_db] findMaster $master_name]
  set reach [expr {$reach_um * $dbu}]
  set nets 0
  set moved 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_tree_cell [$driver getInst]]} continue
    set registers {}
    set cells 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_tree_cell $inst]} {
        if {[[$iterm getMTerm] getName] in {A CLK} && [clock_cell_output $inst] ne "NULL"} { incr cells }
      } elseif {[clock_leaf_register [$inst getMaster]]} {
        lappend registers [list $iterm {*}[clock_leaf_center $iterm]]
      }
    }
    if {!$cells || ![llength $registers]} continue

    set index 0
    foreach group [clock_leaf_groups $registers $boxes $reach 16] {
      clock_leaf_buffer $block $master $net $group "[$net getName]_level_$index"
      incr index
      incr moved [llength $group]
      incr buffers
    }
    incr nets
  }
  utl::info FLW 991 "$nets clock nets with registers beside tree cells: $moved register pins moved to $buffers leaf buffers"
}

# Tree cells fed across a macro move to a net on their own side of the same gated subtree, the latest whose driver
# switches no later than their present input, when one lies within reach_um. The builder places a subtree's upper
# buffers at the centre of its sinks, so a subtree on both sides of the record buffer crosses it more than once, and
# global route takes such a net round the macros when the wires over them are full.
proc rehang_crossing_tree_cells {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [clock_leaf_macro_boxes $block [expr {$dbu / 2}]]
  set reach [expr {$reach_um * $dbu}]

  # each tree net: its driver's place and output arrival, and the gate above it
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_tree_cell [$driver getInst]]} continue
    set gate [clock_gate_above $net]
    set pin [get_pins -quiet "[string map {\\ {} [ ? ] ?} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
    if {![llength $pin]} continue
    dict set nets $net [list {*}[clock_leaf_center $driver] [get_property $pin arrival_max_rise] $gate]
  }

  set moved 0
  dict for {net entry} $nets {
    lassign $entry dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![clock_tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set output [clock_cell_output $inst]
      if {$output eq "NULL" || ![dict exists $nets $output]} continue
      lassign [clock_leaf_center $iterm] x y
      if {![clock_leaf_blocked $boxes $dx $dy $x $y]} continue
      lassign $entry dx dy now gate
      set below [clock_nets_below $output]
      set best ""
      dict for {other candidate} $nets {
        lassign $candidate cx cy arrival other_gate
        if {$other eq $net || $other_gate ne $gate || [dict exists $below $other]} continue
        if {abs($cx - $x) + abs($cy - $y) > $reach || [clock_leaf_blocked $boxes $cx $cy $x $y]} continue
        if {$arrival >= $now} continue
        if {$best eq "" || $arrival > [lindex $best 1]} { set best [list $other $arrival] }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved
    }
  }
  utl::info FLW 992 "$moved tree cells fed across a macro moved to a net on their own side"
}

# the gate whose output a clock net lies under, or the clock port's net
proc clock_gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
}

# every tree net under a net, the net included
proc clock_nets_below {net} {
  set found [dict create $net 1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![clock_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
    set output [clock_cell_output $inst]
    if {$output eq "NULL"} continue
    set found [dict merge $found [clock_nets_below $output]]
  }
  return $found
}

# Leaves of one clock are brought up to its latest register leaf by delay buffers at the highest node whose leaves
# are all early. The builder's own balancing estimates gated subtrees from its characterization and leaves small
# gated groups far behind large ones. step is one BUFx4 stage at the slow corner, so no leaf passes the target.
proc balance_clock {block clock_port master_name step passes} {
  global clock_balance_latest clock_balance_leaves clock_balance_count
  set master [[ord::get_db] findMaster $master_name]
  if {![info exists clock_balance_count]} { set clock_balance_count 0 }
  set root [[$block findBTerm $clock_port] getNet]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set clock_balance_latest [dict create]
    set clock_balance_leaves {}
    clock_pin_arrivals
    clock_latest_below $root
    set low [tcl::mathfunc::min {*}$clock_balance_leaves]
    set target [tcl::mathfunc::max {*}$clock_balance_leaves]
    set inserted [clock_delay_below $block $master $root $target $step 0.0]
    utl::info FLW 990 [format "clock %s pass %d: %d leaves from %.1f to %.1f ps, %d delay buffers" \
      $clock_port $pass [llength $clock_balance_leaves] $low $target $inserted]
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
}
