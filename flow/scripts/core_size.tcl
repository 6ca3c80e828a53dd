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

# outline at the starting utilisation, snapped to sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::env(WFE_UTILIZATION)}]
set width [expr {$site_width * round(sqrt($core_area * $::env(WFE_ASPECT)) / $site_width)}]
set height [expr {$row_height * round($width / $::env(WFE_ASPECT) / $row_height)}]
set margin [expr {8 * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
utl::info FLW 900 [format "cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]
