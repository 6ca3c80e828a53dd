# signal connections across a record buffer macro, to judge whether the record buffer splits the aligner's logic
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box getDY] < 50 * $dbu} continue
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 4} { error "expected 4 record buffer macros, found [llength $boxes]" }
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set crossing {}
set connections 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[[[$driver getInst] getMaster] isBlock]} continue
  lassign [center $driver] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    incr connections
    lassign [center $iterm] x y
    set lx [expr {min($x, $dx)}]; set hx [expr {max($x, $dx)}]
    set ly [expr {min($y, $dy)}]; set hy [expr {max($y, $dy)}]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$lx < $bx2 && $hx > $bx1 && $ly < $by2 && $hy > $by1} {
        lappend crossing [list [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}] [[$driver getInst] getName] \
          [[$iterm getInst] getName]]
        break
      }
    }
  }
}
set crossing [lsort -real -decreasing -index 0 $crossing]
set long 0
foreach entry $crossing { if {[lindex $entry 0] > 30} { incr long } }
set out [open $::env(CROSSINGS) w]
puts $out "connections between cells: $connections; crossing a record buffer macro: [llength $crossing]; of those over 30 um: $long"
foreach entry [lrange $crossing 0 19] {
  puts $out [format "%6.1f um  %s -> %s" {*}$entry]
}
close $out
