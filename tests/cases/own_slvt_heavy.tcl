# Bad case for check_targets.py: every RVT cell of a database swapped for its SLVT twin
read_db $::env(CASE_ODB)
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
write_db $::env(CASE_OUT)
