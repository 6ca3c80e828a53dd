# a connection on a failing setup path whose load lies more than reach_um from its driver gets a buffer half way,
# since the repair does not buffer such nets (RSZ-0075). Stages faster than stage_limit and connections driven by
# the repair's repeaters are left alone, since a buffer there costs more than the wire it cuts.

proc eco_pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_long_nets {master slack_limit reach_um slew_limit {stage_limit 100} {paths 200}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set done [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                  -slack_max $slack_limit -sort_by_slack] {
    set previous ""
    set driver_arrival ""
    set last_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $previous direction] eq "output" \
            && [get_property $pin direction] eq "input"} {
        lassign [eco_pin_location $previous] dx dy
        lassign [eco_pin_location $pin] lx ly
        set net [get_nets -of_objects $pin]
        set key [get_full_name $net]
        set driver_cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $previous]] name]
        if {abs($lx - $dx) + abs($ly - $dy) > $reach && ![dict exists $done $key]
            && ![string match BUF* $driver_cell] && ![string match INV* $driver_cell]
            && $driver_arrival ne "" && $arrival - $driver_arrival > $stage_limit
            && [get_property $pin slew_max] > $slew_limit} {
          dict set done $key 1
          # the far load and the loads near it
          set loads {}
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [eco_pin_location $load] x y
            if {abs($x - $lx) + abs($y - $ly) <= 10 * $dbu} { lappend loads $load }
          }
          set x [expr {($dx + $lx) / 2.0 / $dbu}]
          set y [expr {($dy + $ly) / 2.0 / $dbu}]
          insert_buffer -buffer_cell $master -net $net -load_pins $loads -location [list $x $y] \
            -buffer_name "eco_long_$count" -net_name "eco_long_net_$count"
          utl::info FLW 975 [format "eco_long_%d on %s: %d loads %.1f um from the driver" $count $key \
            [llength $loads] [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]]
          incr count
        }
      }
      # the arrival at the driver's input, for the stage delay of the next connection
      if {[get_property $pin direction] eq "output"} { set driver_arrival $last_arrival }
      set last_arrival $arrival
      set previous $pin
    }
  }
  return $count
}

# long nets over slew_limit at the slow corner get a repeater every segment_um towards the farthest slow load, since
# repair_design sees no parasitics of its own on the extracted database (EST-0027) and leaves them. A driver over
# the limit itself, such as a scan flop that repair may not resize, gets one more buffer beside it.
proc buffer_slow_loads {master slew_limit reach_um segment_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set count 0
  set work {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    set box [$db_net getTermBBox]
    if {[$box dx] + [$box dy] <= $reach} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [eco_pin_location $driver] dx dy
    set far ""
    set far_distance 0
    set far_slew 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew <= $slew_limit} continue
      lassign [eco_pin_location $load] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_distance} {
        set far $load
        set far_distance $distance
        set far_slew $slew
      }
    }
    if {$far eq "" || $far_distance <= $reach} continue
    lappend work [list $net $driver $far $far_distance $far_slew [get_property $driver slew_max]]
  }

  foreach item $work {
    lassign $item net driver far far_distance far_slew driver_slew
    lassign [eco_pin_location $driver] dx dy
    lassign [eco_pin_location $far] lx ly
    set segments [expr {int(ceil($far_distance / double($segment_um * $dbu)))}]
    set inserted 0
    for {set i [expr {$segments - 1}]} {$i >= 1} {incr i -1} {
      set fraction [expr {double($i) / $segments}]
      set loads {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [eco_pin_location $load] x y
        if {abs($x - $dx) + abs($y - $dy) > $fraction * $far_distance} { lappend loads $load }
      }
      set x [expr {($dx + $fraction * ($lx - $dx)) / $dbu}]
      set y [expr {($dy + $fraction * ($ly - $dy)) / $dbu}]
      insert_buffer -buffer_cell $master -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name "eco_slew_$count" -net_name "eco_slew_net_$count"
      incr count
      incr inserted
    }
    if {$driver_slew > $slew_limit} {
      insert_buffer -buffer_cell $master -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
        -buffer_name "eco_slew_$count" -net_name "eco_slew_net_$count"
      incr count
      incr inserted
    }
    utl::info FLW 977 [format "%s: %d buffers, slowest load %.1f um from the driver at %.0f ps, driver at %.0f ps" \
      [get_full_name $net] $inserted [expr {$far_distance / double($dbu)}] $far_slew $driver_slew]
  }
  return $count
}
