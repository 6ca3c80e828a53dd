# every RVT cell becomes its SLVT twin, which takes the share far over the limit
read_db $::env(ODB_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(ODB_OUT)
