# the same extraction at each corner, since the stock report reads it once
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

sta::redirect_file_begin $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

source $::env(WFE_SCRIPTS)/clock_report.tcl
clock_report $::env(REPORTS_DIR)/6_final_clock.rpt

# after an ECO round: its session's slack on its worst endpoints beside the extracted slack
set session_file $::env(REPORTS_DIR)/6_eco_session_slack.txt
if {[file exists $session_file]} {
  set input [open $session_file]
  set report [open $::env(REPORTS_DIR)/6_eco_correlation.rpt w]
  puts $report [format "%-5s %-60s %9s %9s %9s" check endpoint session extracted difference]
  set worst 0.0
  set count 0
  set missing 0
  foreach line [split [string trim [read $input]] "\n"] {
    lassign $line check start name session
    set delay [dict get {setup max hold min} $check]
    set pins {}
    foreach point [list $start $name] {
      set found [get_pins -quiet $point]
      if {![llength $found]} { set found [get_ports -quiet $point] }
      if {[llength $found] == 1} { lappend pins $found }
    }
    set path ""
    if {[llength $pins] == 2} {
      set path [lindex [find_timing_paths -path_delay $delay -from [lindex $pins 0] -to [lindex $pins 1] \
        -group_path_count 1] 0]
    }
    if {$path eq ""} {
      puts $report [format "%-5s %-60s %9.2f %9s" $check $name $session "no path"]
      incr missing
      continue
    }
    set extracted [get_property $path slack]
    set difference [expr {$extracted - $session}]
    set worst [expr {max($worst, abs($difference))}]
    incr count
    puts $report [format "%-5s %-60s %9.2f %9.2f %9.2f" $check $name $session $extracted $difference]
  }
  close $input
  puts $report [format "%d endpoints, largest difference %.2f ps, %d paths not found after the ECO" $count $worst \
    $missing]
  close $report
  utl::info FLW 986 [format "ECO session against extraction: %d endpoints, largest difference %.2f ps, %d not found" \
    $count $worst $missing]
}
