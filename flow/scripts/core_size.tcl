set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# every flop counted at its scan twin's area, since the swap follows in POST_FLOORPLAN_TCL
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge suffix]} {
    set master [$db findMaster SDF$edge$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze from the frozen netlist at 48%, so a larger netlist raises the
# utilisation and never the outline.
set width $::env(WFE_CORE_WIDTH)
set height $::env(WFE_CORE_HEIGHT)
set margin $::env(WFE_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
utl::info FLW 900 [format "cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $width $height $utilisation]
