set database build/flow/results/asap7/wfe/base/6_final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set database $::env(ODB)
}
set limit_pct 25.0

if {![file exists $database]} {
  puts "FAIL SLVT share: $database does not exist"
  exit 1
}
read_db $database

# standard cells with a signal pin, since taps, fillers and decaps would dilute the share
set counts [dict create SLVT 0 LVT 0 RVT 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    default          { lappend unknown [$master getName] }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "%-4s %6d cells %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
if {[llength $unknown]} {
  puts "FAIL SLVT share on $database: no threshold voltage known for [lsort -unique $unknown]"
  exit 1
}
if {!$total} {
  puts "FAIL SLVT share on $database: no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT share on %s: %.1f%% of %d standard cells, limit %.0f%%" $database $share $total $limit_pct]
  exit 1
}
puts [format "PASS SLVT share on %s: %.1f%% of %d standard cells, limit %.0f%%" $database $share $total $limit_pct]
