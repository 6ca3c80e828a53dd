# clock pins of the registers that start or end the timed paths of some ports
proc port_registers {ports} {
  set registers {}
  foreach direction {from to} {
    set selected [get_ports -quiet $ports -filter "direction == [expr {$direction eq "from" ? "input" : "output"}]"]
    if {![llength $selected]} continue
    foreach path_end [find_timing_paths -$direction $selected -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      # the pins run from the endpoint back to the clock source
      set pins [[$path_end path] pins]
      if {$direction eq "from"} {
        set pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects [lindex $pins 0]]]
      }
      foreach pin $pins {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
          dict set registers [get_full_name $pin] $pin
        }
      }
    }
  }
  return [dict values $registers]
}

# with both corners loaded, the latest arrival is the slow corner's and the earliest the fast corner's
proc arrival_spread {pins property} {
  set arrivals [lmap pin $pins { get_property $pin $property }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set deviation 0.0
  foreach arrival $arrivals {
    set deviation [expr {max($deviation, abs($arrival - $mean))}]
  }
  return [list [llength $pins] $mean $deviation [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc clock_report {file} {
  report_worst_slack -max
  sta::redirect_file_begin $file
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }

  # port registers, held to 5% of the period from their mean arrival
  set groups {
    clk {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready m_axis_* scan_out[*]}
    ring_clk {ring_in_* ring_out_* ring_node_id[*]}
  }
  foreach {clock patterns} $groups {
    set pins [port_registers [get_ports $patterns]]
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      lassign [arrival_spread $pins $property] count mean deviation low high
      puts [format "port registers of %s at %s: %d, clock arrival mean %.1f, %.1f to %.1f, largest deviation %.1f" \
        $clock $corner $count $mean $low $high $deviation]
      foreach pin $pins {
        set arrival [get_property $pin $property]
        if {abs($arrival - $mean) > $limit} {
          puts [format "  %s %.1f" [get_full_name $pin] $arrival]
        }
      }
    }
  }

  # slew at every register clock pin
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "largest clock pin slew %.1f at %s" $worst $worst_pin]
  sta::redirect_file_end
}
