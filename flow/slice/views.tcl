# Hand-off views of the routed slice for one corner: Liberty and SPEF, and at
# the typical corner the LEF abstract too. Each corner runs in a session of its
# own, since with several loaded every view gets the slow clock-to-output.

source [file join [file dirname [info script]] .. common corner_views.tcl]
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out $::env(VIEW_OUT)

read_corner_cells $corner
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $::env(VIEW_MACRO_VIEWS)/$macro.lib
}
read_db $::env(VIEW_ODB)

extract_spef $out/csyn_slice_$role.spef

# Functional mode with the built tree, every input undriven. The port
# budgets are read as before the tree (from the clock edge), which the model
# does not use, so that the check values below can count from an input delay
# of 0. The SPEF is read again because set_load in the SDC is timed wrongly
# until it is.
set ::clock_tree_built 0
set ::slice_views 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [get_clocks clk]

# The model's values hold for one slew at clk, so the pin gets the slew that
# the top's tree delivers there (17 to 20 ps at FF and 33 to 36 ps at SS on
# run e10). Left at 0, the fast view's hold values came out 4 ps low.
set_input_transition [dict get {SS 34 TT 24 FF 18} $corner] [get_ports clk]
read_spef $out/csyn_slice_$role.spef

set lib_file $out/csyn_slice_$role.lib
write_timing_model -library_name csyn_slice_$role -cell_name csyn_slice $lib_file

# On-chip variation in the setup and hold values
#
# write_timing_model sets the derates aside while it works, so its setup and
# hold values carry no variation inside the slice, and the top's derates reach
# only the model's delay arcs. The values are taken again here with the
# derates in force, the way the model counts them (an input delay of 0 at the
# clock edge, no uncertainty), and written over the model's. On run e10 this
# raised the fast view's hold on upd_data[22] by 9.9 ps.
proc set_check_values {model pin type rise fall} {
  set start [string first "pin(\"$pin\") \{" $model]
  set next [string first "\n    pin(" $model [expr {$start + 1}]]
  if {$next < 0} {
    set next [string length $model]
  }
  set at [string first "timing_type : $type;" $model $start]
  if {$start < 0 || $at < 0 || $at > $next} {
    error "views.tcl: no $type arc on $pin in the model"
  }
  foreach value [list $rise $fall] {
    set at [string first "values(\"" $model $at]
    set end [string first "\")" $model $at]
    set model [string replace $model $at [expr {$end - 1}] [format {values("%.5f} $value]]
    incr at
  }
  return $model
}

set stream [open $lib_file]
set model [read $stream]
close $stream
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set_input_delay 0 -clock clk $port
  foreach edge {rise fall} {
    set hold($edge) {}
    set setup($edge) {}
    foreach path [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1] {
      lappend hold($edge) [expr {-[get_property $path slack]}]
    }
    foreach path [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] {
      lappend setup($edge) [expr {$period - [get_property $path slack]}]
    }
  }
  if {![llength $hold(rise)] && ![llength $hold(fall)]} continue
  if {![llength $hold(rise)] || ![llength $hold(fall)]} {
    error "views.tcl: $name reaches a register on one edge only"
  }
  foreach type {hold_rising setup_rising} values [list [array get hold] [array get setup]] {
    set rise [tcl::mathfunc::max {*}[dict get $values rise]]
    set fall [tcl::mathfunc::max {*}[dict get $values fall]]
    set model [set_check_values $model $name $type $rise $fall]
  }
}
set stream [open $lib_file w]
puts -nonewline $stream $model
close $stream

if {$role eq "typical"} {
  write_slice_lef $out/csyn_slice.lef
}
