read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(CELLS) w]

set die [$block getDieArea]
puts $out "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# M6 and M7 straps only; the rails and M5 straps would crowd the picture
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M6 M7}} continue
      puts $out "strap $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
    }
  }
}

# cells with their signal nets, outputs marked > and inputs <
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend pins ">[$net getName]"
    } elseif {[$iterm isInputSignal]} {
      lappend pins "<[$net getName]"
    }
  }
  puts $out "[$master getType] [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $pins]"
}
close $out
