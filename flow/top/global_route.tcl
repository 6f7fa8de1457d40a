# After the global route: the clock balanced again and the repair, both on
# global-route parasitics
source $::env(TOP_FLOW)/clock_balance.tcl
source $::env(TOP_FLOW)/legalize.tcl

# Repair
#
# The stock repair legalizes with every cell free. In the crowded center
# channel the incremental route then took the nets of moved cells on long
# detours (a gain register's net from 85 to 294 um of guides, 574 ps of slew),
# and setup fell from -75 to -293 ps. Here only new and resized cells are
# legalized, and the clock cells stay where they are.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]

proc legalize_and_route {before keep report} {
  global_route -start_incremental
  set free [legalize_changed $before $keep]
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_global_route
  return $free
}

proc report_repair {stage} {
  foreach corner [sta::scenes] {
    utl::info FLW 948 [format "global route %s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
      $stage $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}

# The clock work's incremental routes may leave overflow (route_changes), so
# a full route follows it, before the repairs. A second one after the repairs
# took the clock's mean from 575 to 619 ps and setup from -1.4 to -81.3 ps at
# SS (run f, first attempt); the repairs' incremental routes left no
# overflow there, and now stand.
full_route congestion_clock.rpt

# Port reference
#
# The constraints take as the ports' reference the register nearest the
# clock's mean arrival when they are read; the clock-tree stage read them on
# placement estimates, before the balance above moved the tree. On run
# top-route r2 that register (g_stage[3].copy[115]) sat 36.3 ps before the
# mean at SS on the route's extraction, so the repairs here read every input
# path 36 ps early and every output path 36 ps late: up to eight hold
# buffers went onto input paths, and jtx_frame_start missed setup by 37.9 ps
# on extraction. The constraints are read again on the global route, as
# sign-off and the ECO read them on their extraction.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  utl::info FLW 939 "port reference: $clock at $pin, [join [lmap corner [sta::scenes] {
    format {%s mean %.1f ps} $corner [mean_clock_arrival $clock $corner]}] {, }]"
}
report_repair "after clock balance"

# Slice outputs to ports: one driver beside the slice pin (port_paths.tcl)
set before [instance_state]
start_changes
set replaced [replace_port_chains BUFx12f_ASAP7_75t_SL]
legalize_changed $before $clock_cells
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_port_drivers.rpt
estimate_global_route
utl::info FLW 966 "port drivers: $replaced chains from slice outputs replaced"
report_repair "after port drivers"

# Port nets
#
# The hold repair buffers a net at its driver. On an input port's net that
# put a BUFx2 at the port, in front of the net's long wire, and the slew
# repair chained two wire buffers behind it: scan_in[26] to
# u_slice2/scan_in[2] went from 90 ps of path on run f3 to 321 ps, and
# missed setup by 44.8 ps at SS, in a trial of this stage on run r2's tree.
# The ports' nets are held through the repairs, so that a hold buffer goes on
# the next net, by its load, and let go after them.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend port_nets $net
}
utl::info FLW 936 "port nets: [llength $port_nets] held through the repairs"

set before [instance_state]
repair_design_helper
legalize_and_route $before $clock_cells congestion_repair_design.rpt
report_repair "after slew repair"

set before [instance_state]
repair_timing_helper -setup
repair_timing_helper -hold
legalize_and_route $before $clock_cells congestion_repair_timing.rpt
report_repair "after timing repair"

# The second legalization and route moved cells in the center channel again
# (819 released around 19 new cells in run d), and a fresh estimate then
# found nets of 700 ps slew and setup at -167 ps. One more slew and setup
# repair follows on those routes, and hold last: run r2 left this step at
# hold -20.8 ps at SS and -25.3 at FF, with no repair after it. The hold
# repair keeps the setup slack (repair_timing does not trade it away).
set before [instance_state]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
legalize_and_route $before $clock_cells congestion_repair_final.rpt
report_repair "after the second repair"
foreach net $port_nets {
  $net setDoNotTouch 0
}

# The worst endpoints as the detailed route will start, for the run record
set slow [lindex [sta::scenes] 0]
foreach path [find_timing_paths -path_delay max -scenes $slow -group_path_count 30 -endpoint_path_count 1 -slack_max 0.0] {
  utl::info FLW 935 [format "global route, %s: %.1f ps, %s to %s" $slow [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Clock after the repairs, as the detailed route will take it
set plan [slow_clock_sinks $::env(TOP_CLOCK_SLEW_LIMIT)]
if {[llength $plan]} {
  utl::warn FLW 953 "clock slew: [expr {[llength $plan] / 2}] nets with sinks over $::env(TOP_CLOCK_SLEW_LIMIT) ps after the repairs"
}
foreach clock {clk s_axil_aclk} {
  port_skew_report $clock $::port_register_list
}
