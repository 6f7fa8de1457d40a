# Bad case for check_floorplan.py: the jtx_* pin group moved from the east edge to the north edge
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMin] + 20000}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match jtx_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
    }
  }
  incr x 400
  incr moved
}
puts "$moved jtx_* ports moved to the north edge"
write_db $::env(CASE_OUT)
