# Port budgets follow the built tree, so the constraints are read again
# before the timing repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Leaf buffers by their registers
#
# The tree step's legalization left some leaf buffers 70 um from the registers
# that they drive, with 101 ps of clock slew at TT (run top-route a). A buffer
# whose loads are all register clock pins, and that stands more than 20 um from
# their centre, moves there. The detailed placement at the end legalizes it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] == 0} continue
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}]
  if {$distance > 20 * $micron} {
    $inst setLocation [expr {$center_x - [$box getDX] / 2}] [expr {$center_y - [$box getDY] / 2}]
    incr moved
  }
}
utl::info FLW 944 "leaf buffers: $moved moved to their registers"
estimate_parasitics -placement

# Balance of clk's branches
#
# The tree builder builds each tap and each gated net on its own and does not
# balance them, so a gated branch came out about 150 ps after the free one
# beside it, and the slices' registers later still. Every branch is delayed at
# its root with buffers until its mean arrival meets the latest branch's,
# which is a slice's: the arrival at its clk pin plus the insertion delay that
# its view gives (the mean of the rising min and max clock-tree paths).
proc slice_insertion {lib_file} {
  set text [read [open $lib_file]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "cts.tcl: no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The branch of a sink: the net where its path leaves a tap buffer, or the
# net into its clock gate, and the load pin on that net that leads to the
# sink. A gated branch is delayed in front of its gate, so that the gate's
# enable keeps the time of the registers behind it.
proc clock_branch {iterm} {
  set pin $iterm
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate_clock [$inst findITerm CLK]
      return [list [[$gate_clock getNet] getName] "[$inst getName]/CLK"]
    }
    if {[regexp {^clk_tap[0-9](_slices)?$} [$inst getName]]} {
      return [list [$net getName] "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
      return ""
    }
  }
  return ""
}

set slice_delay [slice_insertion $::env(TOP_SLICE_LIB_SLOW)]
set aclk_sinks {}
foreach pin [all_registers -clock s_axil_aclk -clock_pins] {
  dict set aclk_sinks [get_full_name $pin] 1
}
set branches [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "csyn_slice"} {
    set sink [$inst findITerm clk]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set sink [$inst findITerm CLK]
  } else {
    continue
  }
  set sink_name [string map {\\ {}} "[$inst getName]/[[$sink getMTerm] getName]"]
  if {[dict exists $aclk_sinks $sink_name]} continue
  set branch [clock_branch $sink]
  if {$branch eq ""} continue
  dict lappend branches $branch "[$inst getName]/[[$sink getMTerm] getName]"
}

proc branch_arrival {pins slice_delay} {
  set sum 0.0
  foreach name $pins {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match */clk $name]} {
      set arrival [expr {$arrival + $slice_delay}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The target is the latest branch before any delay is added. Each buffer goes
# beside the pin that it drives, so that the branch's wire keeps its driver
# and a buffer adds about 12 ps.
proc pin_location {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

set target 0.0
dict for {branch pins} $branches {
  set target [expr {max($target, [branch_arrival $pins $slice_delay])}]
}
set step 0
for {set round 0} {$round < 12} {incr round} {
  set early 0
  set latest 0.0
  dict for {branch pins} $branches {
    set arrival [branch_arrival $pins $slice_delay]
    set latest [expr {max($latest, $arrival)}]
    if {$target - $arrival <= 8.0} continue
    lassign $branch net load
    dict unset branches $branch

    # a round adds at most two thirds of the gap
    set count [expr {max(1, min(12, int(($target - $arrival) / 18.0)))}]
    for {set k 0} {$k < $count} {incr k} {
      set buffer [insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -net $net \
        -load_pins [get_pins $load] -location [pin_location $load] -buffer_name clk_balance]
      set load [get_full_name $buffer]/A
      incr step
    }
    dict set branches [list $net $load] $pins
    incr early
  }
  utl::info FLW 942 [format "clock balance: round %d, target %.1f ps, latest %.1f ps, %d branches delayed" \
    $round $target $latest $early]
  if {$early == 0} break
  estimate_parasitics -placement
}
utl::info FLW 943 "clock balance: [dict size $branches] branches, $step buffers"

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
for {set added 0} {$added < 24 && $target - $arrival > 10.0} {incr added} {
  insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -net [[$aclk_port getNet] getName] \
    -location [list $pin_x $pin_y] -buffer_name aclk_delay
  estimate_parasitics -placement
  set arrival [mean_arrival $aclk_pins]
}
utl::info FLW 941 [format "aclk balance: %d buffers, s_axil_aclk %.1f ps against %.1f" $added $arrival $target]

# Hold repair needs more than the default fifth of the design in buffers: the
# ports' minimum budgets count from the mean arrival, about 560 ps into a
# tree that is balanced to the slices' own insertion delay.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
