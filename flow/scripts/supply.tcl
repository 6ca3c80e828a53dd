# every supply pin on a net of its kind, and each supply net in one piece
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::warn FLW 930 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open} { utl::error FLW 931 "$open supply pins are unconnected" }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
