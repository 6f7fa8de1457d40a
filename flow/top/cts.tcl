# Port budgets follow the built tree, so the constraints are read again
# before the timing repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# s_axil_aclk against clk at the register block
#
# The register block's clk registers hang off a tap of the H-tree, while
# s_axil_aclk has a short tree of its own. We delay its root with buffers at
# the port until the mean arrival at its registers meets the mean arrival of
# clk at the register block, so that the paths between the two clocks need
# little hold repair.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

set clk_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match u_registers.* [get_full_name $pin]] || [string match u_axil.* [get_full_name $pin]]} {
    lappend clk_pins $pin
  }
}
set aclk_pins [all_registers -clock s_axil_aclk -clock_pins]
if {[llength $clk_pins] == 0 || [llength $aclk_pins] == 0} {
  error "cts.tcl: no register clock pins to balance ([llength $clk_pins] clk, [llength $aclk_pins] s_axil_aclk)"
}

set aclk_port [[ord::get_db_block] findBTerm s_axil_aclk]
set pin_box [[lindex [$aclk_port getBPins] 0] getBBox]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set pin_y [expr {[$pin_box yMin] / double($micron) - 2.0}]

set target [mean_arrival $clk_pins]
set arrival [mean_arrival $aclk_pins]
utl::info FLW 940 [format "aclk balance: clk %.1f ps, s_axil_aclk %.1f ps" $target $arrival]
for {set added 0} {$added < 12 && $target - $arrival > 15.0} {incr added} {
  insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -net [[$aclk_port getNet] getName] \
    -location [list $pin_x $pin_y] -buffer_name aclk_delay$added
  estimate_parasitics -placement
  set arrival [mean_arrival $aclk_pins]
}
utl::info FLW 941 [format "aclk balance: %d buffers, s_axil_aclk %.1f ps against %.1f" $added $arrival $target]

repair_timing_helper
detailed_placement
check_placement -verbose
