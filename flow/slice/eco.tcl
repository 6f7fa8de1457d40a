# Hold ECO on the routed slice: a delay cell in front of every endpoint that
# the extracted parasitics leave short of the hold margin, then detailed
# routing again. With nothing short, the database passes unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set out $::env(SLICE_ECO_RESULTS)
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cell [lindex [get_lib_cells */$::env(SLICE_ECO_DELAY_CELL)] 0]

source [file join [file dirname [info script]] .. common hold_endpoints.tcl]

set ends [short_endpoints $margin 1000]
utl::info FLW 970 "hold ECO: [dict size $ends] endpoints under $margin ps of hold slack"
if {[dict size $ends]} {
  remove_fillers
  global_route -start_incremental

  # Rounds of one delay cell per short endpoint. A cell goes in only where
  # setup keeps 100 ps, about twice what the cell adds at the slow corner.
  set added 0
  for {set round 0} {$round < 3 && [dict size $ends]} {incr round} {
    dict for {pin slack} $ends {
      set load [get_pins $pin]
      set setup [get_property $load slack_max]
      if {$setup < 100} {
        utl::warn FLW 971 [format "hold ECO: %s keeps %.1f ps of hold slack, with only %.1f ps of setup" $pin $slack $setup]
        continue
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $load \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      utl::info FLW 972 [format "hold ECO: eco_hold_%d before %s (%.1f ps)" $added $pin $slack]
      incr added
    }
    set ends [short_endpoints $margin 1000]
  }

  # Only the new cells move, every other instance held, and each keeps a
  # site free at both sides.
  set held {}
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters $::env(SLICE_ECO_DELAY_CELL) -left 1 -right 1
  detailed_placement
  set_placement_padding -masters $::env(SLICE_ECO_DELAY_CELL) -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # With only the changed nets rerouted, detailed route stopped on pins
  # beside the new cells that had no access point (DRT-1231) while the old
  # wires stood. Every signal wire is therefore routed again on the kept guides.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $out/eco_maze.log \
    -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 973 "hold ECO: $added delay cells"
}

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
