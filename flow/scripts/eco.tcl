source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set block [ord::get_db_block]

# parasitics of the routed wires at both corners, read from the final report's SPEF, since after an extraction in
# this session the detailed route sees every old wire as a conflict
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}

proc slacks {stage} {
  utl::info FLW 970 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew misses" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}

slacks "routed"

# cells and net pin counts as routed, to find what the steps below change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  dict set net_pins $net [$net getITermCount]
}

# repair on the extracted parasitics inside an incremental global route, so that untouched nets keep their guides
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# clock pins over 45 ps of slew at the slow corner (about 60 ps at TT, sign-off's clock slew limit) move to leaf
# buffers of their own. Their nets and the nets above them are routed again.
source $::env(WFE_SCRIPTS)/clock_leaf_split.tcl
set clock_nets [split_clock_leaves $block BUFx4_ASAP7_75t_L 45]

# port registers clocked more than 95% of sign-off's bound from their clock's mean at the slow corner (44.7 of
# 47.05 ps at clk) move to a leaf nearer it (eco_port_leaves.tcl)
source $::env(WFE_SCRIPTS)/eco_port_leaves.tcl
set clock_nets [concat $clock_nets [move_port_registers $block 0.95 30]]

# long connections on failing setup paths get a buffer half way (eco_long_nets.tcl)
source $::env(WFE_SCRIPTS)/eco_long_nets.tcl
utl::info FLW 976 "[buffer_long_nets BUFx4_ASAP7_75t_SL 0 30 60] buffers on long connections"

# long nets over 280 ps of slew at the slow corner get a repeater every 35 um (eco_long_nets.tcl)
utl::info FLW 978 "[buffer_slow_loads BUFx4_ASAP7_75t_SL 280 30 35] buffers on slow nets"

# a repair stops with RSZ-0074 on a net whose global route the incremental router holds only in part, so that net
# and its cells are left as they are and the repair runs again
proc repair_around_partial_routes {args} {
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\].* and net '([^']+)'} $output -> name]} {
      error $message
    }
    set net [get_nets $name]
    set_dont_touch $net
    foreach pin [get_pins -of_objects $net] {
      set_dont_touch [get_cells -of_objects $pin]
    }
    utl::warn FLW 979 "net $name and its cells left out of the repair (RSZ-0074), repair again"
  }
  error "repair stopped on partial routes ten times"
}

# Nets that the steps above created or changed get fresh estimates, and every other net keeps its extracted
# parasitics. The estimator starts only now, since an edit made while it runs leaves it with invalid nets that stop
# the repair (EST-0104). From here the repair estimates each net that it changes.
set sta_nets [dict create]
foreach net [get_nets *] {
  dict set sta_nets [sta::sta_to_db_net $net] $net
}
set estimated 0
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}
foreach net [$block getNets] {
  if {[dict exists $net_pins $net] && [dict get $net_pins $net] == [$net getITermCount]} continue
  if {![dict exists $sta_nets $net] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  est::estimate_parasitic_net [dict get $sta_nets $net]
  incr estimated
}
utl::info FLW 984 "$estimated changed nets estimated, the others extracted"
slacks "before repair"

repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_around_partial_routes repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_around_partial_routes repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
slacks "repaired"

# the session's slack on its worst endpoints, set beside the extracted slack by the final report
set session_slack [open $::env(REPORTS_DIR)/6_eco_session_slack.txt w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 49] {
    puts $session_slack [format "%s %s %s %.2f" $check [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $session_slack

# Only new and resized cells may move in legalisation. Every other cell is locked, since a neighbour moved
# under its routed wires breaks them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on a new, resized or moved cell lose their wires and are routed again
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed_cells $inst
}

# Wires of changed nets are destroyed and routed again (eco_route.tcl), and so are those of the cells near a changed
# one; their names go to a report.
source $::env(WFE_SCRIPTS)/eco_route.tcl
eco_route_open $::env(REPORTS_DIR)/6_eco_rerouted.txt
set touched [eco_neighbour_cells $changed_cells]

# A neighbour keeps its clock wires. The clock nets of a split leaf or a moved port register are routed again.
set rerouted 0
foreach net $clock_nets {
  incr rerouted [eco_destroy $net]
}
foreach inst $changed_cells {
  incr rerouted [eco_destroy_cell $inst]
}
dict for {name inst} $touched {
  incr rerouted [eco_destroy_cell $inst 1]
}
utl::info FLW 971 "[llength $changed_cells] cells new, resized or moved, [dict size $touched] cells with their\
  neighbours, $rerouted nets to route again"
# congestion is reported rather than fatal (GRT-0116), so that its report is written and the router can clear it
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

eco_route_finish $::env(REPORTS_DIR)/6_eco_drc.rpt
