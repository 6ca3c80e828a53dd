# every macro fixed inside the core, on the manufacturing grid, R0 or MY, and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { utl::error FLW 910 "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { utl::error FLW 911 "macro $name is [$inst getOrient], but only R0 and MY keep its M4 pins horizontal" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { utl::error FLW 913 "macro $name is off the manufacturing grid" }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 914 "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
utl::info FLW 915 "[llength $placed] macros fixed, legal and R0 or MY"
