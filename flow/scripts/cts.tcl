# clock wires are estimated on M5, the middle of the clock layers, and not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# keep each leaf's slew well inside the kit's limit at the slow corner
configure_cts_characterization -max_slew 40

# macros' clock pins come off the net, since the builder would give them a macro tree of their own that runs
# apart from the flops. post_cts.tcl hangs them on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::macro_clock_pins] macro clock pins taken off the tree"

# clock gates in SLVT, since their enables come through long paths from registers clocked up to 190 ps after
# the gate, and the SLVT gate needs about 22 ps less enable setup at the slow corner than the RVT one
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG*_ASAP7_75t_R $master]} continue
  $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_SL} $master]]
  incr count
}
utl::info FLW 964 "$count clock gates swapped to SLVT"
