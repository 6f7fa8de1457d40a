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

# Functional mode with the built tree, clk left undriven. The SPEF is read
# again because set_load in the SDC is timed wrongly until it is.
set ::clock_tree_built 1
set ::slice_views 1
read_sdc $::env(VIEW_SDC)
read_spef $out/csyn_slice_$role.spef

write_timing_model -library_name csyn_slice_$role -cell_name csyn_slice $out/csyn_slice_$role.lib
if {$role eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/csyn_slice.lef
}
