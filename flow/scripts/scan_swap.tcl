set block [ord::get_db_block]
set db [ord::get_db]

# scan swap: each DFFHQN or DFFLQN is replaced by the scan flop of its drive and edge under the same name
# SI is tied to the flop's own QN until the chains are stitched after placement, which keeps the function
# and leaves no input floating. SE goes to scan_en now, since every chain shares it.
set scan_enable [[$block findBTerm scan_en] getNet]
# The main reset synchroniser stays plain flops, so that its first stage feeds its second stage alone.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge suffix]} continue
  if {[string match u_main_reset.* [$inst getName]]} continue
  set scan_master [$db findMaster SDF$edge$suffix]
  if {$scan_master eq "NULL"} { utl::error FLW 920 "no scan flop SDF$edge$suffix for [$inst getName]" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  dict set nets SI [dict get $nets QN]
  dict set nets SE $scan_enable
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  incr swapped
}
utl::info FLW 921 "$swapped flops replaced by scan flops"
