# sixty scan flops taken off their tree leaves and hung on the clock port's own net
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 60} break
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $root
  incr moved
}
puts "$moved flops moved onto [$root getName]"
write_db $::env(ODB_OUT)
