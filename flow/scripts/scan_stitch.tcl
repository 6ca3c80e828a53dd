set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# input port behind a pin, through clock gates, buffers and inverters
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: columns of equal count, up the first, down the next, so a chain starts and ends at the south edge
proc serpentine {insts columns} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$column % 2} { set slice [lreverse $slice] }
    foreach entry $slice { lappend order [lindex $entry 0] }
  }
  return $order
}

# a synchroniser's second stage follows its first, and no chain ends on a first stage
proc keep_synchronisers {chain} {
  foreach inst $chain {
    set name [$inst getName]
    if {![regexp {^(.*_sync)\.meta\$} $name -> prefix]} continue
    set first [lsearch -exact $chain $inst]
    set second -1
    for {set i 0} {$i < [llength $chain]} {incr i} {
      if {[string match "$prefix.q\$*" [[lindex $chain $i] getName]]} { set second $i }
    }
    if {$second < 0} continue
    set follower [lindex $chain $second]
    set chain [lreplace $chain $second $second]
    set first [lsearch -exact $chain $inst]
    set chain [linsert $chain [expr {$first + 1}] $follower]
  }
  set last [lindex $chain end]
  if {[regexp {_sync\.meta\$} [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# scan flops by domain
# The reset synchronisers' flops are not SDF cells and stay out.
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [source_port [$inst findITerm CLK]]
  if {![dict exists $domains $source]} { utl::error FLW 950 "[$inst getName] is clocked from '$source'" }
  dict lappend domains $source $inst
}
set main_flops [dict get $domains clk]
set ring_flops [dict get $domains ring_clk]
set total [expr {[llength $main_flops] + [llength $ring_flops]}]

# chain lengths within one flop, with the ring domain at the head of the last chain
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
}
set stripe_lengths [lreplace $lengths end end [expr {[lindex $lengths end] - [llength $ring_flops]}]]

# flops of one clock net kept together along the serpentine, in the order of their mean position
# Neighbours on a chain then share a clock gate, and often a leaf buffer, so that the QN to SI paths see
# little skew at the fast corner and need few hold buffers.
proc by_clock_net {order} {
  set members [dict create]
  set position 0
  foreach inst $order {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $inst $position]
    incr position
  }
  set groups {}
  dict for {net entries} $members {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / double([llength $entries])}]
    lappend groups [list $mean $entries]
  }
  set result {}
  foreach group [lsort -real -index 0 $groups] {
    foreach entry [lindex $group 1] { lappend result [lindex $entry 0] }
  }
  return $result
}

# stripes of main flops from west to east, one a chain
set by_x [lsort -integer -index 1 [lmap inst $main_flops { list $inst {*}[centre $inst] }]]
set chains {}
set start 0
foreach length $stripe_lengths {
  set stripe [lmap entry [lrange $by_x $start [expr {$start + $length - 1}]] { lindex $entry 0 }]
  lappend chains [keep_synchronisers [by_clock_net [serpentine $stripe 6]]]
  incr start $length
}
set ring_order [keep_synchronisers [by_clock_net [serpentine $ring_flops 2]]]

# drop the ties that hold scan_out low in the RTL
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set tie [$iterm getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# port buffers, so that no chain end sees the pin's load or drive directly
proc port_buffer {name input output location} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $location
  return $buffer
}

# stitch: scan_in, each QN to the next SI, scan_out
set ring_clock [[$block findBTerm ring_clk] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain position instance cell clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set stage_net [odb::dbNet_create $block "scan_in_$chain"]
  port_buffer "scan_in_buffer_$chain" [$scan_in getNet] $stage_net [pin_location $scan_in]

  set elements [lmap inst [lindex $chains $chain] { list $inst clk }]
  if {$chain == $chain_count - 1} {
    # ring flops first, then a latch open while ring_clk is low, which holds the last ring bit
    # over the main clock's edge in shift
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup]
    [$latch findITerm CLK] connect $ring_clock
    set last_ring [lindex $ring_order end]
    place_at $latch [centre $last_ring]
    set elements [concat [lmap inst $ring_order { list $inst ring_clk }] [list [list $latch ring_clk]] $elements]
  }

  set position 0
  foreach element $elements {
    lassign $element inst clock
    set cell [[$inst getMaster] getName]
    if {[string match DLL* $cell]} {
      set input [$inst findITerm D]
      set output [$inst findITerm Q]
    } else {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
    }
    $input disconnect
    $input connect $stage_net
    set stage_net [$output getNet]
    if {$stage_net eq "NULL"} {
      set stage_net [odb::dbNet_create $block "[$inst getName]_qn"]
      $output connect $stage_net
    }
    puts $report "$chain $position [string map {\\ {}} [$inst getName]] $cell $clock"
    incr position
  }

  set tail [lindex $elements end 0]
  port_buffer "scan_out_buffer_$chain" $stage_net [$scan_out getNet] [centre $tail]
  utl::info FLW 951 "scan chain $chain: [llength $elements] elements"
}
close $report

# every SE on scan_en, as the swap left it
foreach inst [concat $main_flops $ring_flops] {
  if {[source_port [$inst findITerm SE]] ne "scan_en"} { utl::error FLW 952 "[$inst getName]/SE is not driven from scan_en" }
}
global_connect
