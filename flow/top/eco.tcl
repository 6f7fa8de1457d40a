# Timing ECO on the routed top, on its own extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The constraints are read again, as sign-off reads them. With the SDC that
# the flow wrote, the ECO read hold on rst_n at FF as -31.4 ps on run d2,
# where the constraints themselves give -41.1 ps, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set out $::env(TOP_ECO_RESULTS)
set margin $::env(TOP_ECO_HOLD_MARGIN)

source $::env(TOP_FLOW)/legalize.tcl
source $::env(TOP_FLOW)/clock_branches.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
set ::step_start [clock seconds]

# Names of this pass's cells: eco_ on a routed database without ECO cells,
# eco2_ and on where an earlier pass left its own (the revision top's ECO on
# the base's), so that an undo finds only its own buffer
set ::eco_tag eco_
for {set k 2} {[llength [get_cells -quiet ${::eco_tag}*]] > 0} {incr k} {
  set ::eco_tag eco${k}_
}
utl::info FLW 958 "ECO: new cells named $::eco_tag*"

# Nets left open by a functional ECO (make top-hd-functional) carry its
# global router's guides and are routed with the timing ECO's own. Until
# then they have no parasitics, so their timing here is ideal.
set open_start [open_nets]
utl::info FLW 961 "ECO: $open_start nets without a wire at the start"

# Parasitics and timing before
read_extracted $::env(RESULTS_DIR)/6_final.odb $::env(OBJECTS_DIR)/eco_before.spef
step_done "extraction"
set ::port_shift [port_shifts]
set violations [report_figures before]
set short [dict size [port_short_endpoints $margin]]
utl::info FLW 981 "ECO: $violations setup failures and slew, capacitance or fanout violations, $short endpoints under $margin ps of hold slack"
step_done "timing before"

# The extracted parasitics stay on every net that the edits leave alone. A
# net that they change or add is estimated from placement: with no source of
# estimates set, such a net kept the extracted wire of its old loads, or had
# no wire at all (EST-0027).
est::set_parasitics_src placement

# The global router's incremental mode is open around the edits, so that the
# nets that they change get guides. Opened only after them, it gave the
# changed nets no guides at all (6,278 nets left open on run c). With it open,
# a resized cell's pin no longer met the stored route of its net, and the
# router stopped (GRT-0703, run c). So the ECO inserts cells and resizes none.
remove_fillers
set before [instance_state]
global_route -start_incremental

# Port skew
#
# Sign-off holds each port register's clock within 50 ps of its clock's mean.
# The global-route stage moves registers over 40 ps after it up their leaf,
# on its estimate, which had u_dispatcher_reset/stage[0] within that on run
# r3; sign-off read it 53.4 ps after the mean at SS once routed. The same
# move is made here on the extracted clock, for registers over
# TOP_ECO_SKEW_LIMIT ps after the mean, to within TOP_ECO_SKEW_TARGET.
source $::env(TOP_FLOW)/port_paths.tcl
set port_list [port_registers]
set moved 0
foreach clock {clk s_axil_aclk} {
  foreach {iterm net} [port_skew_plan $clock $port_list $::env(TOP_ECO_SKEW_LIMIT) $::env(TOP_ECO_SKEW_TARGET)] {
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
}
utl::info FLW 969 "ECO: $moved port registers moved up their clock leaf"
step_done "port skew"
lassign [hold_clock_network] held clock_cells

# Slew
set slew_cell [lindex [get_lib_cells */$::env(TOP_ECO_SLEW_CELL)] 0]
set factor [expr {1.0 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0}]
set ::slew_count 0
for {set round 0} {$round < 2} {incr round} {
  if {[slew_buffers $factor $slew_cell] == 0} break
}
utl::info FLW 995 "ECO: $::slew_count buffers beside loads over [expr {round($factor * 100)}]% of the slew limit"
step_done "slew buffers"

# Slew at the slice inputs, in up to two rounds
set ::pin_count 0
for {set round 0} {$round < 2} {incr round} {
  if {[slice_pin_buffers $::env(TOP_ECO_PIN_SLEW) $slew_cell] == 0} break
}
utl::info FLW 975 "ECO: $::pin_count buffers before slice inputs over $::env(TOP_ECO_PIN_SLEW) ps"
step_done "slice input buffers"

# Setup, on endpoints under TOP_ECO_SETUP_MARGIN at the slow corner (10 ps:
# the placement estimates of the edited nets read 5 to 10 ps optimistic on
# run f3g), slice inputs under TOP_ECO_PIN_SETUP_MARGIN more.
# The second round takes only the first round's endpoints, since the
# placement estimates of the first round's nets can show new ones.
set ::setup_count 0
set ::strong_cell [lindex [get_lib_cells */$::env(TOP_ECO_STRONG_CELL)] 0]
set slow [lindex [sta::scenes] 0]
set first {}
for {set ::setup_round 0} {$::setup_round < 2} {incr ::setup_round} {
  # names first: an edit frees the paths that the search returned
  set ends {}
  set under [setup_endpoints $slow $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_PIN_SETUP_MARGIN)]
  set found [dict size $under]
  foreach endpoint [dict keys $under] {
    if {$::setup_round == 0} {
      dict set first $endpoint 1
    }
    if {[dict exists $first $endpoint]} {
      lappend ends $endpoint
    }
  }
  set fixed 0
  foreach endpoint $ends {
    incr fixed [setup_try [sta_pin $endpoint] $slew_cell]
  }
  utl::info FLW 965 "ECO setup: round $::setup_round, $found endpoints under the margin, $fixed of [llength $ends] changed"
  if {$fixed == 0} break
}
utl::info FLW 996 "ECO: $::setup_count changes on paths that miss setup"
step_done "setup buffers"

# Hold, in up to four rounds
set delay_cell [lindex [get_lib_cells */$::env(TOP_ECO_DELAY_CELL)] 0]
set small_cell [lindex [get_lib_cells */$::env(TOP_DELAY_BUFFER)] 0]
set ::hold_count 0
for {set round 0} {$round < 4} {incr round} {
  if {[hold_cells $margin $delay_cell $small_cell] == 0} break
}
set short [dict size [port_short_endpoints $margin]]
utl::info FLW 986 "ECO: $::hold_count delay cells, $short endpoints still under $margin ps of hold slack"
step_done "delay cells"

foreach object $held {
  $object setDoNotTouch 0
}

# Legalization of the new cells alone, clock cells kept in place
set free [legalize_changed $before $clock_cells]
check_placement -verbose
global_connect
lassign [changed_since $before [instance_state]] changed_cells nets
utl::info FLW 988 "ECO: [llength $changed_cells] cells new or moved, $free legalized, [llength $nets] nets changed"
step_done "legalization"
if {![llength $changed_cells] && $open_start == 0} {
  file copy -force $::env(RESULTS_DIR)/6_final.odb $out/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc
  utl::info FLW 982 "ECO: nothing changed, the routed database passes through"
  return
}

# Global route. The router destroys the wires of the nets that it routes
# again and frees their tracks. A wire destroyed ahead of it stays counted as
# a blockage, and the incremental route then ran for over 20 minutes in maze
# routing. So the wires of changed nets that it left alone go after it.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set leftover [destroy_wires $nets]
set neighbours [destroy_wires [neighbour_nets $changed_cells]]
utl::info FLW 997 "ECO: $neighbours nets of cells beside [llength $changed_cells] new or moved cells routed again"
utl::info FLW 989 "ECO: [open_nets] nets to route again, $leftover of them left alone by the global router"
step_done "global route"

# Detailed route. The router reads the stored wires of the clock tree's nets
# back against their non-default rule (double spacing), and on the routed
# database with no change at all it found 407 spacing violations, which it
# never cleared. The rules are taken off for the route and put back after it.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules $net $rule
    $net setNonDefaultRule NULL
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
clear_boundary_wires
detailed_route {*}$route_args
step_done "detailed route"

# A net without guides is left without a wire and without a violation (6,278
# on run c), so the stage fails on any net left open.
set open [open_nets]
if {$open > 0} {
  utl::error FLW 994 "ECO: $open nets have no wire after the detailed route"
}

# Antennas
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  if {![repair_antennas]} break
  clear_boundary_wires
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set drc [drt::detailed_route_num_drvs]
utl::info FLW 991 "ECO: router DRC count $drc, $antennas antenna violations after $antenna_rounds repair rounds"
if {$drc > 0} {
  utl::warn FLW 993 "ECO: the router left $drc violations, see eco_route_drc.rpt"
}
step_done "antennas"
dict for {net rule} $rules {
  $net setNonDefaultRule $rule
}

# Fill, database and timing after
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
step_done "fill and write"

read_extracted $out/6_1_fill.odb $::env(OBJECTS_DIR)/eco_after.spef
report_figures after
step_done "timing after"
