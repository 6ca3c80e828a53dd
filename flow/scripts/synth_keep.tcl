# descriptor table
# The table is mapped to flip-flops while the hierarchy stands. After flattening, opt_mem_widen would
# join its 15 words into two, and the flops would lose the names that the RTL gives them.
memory_collect wfe_regs*
memory_map wfe_regs*

# registers kept apart
# A (* keep *) on a register reaches only its wire. opt_merge ignores it there, and opt_clean then keeps
# every bit of the register, read or not. The keep moves to the flip-flop bits behind the wire that
# something reads.
select -set kept_wires w:* a:keep %i
select -set kept_flops @kept_wires %ci1:+\[Q\] c:* %i
select -set kept_wires @kept_wires @kept_flops %co1:+\[Q\] %i
simplemap @kept_flops
select -set kept_flops @kept_wires %ci1:+\[Q\] c:* %i

proc selected_cells {selection} {
  set cells {}
  foreach path [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"] {
    regexp {^([^/]*)/(.*)$} $path -> module cell
    if {[string index $cell 0] ne "\$"} {
      set cell "\\$cell"
    }
    lappend cells [list $module $cell]
  }
  return $cells
}

set kept_cells [selected_cells @kept_flops]
foreach kept $kept_cells {
  rtlil::set_attr -string {*}$kept keep_origin $kept
}

# bits read, in a flattened copy mapped to gates
design -save kept_hierarchy
setattr -unset keep @kept_wires
flatten
techmap
opt_expr
opt_clean
set read_cells {}
foreach copy [selected_cells a:keep_origin] {
  lappend read_cells [rtlil::get_attr -string {*}$copy keep_origin]
}
design -load kept_hierarchy
design -delete kept_hierarchy

setattr -unset keep_origin @kept_flops
setattr -unset keep @kept_wires
foreach kept $read_cells {
  rtlil::set_attr -true {*}$kept keep
}
puts "synth_keep: [llength $read_cells] of [llength $kept_cells] flip-flop bits behind (* keep *) registers are read and kept"
