# ports whose names match the patterns, bus bits from the highest down
proc ports {args} {
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { utl::error FLW 901 "no port matches $pattern" }
    foreach name [lsort -dictionary -decreasing $matched] { lappend found $name }
  }
  return $found
}

# one pin per port, evenly along an edge from first to last (um), on the edge's routing layer
proc spread {names edge first last} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set position $first
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.24 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# place_pin reports every pin that it snaps to a track
suppress_message PPL 70

set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]

# input stream, west, in front of the bank array
set middle [expr {$die_height / 2}]
spread [ports s_axis_tdata*] west [expr {$middle + 36}] [expr {$middle - 36}]
spread [ports s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready] west [expr {$middle - 37}] [expr {$middle - 42}]

# output stream, east, along the output slice
spread [ports m_axis_tdata* m_axis_tkeep*] east [expr {$die_height - 6}] 6
spread [ports m_axis_tlast m_axis_tvalid m_axis_tready] east 4.5 3

# ring, scan, clocks and resets, south, around the ring node
set centre [expr {$die_width / 2}]
spread [ports scan_in* scan_en test_mode] south [expr {$centre - 60}] [expr {$centre - 44}]
spread [ports rst_n clk ring_clk ring_rst_n] south [expr {$centre - 40}] [expr {$centre - 34}]
spread [ports ring_node_id* ring_in_valid ring_in_data*] south [expr {$centre - 30}] [expr {$centre + 4}]
spread [ports ring_out_valid ring_out_data*] south [expr {$centre + 8}] [expr {$centre + 37}]
spread [ports scan_out*] south [expr {$centre + 44}] [expr {$centre + 52}]
