set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design wfe
set block [ord::get_db_block]

proc stop {message} {
  puts "CHAIN ERROR $message"
  exit 1
}

# the scan elements that a chain can pass, by kit cell name
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  if {[regexp {^SDF[HL]} $master]} { return flop }
  if {[regexp {^D[HL]Lx} $master]} { return latch }
  return other
}

# the chain elements that a net reaches through buffers and inverters, each with its inversion
proc reached {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      buffer   { set next [[$inst findITerm Y] getNet]; set flip 0 }
      inverter { set next [[$inst findITerm Y] getNet]; set flip 1 }
      flop     { if {$pin eq "SI"} { lappend found [list flop $inst $inverted] }; continue }
      latch    { if {$pin eq "D"} { lappend found [list latch $inst $inverted] }; continue }
      default  { continue }
    }
    if {$next ne "NULL"} {
      lappend found {*}[reached $next [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[kind $inst] eq "flop"} { incr scan_flops }
  if {[regexp {^DFF} $master]} { lappend plain_flops [$inst getName] }
}
puts "scan flops: $scan_flops"
puts "flops outside the chains: [llength $plain_flops] ([join [lrange $plain_flops 0 3] {, }][expr {[llength $plain_flops] > 4 ? ", ..." : ""}])"
if {!$scan_flops} { stop "no scan flops" }

set report [open $::env(CHAINS) w]
set order [open $::env(ORDER) w]
set visited [dict create]
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { stop "no port scan_in\[$chain\]" }
  set net [$port getNet]
  if {$net eq "NULL"} { stop "scan_in\[$chain\] drives nothing" }
  set inverted 0
  set flops 0
  set latches {}
  set position 0
  while {1} {
    set ends [reached $net $inverted]
    if {[llength $ends] == 0} { stop "chain $chain ends at net [$net getName] after $flops flops, before any scan_out" }
    if {[llength $ends] > 1} {
      set names [lmap end $ends { expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [[lindex $end 1] getName]} }]
      stop "chain $chain branches at net [$net getName] after $flops flops: [join $names {, }]"
    }
    lassign [lindex $ends 0] type element inverted
    if {$type eq "port"} {
      if {$element ne "scan_out\[$chain\]"} { stop "chain $chain ends at $element" }
      break
    }
    set name [$element getName]
    if {[dict exists $visited $name]} { stop "chain $chain reaches $name a second time" }
    dict set visited $name $chain
    puts $order "$chain $position [string map {\\ {}} $name] [[$element getMaster] getName]"
    incr position
    if {$type eq "flop"} {
      incr flops
      set inverted [expr {!$inverted}]
      set net [[$element findITerm QN] getNet]
    } else {
      lappend latches "$name ([[$element getMaster] getName])"
      set net [[$element findITerm Q] getNet]
    }
    if {$net eq "NULL"} { stop "chain $chain stops at the unconnected output of $name" }
  }
  incr chained $flops
  puts "chain $chain: $flops flops, [expr {$inverted ? "inverting" : "not inverting"}], latches: [expr {[llength $latches] ? [join $latches {, }] : "none"}]"
  puts $report "$chain $flops $inverted"
}
close $report
close $order

if {$chained != $scan_flops} { stop "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain" }
