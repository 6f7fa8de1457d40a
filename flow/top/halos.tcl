# Slice halos, with ::halo_trim um taken off their bottom and top sides

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin [expr {round($::env(TOP_SLICE_HALO) * $micron)}]
set trimmed [expr {$margin - round($::halo_trim * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "csyn_slice"} continue
  if {[$inst getHalo] ne "NULL"} {
    odb::dbBox_destroy [$inst getHalo]
  }
  odb::dbBox_create $inst $margin $trimmed $margin $trimmed
}
