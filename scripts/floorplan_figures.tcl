set database build/flow/results/asap7/wfe/base/6_final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set database $::env(ODB)
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set work build/checks/floorplan_figures
set start_utilisation_pct 48.0
set largest_leaf 50

if {![file exists $database]} {
  puts "FAIL floorplan figures: $database does not exist"
  exit 1
}

# each corner is timed in a session of its own, so that no latency mixes the two
if {[info exists ::env(FIGURES_CORNER)]} {
  set corner $::env(FIGURES_CORNER)
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $database
  read_sdc constraints/wfe_func.sdc
  set_propagated_clock [all_clocks]

  # figures without the derates, so that they read as the tree's own delays
  unset_timing_derate

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    file mkdir $work
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/$corner.spef
    read_spef $work/$corner.spef
    set parasitics extracted
  } elseif {[grt::have_routes]} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "estimated from global route"
  } else {
    # clock wires as the tree stage estimates them
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # the clock gate above a register, through the tree's buffers, or the clock port for an ungated one
  proc gate_above {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return "ungated" }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
      set input [$cell findITerm A]
      if {$input eq "NULL"} { return "ungated" }
      set net [$input getNet]
    }
  }

  set arrivals [dict create]
  set subtrees [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "macros" : "registers"}]
    foreach clock [get_property $pin clocks] {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend arrivals "[get_name $clock] $kind" $arrival
      if {[get_name $clock] eq "clk" && $kind eq "registers"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        regexp {[^/]+$} [get_full_name $pin] pin_name
        dict lappend subtrees [gate_above $inst $pin_name] $arrival
      }
    }
  }
  dict for {gate values} $subtrees {
    puts [format "SUBTREE %s %d %.1f %.1f %.1f" [string map {\\ {}} $gate] [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  dict for {key values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "FIGURE %s %s %s %d %.1f %.1f %.1f %s" $corner {*}$key [llength $values] $low $mean $high $parasitics]
  }
  exit 0
}

read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# utilisation as the core was sized: standard cells with a signal pin, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set cell_area [expr {$cell_area + $area}]
      break
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation %.1f%% against the start target of %.0f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $utilisation $start_utilisation_pct $cell_area $macro_area $core_area]

# a built tree leaves no clock net with more than a leaf's sinks
proc clock_tree {net visited} {
  upvar $visited seen
  if {[dict exists $seen [$net getName]]} return
  dict set seen [$net getName] 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
      set next [[$inst findITerm GCLK] getNet]
    } else {
      incr sinks
    }
    if {$next ne "NULL"} { clock_tree $next seen }
  }
  dict set seen [$net getName] $sinks
}
set untreed {}
foreach port {clk ring_clk} {
  set nets [dict create]
  clock_tree [[$block findBTerm $port] getNet] nets
  dict for {name sinks} $nets {
    if {$sinks > $largest_leaf} { lappend untreed [list $name $sinks] }
  }
}
if {[llength $untreed]} {
  lassign [lindex [lsort -integer -decreasing -index 1 $untreed] 0] name sinks
  set count [llength $untreed]
  puts "FAIL floorplan figures on $database: no complete clock tree, so insertion delay and skew are not measured;\
    $count clock [expr {$count == 1 ? "net drives" : "nets drive"}] over $largest_leaf clock pins, the most $sinks on net $name"
  exit 1
}

set summary {}
file mkdir $work
foreach corner {slow fast} {
  set ::env(FIGURES_CORNER) $corner
  if {[catch {exec openroad -exit -no_init -no_splash -threads 4 [info script] 2>@1} output]} {
    puts "FAIL floorplan figures on $database: the $corner corner did not time: [lindex [split $output "\n"] end]"
    exit 1
  }
  set found 0
  set subtree_file [open $work/subtrees_$corner.txt w]
  puts $subtree_file "clk registers by the clock gate above them at the $corner corner: gate, registers, earliest, mean and latest arrival (ps)"
  set means {}
  foreach line [split $output "\n"] {
    if {[regexp {^SUBTREE (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> gate count low mean high]} {
      puts $subtree_file [format "%-50s %5d %7.1f %7.1f %7.1f" $gate $count $low $mean $high]
      lappend means $mean
    }
    if {![regexp {^FIGURE (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (.*)$} $line -> timed_corner clock kind count low mean high parasitics]} continue
    incr found
    puts [format "%-4s %-8s %-9s %5d sinks: insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps (parasitics %s)" \
      $timed_corner $clock $kind $count $low $high $mean [expr {$high - $low}] $parasitics]
    if {$clock eq "clk" && $kind eq "registers"} {
      lappend summary [format "clk %s insertion %.0f ps, skew %.0f ps" $corner $mean [expr {$high - $low}]]
    }
  }
  close $subtree_file
  if {!$found || ![llength $means]} {
    puts "FAIL floorplan figures on $database: no clock arrivals at the $corner corner"
    exit 1
  }
  puts [format "%-4s clk      subtrees  %5d gates and the ungated tree: mean insertion %6.1f to %6.1f ps (%s)" $corner \
    [expr {[llength $means] - 1}] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $work/subtrees_$corner.txt]
}
puts [format "PASS floorplan figures on %s: utilisation %.1f%% (start target %.0f%%), %s" \
  $database $utilisation $start_utilisation_pct [join $summary ", "]]
