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
