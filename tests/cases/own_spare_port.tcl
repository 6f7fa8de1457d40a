# Bad case for the early sign-off: an output port that no constraint names, on the output of the first scan flop
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  if {[info exists net]} break
}
set port [odb::dbBTerm_create $net spare_out]
$port setIoType OUTPUT
puts "spare_out added on [$net getName], output of [$inst getName]"
write_db $::env(CASE_OUT)
