set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# flow settings
set settings {}
set file [open $::env(FLOW_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $file
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 WFE_CORE_WIDTH 230.742 WFE_CORE_HEIGHT 144.180 WFE_CORE_MARGIN 2.160} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in $::env(FLOW_SETTINGS)"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], expected $expected"
  } else {
    pass "$name $expected"
  }
}

read_db $::env(PLACED_ODB)
# a bad case edits the database in memory before it is checked
if {[info exists ::env(FLOORPLAN_EDIT)]} {
  source $::env(FLOORPLAN_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilisation
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} { fail [format "core aspect %.3f, expected 1.6" $aspect] } else { pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect] }
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$die_area > 35000} { fail [format "die %.0f um2, over the 35,000 um2 of the frozen outline" $die_area] } else { pass [format "die %.0f um2" $die_area] }
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the outline is fixed since RTL freeze at 48%, so netlist growth shows here. The design routes clean at 52%, and
# more than three points above that asks for a new look at the outline.
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilisation < 47.0 || $utilisation > 55.0} {
  fail [format "utilisation %.1f%%, expected 47%% to 55%% in the frozen outline" $utilisation]
} else {
  pass [format "utilisation %.1f%% in the frozen outline (cells %.0f um2, macros %.0f um2)" $utilisation $cell_area $macro_area]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 12} { fail "[llength $macros] macros, expected 12" }
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fail "macro [$inst getName] is [$inst getOrient], expected R0 or MY" }
  if {![$inst isFixed]} { fail "macro [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
pass "[llength $macros] macros checked for orientation, status and outline"

# keep-outs: rows clear of every macro's halo, soft blockages over the gaps between banks and a hard one over the
# gap between the record buffer pairs
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { incr hard }
}
if {$soft < 6 || $hard < 1} {
  fail "$soft soft and $hard hard blockages, expected 6 soft over the gaps between banks and 1 hard between the buffer pairs"
} else {
  pass "$soft soft and $hard hard blockages, rows clear of the macro halos"
}

# pin sides by interface
set sides {s_axis_* west m_axis_* east ring_* south scan_* south test_mode south clk south rst_n south}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  set pins [$bterm getBPins]
  if {$expected eq ""} { fail "port $name belongs to no interface"; continue }
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$side ne $expected} { fail "port $name is on the $side edge, expected $expected" }
}
pass "$signal_ports ports checked against their sides"

# pin layers within the signal routing layers
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} { fail "port [$bterm getName] is on $layer, outside M2 to M7" }
    }
  }
}

# scan: every plain flop swapped but those of the reset synchronisers, eight chains' ports
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { incr scan_flops }
  if {[string match DFF?QN* $master] && ![regexp {^u_(main|ring)_reset\.} [$inst getName]]} {
    fail "flop [$inst getName] is still $master"
  }
}
foreach port {scan_in scan_out} {
  set count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$port\\\[*"]]
  if {$count != 8} { fail "$count $port ports, expected 8" }
}
if {!$scan_flops} { fail "no scan flops" } else { pass "$scan_flops scan flops, 8 scan_in and 8 scan_out ports" }

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
