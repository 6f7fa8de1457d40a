# Abstract of a placed slice, so that the top can be placed before the slice
# is routed: its LEF and one Liberty view for one corner. Each corner runs in
# a session of its own, since with several loaded every view gets the slow
# corner's clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. common corner_views.tcl]
set corner $::env(ABSTRACT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out $::env(ABSTRACT_OUT)

read_corner_cells $corner
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $::env(ABSTRACT_MACRO_VIEWS)/$macro.lib
}

read_db $::env(ABSTRACT_ODB)

# From a slice with its clock tree, the views carry the tree's latency.
if {[info exists ::env(ABSTRACT_PROPAGATED)] && $::env(ABSTRACT_PROPAGATED)} {
  set ::clock_tree_built 1
  set ::slice_views 1
}
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The timing model would count the clock port's driving cell into every arc.
set_input_transition 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name csyn_slice_$role -cell_name csyn_slice $out/csyn_slice_$role.lib
if {$role eq "typical"} {
  write_slice_lef $out/csyn_slice.lef
}
