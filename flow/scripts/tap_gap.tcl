# the rows in the pinless gap between record buffer macros 1 and 2 go, with their end caps and taps, since the tree
# builder legalises leaf buffers there and a cell in the gap is reached only from its south end. A hard placement
# blockage over the gap alone fails the placement check on those end caps (DPL-0004).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend rams [list [[$inst getBBox] xMin] $inst] }
}
if {[llength $rams] != 4} { utl::error FLW 904 "expected 4 record buffer macros, found [llength $rams]" }
set rams [lmap entry [lsort -integer -index 0 $rams] { lindex $entry 1 }]

set removed_rows 0
set removed_cells 0
for {set i 0} {$i < 3} {incr i} {
  set west [[lindex $rams $i] getBBox]
  set east [[lindex $rams [expr {$i + 1}]] getBBox]
  # only the narrow gap between the pairs, since the channels within a pair face their pins
  if {[$east xMin] - [$west xMax] > 10 * $dbu} continue
  # the cells that stand between the two macros
  set between {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$west xMax] && [$cell xMax] <= [$east xMin]} { lappend between $inst }
  }
  # every row segment between the two macros that overlaps their height, and the cells in it
  set victims [dict create]
  set gap_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$west xMax] || [$box xMax] > [$east xMin]} continue
    if {[$box yMax] <= [$west yMin] || [$box yMin] >= [$west yMax]} continue
    lappend gap_rows $row
    foreach inst $between {
      set cell [$inst getBBox]
      if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} { dict set victims [$inst getName] $inst }
    }
  }
  dict for {name inst} $victims {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  foreach row $gap_rows {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
if {$removed_rows == 0} { utl::error FLW 905 "no rows found in the gap between the record buffer pairs" }
utl::info FLW 906 "$removed_rows rows and $removed_cells end caps and taps removed from the gap between the record buffer pairs"
