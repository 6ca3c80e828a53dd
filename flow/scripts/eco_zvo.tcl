source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# registers by their name in the RTL, without the suffix that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 980 "register $name is not in the database" }
  return [dict get $::registers $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 981 "[$inst getName] has no pin $name" }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# the driving pin behind a chain of buffers
proc source_pin {net} {
  set iterm [driver $net]
  while {$iterm ne "NULL" && [is_buffer [$iterm getInst]]} {
    set iterm [driver [[[$iterm getInst] findITerm A] getNet]]
  }
  return $iterm
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

# combinational cells behind a pin, up to registers, ports and the nets in stops
proc fan_in {iterm {stops {}}} {
  set cells [dict create]
  set leaves {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [$current getNet]
    if {$net eq "NULL"} continue
    set source [source_pin $net]
    if {$source ne "NULL" && [lsearch -exact $stops [$source getNet]] >= 0} {
      lappend leaves $current
      continue
    }
    set from [driver $net]
    if {$from eq "NULL"} continue
    set cell [$from getInst]
    if {[is_register $cell] || [dict exists $cells [$cell getName]]} continue
    dict set cells [$cell getName] $cell
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} { lappend pending $input }
    }
  }
  return [list $cells $leaves]
}

set created {}
proc add_cell {master name} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} { utl::error FLW 982 "no cell $master" }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  lappend ::created $inst
  return $inst
}

# a new gate with its own output net
proc gate {master name inputs} {
  set inst [add_cell $master $name]
  foreach {pin_name net} $inputs {
    [pin $inst $pin_name] connect $net
  }
  set output [odb::dbNet_create $::block ${name}_out]
  [pin $inst Y] connect $output
  return $output
}

# insert a gate in front of a register's D pin: its own inputs plus the old D net on the pin left over
proc gate_d_pin {register_name master name inputs old_pin} {
  set d_pin [pin [register $register_name] D]
  set old_net [$d_pin getNet]
  $d_pin disconnect
  set output [gate $master $name [concat $inputs [list $old_pin $old_net]]]
  $d_pin connect $output
  return $output
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc qn {name} {
  return [[pin [register $name] QN] getNet]
}

# cells as routed, to count what the change adds and moves
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# edits inside an incremental global route, so that untouched nets keep their guides
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CTRL bit 1, on the ungated leaf and scan enable of CTRL.enable
set enable [register u_regs.enable]
set omit_zero [add_cell SDFHx1_ASAP7_75t_L {u_regs.omit_zero$_SDFFE_PN0P_}]
[pin $omit_zero CLK] connect [[pin $enable CLK] getNet]
[pin $omit_zero SE] connect [[pin $enable SE] getNet]
set omit_zero_n [odb::dbNet_create $block u_regs.omit_zero_n]
[pin $omit_zero QN] connect $omit_zero_n
set omit_zero_net [gate INVx2_ASAP7_75t_R zvo_omit_zero [list A $omit_zero_n]]

# CTRL write refused: bit 1 changes while the configuration is closed
# config_open is the AND of ~enable and idle, found as the gate on enable's QN that feeds both the BATCH and
# the GROUP write gates. The equivalence check of the result proves the choice.
set enable_n [[pin $enable QN] getNet]
lassign [fan_in [pin [$block findInst u_regs.u_batch_gate.u_cell] ENA]] batch_cone
lassign [fan_in [pin [$block findInst u_regs.u_group_gate.u_cell] ENA]] group_cone
set candidates {}
foreach iterm [$enable_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set cell [$iterm getInst]
  if {[is_register $cell] || [is_buffer $cell]} continue
  if {[dict exists $batch_cone [$cell getName]] && [dict exists $group_cone [$cell getName]]} {
    lappend candidates [[pin $cell Y] getNet]
  }
}
if {[llength $candidates] != 1} { utl::error FLW 984 "config_open not found: [llength $candidates] candidates" }
set config_open [lindex $candidates 0]
utl::info FLW 985 "config_open is net [$config_open getName]"

# config_open comes late from the idle tree, so it enters the last gate of the refusal and the rest is early
set equal [gate XNOR2x1_ASAP7_75t_R zvo_ctrl_equal [list A [qn u_regs.frame_data\[1\]] B $omit_zero_n]]
set changing [gate NOR2x1_ASAP7_75t_R zvo_ctrl_changing [list A [qn u_regs.frame_write] B $equal]]
set address_low [gate AND4x1_ASAP7_75t_R zvo_ctrl_address [list \
  A [qn u_regs.frame_address\[0\]] B [qn u_regs.frame_address\[1\]] \
  C [qn u_regs.frame_address\[2\]] D [qn u_regs.frame_address\[3\]]]]
set change [gate AND4x1_ASAP7_75t_R zvo_ctrl_change [list A $address_low \
  B [qn u_regs.frame_address\[4\]] C [qn u_regs.frame_address\[5\]] D $changing]]
set change_n [gate INVx1_ASAP7_75t_R zvo_ctrl_change_n [list A $change]]
set refused [gate NOR2x1_ASAP7_75t_SL zvo_ctrl_refused [list A $config_open B $change_n]]
set refused_n [gate OR2x2_ASAP7_75t_SL zvo_ctrl_refused_n [list A $config_open B $change_n]]

# CTRL.enable: a refused write passes the register's own value through the data input of its write logic
lassign [fan_in [pin $enable D] [list $enable_n [qn u_regs.frame_data\[0\]]]] enable_cone enable_leaves
set data_leaves {}
set enable_leaf_pins {}
foreach leaf $enable_leaves {
  if {[[source_pin [$leaf getNet]] getNet] eq $enable_n} {
    lappend enable_leaf_pins $leaf
  } else {
    lappend data_leaves $leaf
  }
}
if {![llength $data_leaves]} { utl::error FLW 986 "frame_data\[0\] does not reach u_regs.enable" }
set data_net [[lindex $data_leaves 0] getNet]
set enable_data [gate AO22x1_ASAP7_75t_SL zvo_ctrl_enable_data [list \
  A1 $refused A2 $enable_n B1 $refused_n B2 $data_net]]

# cells on the paths from the leaves to D, which the new register copies
set on_path [dict create]
foreach leaf $enable_leaves { dict set on_path [[$leaf getInst] getName] [$leaf getInst] }
set grown 1
while {$grown} {
  set grown 0
  dict for {name cell} $enable_cone {
    if {[dict exists $on_path $name]} continue
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set from [driver [$input getNet]]
      if {$from ne "NULL" && [dict exists $on_path [[$from getInst] getName]]} {
        dict set on_path $name $cell
        set grown 1
        break
      }
    }
  }
}

# the write logic is copied twice, for CTRL.enable with the refusal on its data input and for the new register. The
# original cells stay, since one of them may feed other logic too and the frozen placement counts a removed cell as a
# change, and the cell that drove CTRL.enable's D is left unread.
proc copy_write_logic {on_path enable_leaf_pins data_leaves own_n data_net prefix} {
  set copies [dict create]
  set index 0
  dict for {name cell} $on_path {
    set copy [add_cell [[$cell getMaster] getName] ${prefix}_$index]
    set output [odb::dbNet_create $::block ${prefix}_${index}_out]
    [pin $copy Y] connect $output
    dict set copies $name [list $copy $output]
    incr index
  }
  dict for {name cell} $on_path {
    set copy [lindex [dict get $copies $name] 0]
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set net [$input getNet]
      set from [driver $net]
      if {[lsearch -exact $enable_leaf_pins $input] >= 0} {
        set net $own_n
      } elseif {[lsearch -exact $data_leaves $input] >= 0} {
        set net $data_net
      } elseif {$from ne "NULL" && [dict exists $copies [[$from getInst] getName]]} {
        set net [lindex [dict get $copies [[$from getInst] getName]] 1]
      }
      [pin $copy [[$input getMTerm] getName]] connect $net
    }
  }
  return $copies
}

# CTRL bit 1: a copy of the write logic of CTRL.enable, on bit 1 of the frame and on the new register
set omit_data [gate AO22x1_ASAP7_75t_SL zvo_ctrl_omit_data [list \
  A1 $refused A2 $omit_zero_n B1 $refused_n B2 [qn u_regs.frame_data\[1\]]]]
set enable_d [driver [[pin $enable D] getNet]]
set enable_copies [copy_write_logic $on_path $enable_leaf_pins $data_leaves $enable_n $enable_data zvo_enable_write]
set copies [copy_write_logic $on_path $enable_leaf_pins $data_leaves $omit_zero_n $omit_data zvo_omit_zero_write]
# the old D net keeps only its driver, and its wire, which still reaches the D pin, goes
set old_enable_d [[pin $enable D] getNet]
[pin $enable D] disconnect
[pin $enable D] connect [lindex [dict get $enable_copies [[$enable_d getInst] getName]] 1]
if {[$old_enable_d getWire] ne "NULL"} { odb::dbWire_destroy [$old_enable_d getWire] }
[pin $omit_zero D] connect [lindex [dict get $copies [[$enable_d getInst] getName]] 1]

# response: status 2 for a refused write, and bit 1 of a CTRL read
gate_d_pin u_regs.response_status\[0\] AND2x2_ASAP7_75t_R zvo_response_status_0 [list A $refused_n] B
gate_d_pin u_regs.response_status\[1\] OR2x2_ASAP7_75t_R zvo_response_status_1 [list A $refused] B
set read_ctrl [gate AND4x1_ASAP7_75t_R zvo_ctrl_read [list A $address_low \
  B [qn u_regs.frame_address\[4\]] C [qn u_regs.frame_address\[5\]] D [qn u_regs.frame_write]]]
gate_d_pin u_regs.response_data\[1\] AO21x1_ASAP7_75t_R zvo_response_data_1 [list A1 $read_ctrl A2 $omit_zero_net] B

# zero test of each lane's field value, five value bits a gate, grouped by place
proc and_level {entries prefix} {
  set outputs {}
  set index 0
  while {[llength $entries]} {
    set first [lindex [lsort -integer -index 1 $entries] 0]
    lassign $first - x y
    set by_distance [lsort -integer -index 3 [lmap entry $entries {
      lassign $entry net ex ey
      list $net $ex $ey [expr {abs($ex - $x) + abs($ey - $y)}]
    }]]
    set group [lrange $by_distance 0 4]
    set entries [lmap entry [lrange $by_distance 5 end] { lrange $entry 0 2 }]
    set inputs {}
    foreach entry $group pin_name {A B C D E} {
      if {$entry ne ""} { lappend inputs $pin_name [lindex $entry 0] }
    }
    set master [lindex {- - AND2x2 AND3x1 AND4x1 AND5x1} [llength $group]]_ASAP7_75t_R
    set output [gate $master ${prefix}_$index $inputs]
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    lappend outputs [list $output [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    incr index
  }
  return $outputs
}

# lane lengths: an omitted field registers a byte count of 15, which wraps to a length of 0
foreach lane {0 1 2 3} {
  set entries {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set flop [register "u_reader.g_output\[$lane\].value\[$bit\]"]
    lappend entries [list [[pin $flop QN] getNet] {*}[centre $flop]]
  }
  set level 0
  while {[llength $entries] > 3} {
    set entries [and_level $entries zvo_lane${lane}_zero_$level]
    incr level
  }
  set inputs [list A $omit_zero_net]
  foreach entry $entries pin_name {B C D} {
    lappend inputs $pin_name [lindex $entry 0]
  }
  set omitted [gate AND4x1_ASAP7_75t_R zvo_lane${lane}_omitted $inputs]
  for {set bit 0} {$bit < 4} {incr bit} {
    gate_d_pin "u_lanes.g_lane\[$lane\].u_lane.first_count\[$bit\]" OR2x2_ASAP7_75t_R \
      zvo_lane${lane}_count_$bit [list A $omitted] B
  }
}

# scan: the new register joins a shortest chain in front of a register on its own clock leaf, which keeps the
# new hold path free of skew, at the place that adds the least wire
# Its QN feeds the next SI, as everywhere in the chains, and the shift test counts the inversions. A
# synchroniser's first stage keeps its second stage as its only follower.
set chains [dict create]
set report [open $::env(WFE_CHAIN_REPORT)]
gets $report header
while {[gets $report line] >= 0} {
  lassign $line chain position name cell clock
  dict lappend chains $chain [list $name $cell $clock]
}
close $report
set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains { llength $members }]]
set leaf [[pin $enable CLK] getNet]
lassign [centre $enable] x y
set best {}
foreach same_leaf {1 0} {
  dict for {chain members} $chains {
    if {[llength $members] != $shortest} continue
    for {set position 1} {$position < [llength $members]} {incr position} {
      set previous_name [regsub {\$_[A-Z0-9_]+_$} [lindex $members $position-1 0] {}]
      if {[string match *_sync.meta $previous_name]} continue
      set previous [register $previous_name]
      set next [register [regsub {\$_[A-Z0-9_]+_$} [lindex $members $position 0] {}]]
      if {$same_leaf && [[pin $next CLK] getNet] ne $leaf} continue
      lassign [centre $previous] px py
      lassign [centre $next] nx ny
      set cost [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y) - abs($px - $nx) - abs($py - $ny)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $position $previous $next] }
    }
  }
  if {$best ne ""} break
}
lassign $best cost chain position previous next
set scan_in [[pin $next SI] getNet]
if {[[source_pin $scan_in] getInst] ne $previous} {
  utl::error FLW 988 "[$next getName]/SI is not driven from [$previous getName] as $::env(WFE_CHAIN_REPORT) says"
}
[pin $next SI] disconnect
[pin $next SI] connect $omit_zero_n
[pin $omit_zero SI] connect $scan_in
utl::info FLW 989 "u_regs.omit_zero joins chain $chain at position $position, after [$previous getName]"

set members [dict get $chains $chain]
dict set chains $chain [linsert $members $position [list [string map {\\ {}} [$omit_zero getName]] \
  [[$omit_zero getMaster] getName] clk]]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report $header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $report "$chain $position [join $member]"
    incr position
  }
}
close $report

# new cells start at the middle of what they connect to, and only they move in legalisation
lassign [centre $enable] ex ey
$omit_zero setLocation $ex $ey
$omit_zero setPlacementStatus PLACED
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $created {
    if {$inst eq $omit_zero} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
        if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
        lassign [centre $cell] cx cy
        lappend xs $cx
        lappend ys $cy
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
  }
}

proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # new cells keep two sites clear on each side, so that their pins have access among the routed wires
  dict for {name inst} $::new_cells { dpl::set_padding_inst $inst 2 2 }
  detailed_placement
  dict for {name inst} $::new_cells { dpl::set_padding_inst $inst 0 0 }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set new_cells [dict create]
foreach inst $created { dict set new_cells [$inst getName] $inst }
legalise

# the changed registers and the spliced scan input
set endpoints [list [pin $omit_zero D] [pin $omit_zero SI] [pin $next SI] [pin $enable D]]
foreach name {u_regs.response_status[0] u_regs.response_status[1] u_regs.response_data[1]} {
  lappend endpoints [pin [register $name] D]
}
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend endpoints [pin [register "u_lanes.g_lane\[$lane\].u_lane.first_count\[$bit\]"] D]
  }
}
set endpoint_pins [lmap iterm $endpoints {
  get_pins [string map {\\ {} [ ? ] ?} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}]

# repair of those paths alone on placement parasitics: the new cells of a failing setup path go to SLVT, and a
# buffer goes in front of a pin that fails hold
estimate_parasitics -placement
set hold_buffers 0
foreach iterm $endpoints sta_pin $endpoint_pins {
  set path [lindex [find_timing_paths -to $sta_pin -path_delay max -scenes slow -sort_by_slack] 0]
  if {$path ne "" && [get_property $path slack] < $::env(SETUP_SLACK_MARGIN)} {
    foreach point [get_property $path points] {
      set inst [$block findInst [file dirname [get_full_name [get_property $point pin]]]]
      if {$inst eq "NULL" || ![dict exists $new_cells [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regsub {_R$} $master _SL faster]} {
        $inst swapMaster [$db findMaster $faster]
        utl::info FLW 993 "[$inst getName] to $faster for [get_full_name $sta_pin]"
      }
    }
  }
  set path [lindex [find_timing_paths -to $sta_pin -path_delay min -scenes fast -sort_by_slack] 0]
  if {$path ne "" && [get_property $path slack] < $::env(HOLD_SLACK_MARGIN)} {
    set net [$iterm getNet]
    set buffer [add_cell BUFx2_ASAP7_75t_R zvo_hold_$hold_buffers]
    set buffered [odb::dbNet_create $block zvo_hold_${hold_buffers}_out]
    $iterm disconnect
    $iterm connect $buffered
    [pin $buffer A] connect $net
    [pin $buffer Y] connect $buffered
    $buffer setLocation {*}[centre [$iterm getInst]]
    $buffer setPlacementStatus PLACED
    dict set new_cells [$buffer getName] $buffer
    utl::info FLW 994 "zvo_hold_$hold_buffers in front of [get_full_name $sta_pin]"
    incr hold_buffers
  }
}
if {$hold_buffers} { legalise }
report_checks -path_delay max -scenes slow -to $endpoint_pins -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -to $endpoint_pins -group_path_count 100 -endpoint_path_count 1 -format end

# nets on a new or moved cell lose their wires and are routed again, and so do the signal nets of their neighbours
source $::env(WFE_SCRIPTS)/eco_route.tcl
set added 0
set moved 0
set changed [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [$master getName] {*}[$inst getLocation]]} {
    incr moved
  } else {
    continue
  }
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
dict for {name inst} [eco_neighbour_cells $changed_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 990 "$added cells added, $moved moved, [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_zvo_congestion.rpt

# detailed route in this session, after the incremental global route. Routed in a session of its own from the
# written database, the wires keep short-edged M2 segments that the GDS writer joins away, and LVS fails on the
# missing shapes.
eco_route_open $::env(REPORTS_DIR)/6_eco_zvo_rerouted.txt
eco_route_finish $::env(REPORTS_DIR)/6_eco_zvo_drc.rpt
