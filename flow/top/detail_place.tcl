# Anchors back to PLACED, so that the tree and repair can move and size them
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 921 "anchors: $released flops released"

source $::env(TOP_ROOT)/flow/common/detail_place.tcl
