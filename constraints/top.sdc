# csyn_top constraints, times in ps and loads in fF
set_units -time ps -capacitance fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set clk_period 5000
  set axil_period 5000
} else {
  set clk_period 1000
  set axil_period 2000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name s_axil_aclk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports s_axil_aclk]

# The two clocks are not grouped: s_axil_aclk is clk divided outside the block
# with its rising edges on clk's, so every path between them is timed.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Integration may add up to 20 ps between the two clock pins, which no timing
# outside the block sees, so it is added on the paths between the clocks.
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 50
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 30
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Sign-off holds the scan enable low in functional operation and high in
# shift. The flow (no SIGNOFF_MODE) leaves it free, so that the shift paths
# get hold repair and the enable gets its buffer tree.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # Setup from the enable and between scan flops is met in shift at 5 ns,
  # which sign-off times; at 1 ns their 5,000 endpoints each would steer the
  # placer and the repair. Hold on the scan inputs stays at the same edge, so
  # the shift paths still get hold repair, and paths from the scan_in ports
  # keep their functional budget, which sign-off times in func as well.
  set_false_path -setup -from [get_ports scan_en]
  set scan_inputs [get_pins -hierarchical -quiet */SI]
  set_multicycle_path -setup 5 -from [all_registers] -to $scan_inputs
  set_multicycle_path -hold -end 4 -from [all_registers] -to $scan_inputs
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port lists by interface. Clock ports are left out, and the catch-all group
# takes whatever no interface names.
proc top_ports {pattern direction} {
  set found {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] ne $direction} continue
    if {[get_full_name $port] in {clk s_axil_aclk}} continue
    lappend found $port
  }
  return $found
}

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_axil [at_mean_arrival s_axil_aclk]

# budgets: {pattern clock func_ps}
set budgets {
  jtx_*         clk         650
  s_axis_scn_*  clk         450
  tb_*          clk         400
  s_axil_*      s_axil_aclk 900
  *             clk         500
}
set named {}
foreach {pattern clock func_budget} $budgets {
  set budget [expr {$mode eq "shift" ? 2000 : $func_budget}]
  set reference [expr {$clock eq "clk" ? $at_clk : $at_axil}]
  foreach direction {input output} {
    set group {}
    foreach port [top_ports $pattern $direction] {
      set name [get_full_name $port]
      if {$name in $named} continue
      lappend named $name
      lappend group $port
    }
    if {![llength $group]} continue
    set_${direction}_delay {*}$reference -max $budget $group
    set_${direction}_delay {*}$reference -min 0 $group
  }
}
