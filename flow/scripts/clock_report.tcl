# register clock pins on the timed port paths, by clock, with the ports found by query as sign-off finds them. A path
# under set_max_delay (the resets, scan_en in the flow's SDC) counts for no clock.
proc timed_port_registers {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set registers [dict create]
  foreach direction {from to} {
    set ports {}
    foreach port [expr {$direction eq "from" ? [all_inputs] : [all_outputs]}] {
      if {[get_full_name $port] ni $sources} { lappend ports $port }
    }
    if {![llength $ports]} continue
    foreach path_end [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$path_end is_path_delay] || [$path_end is_unconstrained]} continue
      set clock [get_property $path_end [expr {$direction eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
      if {$clock eq "" || $clock eq "NULL"} continue
      set clock_name [get_name $clock]
      # the pins run from the endpoint back to the clock source
      set pins [[$path_end path] pins]
      if {$direction eq "from"} {
        set pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects [lindex $pins 0]]]
      }
      foreach pin $pins {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
          dict set registers $clock_name [get_full_name $pin] $pin
        }
      }
    }
  }
  set result [dict create]
  dict for {clock_name pins} $registers {
    dict set result $clock_name [dict values $pins]
  }
  return $result
}

# sign-off's bound on a port register's clock arrival from its clock's mean: 5% of the period, at least 30 ps
proc port_skew_limit {clock_name} {
  return [expr {max(30.0, 0.05 * [get_property [get_clocks $clock_name] period])}]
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

  # port registers, held to sign-off's bound from their mean arrival
  dict for {clock pins} [timed_port_registers] {
    set limit [port_skew_limit $clock]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      lassign [arrival_spread $pins $property] count mean deviation low high
      puts [format "port registers of %s at %s: %d, clock arrival mean %.1f, %.1f to %.1f, largest deviation %.1f (limit %.1f)" \
        $clock $corner $count $mean $low $high $deviation $limit]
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
  set over 0
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > 45} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "largest clock pin slew %.1f at %s" $worst $worst_pin]
  puts "register clock pins over 45 ps of slew: $over"
  sta::redirect_file_end
}
