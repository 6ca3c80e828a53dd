set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros of one master, ordered by the first index in their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    regexp {([0-9]+)} [$inst getName] -> index
    lappend found [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# bank array: pairs two wide and two high, bank 2k mirrored so that both banks' pins face the channel between them
set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 8} { utl::error FLW 902 "expected 8 column banks, found [llength $banks]" }
set bank_width 8.36
set bank_height 33.6
set bank_channel 12.0
set bank_gap 7.56
set pair_width [expr {2 * $bank_width + $bank_channel}]
set array_left [expr {$core_left + 15.12}]
set array_bottom [snap [expr {($core_bottom + $core_top) / 2 - $bank_height - $bank_gap / 2}] 0.27]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$array_left + ($pair % 2) * ($pair_width + $bank_gap)}]
  set y [expr {$array_bottom + ($pair / 2) * ($bank_height + $bank_gap)}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list [expr {$x + $bank_width + $bank_channel}] $y] -orientation R0
}

# record buffer: two mirrored pairs flush with the north edge, east of the centre
set rams [macros_of fakeram_256x128]
if {[llength $rams] != 4} { utl::error FLW 903 "expected 4 record buffer macros, found [llength $rams]" }
set ram_width 16.72
set ram_height 84.0
set ram_channel 14.04
set ram_gap 5.4
set buffer_width [expr {4 * $ram_width + 2 * $ram_channel + $ram_gap}]
set buffer_left [snap [expr {$core_right - 15.12 - $buffer_width}] 0.054]
# place_macro snaps the pins to the M4 tracks, so one track pitch of room keeps the snapped macro inside the core
set buffer_bottom [expr {$core_top - $ram_height - 0.048}]
for {set pair 0} {$pair < 2} {incr pair} {
  set x [expr {$buffer_left + $pair * (2 * $ram_width + $ram_channel + $ram_gap)}]
  place_macro -macro_name [lindex $rams [expr {2 * $pair}]] -location [list $x $buffer_bottom] -orientation MY
  place_macro -macro_name [lindex $rams [expr {2 * $pair + 1}]] -location [list [expr {$x + $ram_width + $ram_channel}] $buffer_bottom] -orientation R0
}

# soft blockages over the pinless gaps between the banks, which are open at both ends, so that logic stays in the
# channels they face
set gaps {}
for {set row 0} {$row < 2} {incr row} {
  set y [expr {$array_bottom + $row * ($bank_height + $bank_gap)}]
  lappend gaps [list [expr {$array_left + $pair_width}] $y [expr {$array_left + $pair_width + $bank_gap}] [expr {$y + $bank_height}]]
}
set gap_bottom [expr {$array_bottom + $bank_height}]
foreach pair {0 1} {
  set x [expr {$array_left + $pair * ($pair_width + $bank_gap)}]
  foreach left [list $x [expr {$x + $bank_width + $bank_channel}]] {
    lappend gaps [list $left $gap_bottom [expr {$left + $bank_width}] [expr {$gap_bottom + $bank_gap}]]
  }
}
foreach gap $gaps {
  create_blockage -region $gap -soft
}

# a hard blockage over the pinless gap between record buffer macros 1 and 2, since the tree builder legalises leaf
# buffers into it under a soft one and the gap is closed at the north edge, so a cell there is reached from the south
set x [expr {$buffer_left + 2 * $ram_width + $ram_channel}]
create_blockage -region [list $x $buffer_bottom [expr {$x + $ram_gap}] $core_top]

foreach name [concat $banks $rams] {
  [$block findInst $name] setPlacementStatus FIRM
}
