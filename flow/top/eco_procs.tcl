# Procedures of the top's timing ECO (eco.tcl)

proc step_done {step} {
  utl::info FLW 983 "ECO $step: [expr {[clock seconds] - $::step_start}] s"
  set ::step_start [clock seconds]
}

# Parasitics
#
# The extraction rewrites every wire of the database it runs on, and the
# detailed router then read the untouched wires as broken (264,000
# violations in its first pass, against 191 without the extraction). So each
# routed database is extracted in an openroad session of its own, and only
# the SPEF comes back, read once for each corner.
proc read_extracted {odb spef} {
  set script [file rootname $spef].tcl
  set file [open $script w]
  puts $file [list read_db $odb]
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $spef]
  close $file
  exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  file delete $spef $script
}

# Per corner: setup and hold slack with their failing endpoints, and the
# slew, capacitance and fanout violations. Returns the number of setup
# failures and violations over all corners.
proc report_figures {stage} {
  set total 0
  set span [port_span]
  foreach corner [sta::scenes] {
    set worst {}
    foreach kind {max min} {
      set ends [port_endpoints $kind $corner $span]
      set failing [lmap slack [dict values $ends] {expr {$slack < 0 ? $slack : [continue]}}]
      # the worst path as a report gives it: after an undone change,
      # worst_slack_scene read -744 ps at FF where no path was under 132
      set least [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
        get_property $path slack
      }]]
      if {[dict size $ends]} {
        set least [tcl::mathfunc::min {*}[dict values $ends]]
      }
      dict set worst $kind [list $least [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
    }
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
    set checks [sta::redirect_string_end]
    set counts {slew 0 capacitance 0 fanout 0}
    set kind ""
    foreach line [split $checks \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
      if {$kind ne "" && [string match *VIOLATED* $line]} {
        dict incr counts $kind
      }
    }
    lassign [dict get $worst max] setup_wns setup_tns setup
    lassign [dict get $worst min] hold_wns hold_tns hold
    utl::info FLW 980 [format "%s, %s, ports as sign-off reads them: setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing;\
      hold WNS %.1f ps, %d failing; max slew %d, max capacitance %d, max fanout %d" $stage $corner \
      $setup_wns $setup_tns $setup $hold_wns $hold \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    incr total [expr {$setup + [tcl::mathop::+ {*}[dict values $counts]]}]
  }
  return $total
}

# Port budgets. The constraints take as the ports' reference the register
# nearest the clock's mean arrival, chosen here when they are read, before
# the extracted parasitics (u_registers.time_hold[0] on run f3, 16.7 ps after
# the register nearest the mean at SS and 15.2 ps at FF); sign-off, one
# corner a session on its extraction, takes the nearest at each
# (g_stage[2].copy[86] at FF). On run f3 the ECO so read 152 input paths as
# met that missed hold at FF by up to 9.1 ps. Returns {clock corner} -> the
# session's reference arrival less the arrival nearest the mean, in ps; it
# corrects every path from an input or to an output port (port_slack).
proc port_shifts {} {
  set shifts {}
  foreach clock {clk s_axil_aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set chosen ""
    foreach key [array names ::clock_arrival::chosen $name,*] {
      set chosen $::clock_arrival::chosen($key)
    }
    if {$chosen eq "" || ![dict size $means]} {
      error "eco.tcl: no reference register of $clock from the constraints"
    }
    set rising {}
    dict for {pin corners} $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $times $name]} {
        dict set rising $pin [dict get $times $name]
      }
    }
    if {![dict exists $rising $chosen]} {
      error "eco.tcl: the reference register of $clock has no rising arrival"
    }
    dict for {corner mean} $means {
      set best ""
      dict for {pin corners} $rising {
        set off [expr {abs([dict get $corners $corner] - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} {
          set best [list $off $pin]
        }
      }
      set shift [sta::time_sta_ui [expr {[dict get $rising $chosen $corner] - [dict get $rising [lindex $best 1] $corner]}]]
      dict set shifts $clock $corner $shift
      utl::info FLW 963 [format "ECO: %s at %s, reference %s, %.1f ps after %s, the register nearest the mean" \
        $clock $corner [get_full_name $chosen] $shift [get_full_name [lindex $best 1]]]
    }
  }
  return $shifts
}

# A path's slack as sign-off reads it: corrected by the shift of its port
# clock at the corner, for a start at an input and an end at an output.
proc port_slack {path kind corner} {
  set slack [get_property $path slack]
  set sign [expr {$kind eq "min" ? -1 : 1}]
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    set clock [get_name [get_property $path startpoint_clock]]
    set slack [expr {$slack + $sign * [dict get $::port_shift $clock $corner]}]
  }
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [expr {$slack - $sign * [dict get $::port_shift $clock $corner]}]
  }
  return $slack
}

proc port_span {} {
  set span 0.0
  dict for {clock corners} $::port_shift {
    dict for {corner shift} $corners {
      set span [expr {max($span, abs($shift))}]
    }
  }
  return $span
}

# Endpoints under limit ps at one corner as sign-off reads them, each with
# its worst slack, the worst first. Four paths an endpoint, so that a port
# path behind a worse internal one is still read, and no bound on the paths
# in a group: on run top-hd f a bound of 200 ended at 63 endpoints, the
# largest raw slack 22.5 ps, and the setup step never read
# u_slice4/scan_in[0] (raw 25.2 ps, +8.5 ps as sign-off counts, under its
# 20 ps limit), which flat timing then met by 1.1 ps.
proc port_endpoints {kind corner limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -slack_max [expr {$limit + [port_span]}] \
                  -group_path_count 100000 -endpoint_path_count 4] {
    set slack [port_slack $path $kind $corner]
    if {$slack >= $limit} continue
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Endpoints under the setup margin at one corner, slice inputs under the
# margin and pin_margin more. The slice views read the slices' inputs
# optimistic: on run top-route r3s, sign-off gave +7.4 ps on the path from
# scan_in[70] to u_slice7/scan_in[6] and flat timing -2.0 ps, of which
# about 4 ps is the pin's 18 ps of slew (flow/slice/views.tcl writes the
# views without one) and the rest the slice's input wire, which the top's
# buffer drives in the flat netlist and an ideal source in the view.
proc setup_endpoints {corner margin pin_margin} {
  set ends {}
  dict for {pin slack} [port_endpoints max $corner [expr {$margin + $pin_margin}]] {
    if {$slack < $margin || [slice_input $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Whether an endpoint's name is an input pin of a slice
proc slice_input {name} {
  set parts [split $name /]
  if {[llength $parts] != 2} {
    return 0
  }
  set cell [get_cells -quiet [lindex $parts 0]]
  return [expr {$cell ne "" && [get_property $cell ref_name] eq "csyn_slice"}]
}

# Endpoints under the hold margin at any corner, each with its worst slack
proc port_short_endpoints {margin} {
  set ends {}
  foreach corner [sta::scenes] {
    dict for {pin slack} [port_endpoints min $corner $margin] {
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

# A pin by the name that a report gives: brackets in an instance name are
# escaped for get_pins, which would read them as a pattern; a slice's bus pin
# (u_slice4/scan_out[2]) is found as written, and a port by its own name.
# Without the second form, no slice pin was found and the setup step passed
# over the slices' outputs.
proc sta_pin {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $escaped]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# Centre of STA pins, in um
proc pins_centre {pins} {
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    lassign [iterm_location [sta::sta_to_db_pin $pin]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
}

# Halfway from a net's driver to a point more than reach um away from it
proc toward_driver {net x y reach} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [iterm_location $iterm] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      return [list [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]]
    }
  }
  return [list $x $y]
}

# Slew: a buffer beside the loads of each net with a pin over the limit at any
# corner, less TOP_ECO_SLEW_MARGIN percent. For a load, the net's loads over
# the reduced limit go behind it; for a driver, the loads more than 20 um
# away. In run top-route d2, a NOR2x1 of a synchronous reset drove 20 fF of
# wire to u_registers.epoch_hold[15] (328 ps of slew at SS), which was also
# the worst setup path (-71 ps).
proc slew_violators {factor} {
  set pins {}
  foreach corner [sta::scenes] {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]} {
        if {$slew > $factor * $limit} {
          dict set pins $pin 1
        }
      }
    }
  }
  return [dict keys $pins]
}

proc slew_buffers {factor cell} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set plan {}
  foreach name [slew_violators $factor] {
    set pin [sta_pin $name]
    if {$pin eq ""} {
      error "eco.tcl: slew report names $name, which is no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set other [[sta::sta_to_db_pin $load] getBBox]
        if {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin]) > 20 * $micron} {
          dict set plan [$net getName] $load 1
        }
      }
    } else {
      dict set plan [$net getName] $pin 1
    }
  }
  set added 0
  set block [ord::get_db_block]
  dict for {net loads} $plan {
    set pins [dict keys $loads]
    # Halfway from the driver when the loads are far from it: at the loads'
    # centre, run d2's ECO left the buffer's own input at 359 ps.
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [toward_driver [$block findNet $net] {*}[pins_centre $pins] 40] \
      -buffer_name ${::eco_tag}slew_$::slew_count -net_name ${::eco_tag}slew_net_$::slew_count
    incr ::slew_count
    incr added
  }
  return $added
}

# Slew at the slice inputs
#
# The slice views' setup and hold values hold for inputs driven with no slew
# (flow/slice/views.tcl). At SS the slice's own path from scan_in[2] to its
# first register grows by 73 ps from 0 to 292 ps of input slew (run
# slice-route r3). On run top-route r3p the top drove u_slice4/scan_in[2]
# through a BUFx2 hold buffer 131 um away, at 292 ps, and flat timing missed
# there by 1.0 ps where sign-off read about +63. Each slice input over limit
# ps at any corner gets a buffer on the nearest free sites outside the
# slices' halos, within 20 um or else 60 um (free_site gives the cost);
# with none, halfway from the driver as before. On run r3's route the
# channel between u_slice1 and u_slice5 is 96% full from x 140 to 180 um
# (port registers and hold buffers), and four of 37 pins there have no
# free sites within 20 um. Run top-route r3s put the buffer halfway from
# the driver: those points over a slice were
# legalized up to 50 um off and their nets ran up to 95 um longer, and the
# pin's slew stayed up to 58 ps. Trial r3t put it at the first point clear
# of the slices, where six before u_slice5's scan inputs found no room and
# the legalization moved 126 placed cells around them. Returns the number
# of buffers.
proc slice_pin_buffers {limit cell} {
  set block [ord::get_db_block]
  set width [[[$block getDataBase] findMaster [get_property $cell name]] getWidth]
  if {![info exists ::free_rows]} {
    set ::free_rows [row_occupancy]
  }
  set added 0
  foreach inst [get_cells -filter "ref_name == csyn_slice"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} continue
      lassign [iterm_location $iterm] x y
      set driver [list $x $y]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [iterm_location $other]
        }
      }
      set site [free_site $x $y {*}$driver $width 20.0]
      if {$site eq ""} {
        set site [free_site $x $y {*}$driver $width 60.0]
      }
      if {$site eq ""} {
        utl::warn FLW 976 "ECO: no free sites within 60 um of [get_full_name $pin]; its buffer goes halfway from the driver"
        set site [toward_driver $net $x $y 40]
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -location $site \
        -buffer_name ${::eco_tag}pin_$::pin_count -net_name ${::eco_tag}pin_net_$::pin_count
      incr ::pin_count
      incr added
    }
  }
  return $added
}

# Placed cells by row: a dict from each row's y to its span and the spans
# taken in it, in DBU. Slices with their halos and 1 um more, and placement
# blockages, count as taken.
proc row_occupancy {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set clear [expr {round(($::env(TOP_SLICE_HALO) + 1.0) * $micron)}]
  set rows {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set occupied {}
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "csyn_slice"} {
      lappend keepouts [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
      continue
    }
    if {[string match FILL* [[$inst getMaster] getName]]} continue
    for {set row_y [expr {[$box yMin] - ([$box yMin] % $height)}]} {$row_y < [$box yMax]} {incr row_y $height} {
      dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
    }
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    dict for {row_y spans} $rows {
      if {$row_y + $height > $y0 && $row_y < $y1} {
        dict lappend occupied $row_y [list $x0 $x1]
      }
    }
  }
  return [list $rows $occupied $height]
}

# Lower-left corner, in um, of the free span of width DBU within reach um
# of (x, y) at least cost: its distance from (x, y) plus half of any
# distance that it adds away from the driver (dx, dy); a site is left free
# on each side. The span is taken in ::free_rows. Empty if
# there is none.
proc free_site {x y dx dy width reach} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign $::free_rows rows occupied height
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set px [expr {round($x * $micron)}]
  set py [expr {round($y * $micron)}]
  set qx [expr {round($dx * $micron)}]
  set qy [expr {round($dy * $micron)}]
  set span [expr {round($reach * $micron)}]
  set best {}
  set best_cost {}
  dict for {row_y row_spans} $rows {
    set cy [expr {$row_y + $height / 2}]
    if {abs($cy - $py) > $span} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
    foreach row_span $row_spans {
      lassign $row_span r0 r1
      set from $r0
      foreach gap [concat $taken [list [list $r1 $r1]]] {
        lassign $gap t0 t1
        set to [expr {min($t0, $r1)}]
        # the free span [from, to), a site clear at each end
        set lo [expr {$from + $site}]
        set hi [expr {$to - $site - $width}]
        if {$hi >= $lo} {
          set cx [expr {max($lo, min($hi, $px - $width / 2))}]
          set cx [expr {$r0 + (($cx - $r0 + $site - 1) / $site) * $site}]
          if {$cx <= $hi && abs($cx + $width / 2 - $px) <= $span} {
            set near [expr {abs($cx + $width / 2 - $px) + abs($cy - $py)}]
            set back [expr {abs($cx + $width / 2 - $qx) + abs($cy - $qy) - abs($px - $qx) - abs($py - $qy)}]
            set cost [expr {$near + 0.5 * max(0, $back)}]
            if {$best_cost eq "" || $cost < $best_cost} {
              set best_cost $cost
              set best [list $cx $row_y]
            }
          }
        }
        set from [expr {max($from, $t1)}]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cx row_y
  dict lappend occupied $row_y [list $cx [expr {$cx + $width}]]
  set ::free_rows [list $rows $occupied $height]
  return [list [expr {$cx / double($micron)}] [expr {$row_y / double($micron)}]]
}

# Setup: on the worst path into an endpoint, one change. A slice output over
# 8 fF gets a buffer beside it. Otherwise, where a wire on the path adds over
# 15 ps, a buffer halfway along it drives the path's load alone. Otherwise,
# where a driver on the path carries over 10 fF and four loads, its other
# loads go behind a buffer at their centre. In run top-route e the worst
# paths were a slice's scan output into 21 fF of wire and a reset fanout
# through buffers of 46 to 62 loads.
proc path_hops {endpoint} {
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay max -to $endpoint -format full -fields {input_pin cap fanout} -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "eco.tcl: no path report to $endpoint: $message"
  }
  set hops {}
  foreach line [split $text \n] {
    if {[string match *data\ arrival\ time* $line]} break
    if {[regexp {^\s+(?:(\d+)\s+)?(?:([0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} \
          $line -> fanout cap delay time name cell]} {
      lappend hops [list $name $cell $delay $cap $fanout]
    }
  }
  return $hops
}

# An output port fed from a slice output through buffers of one load each:

# One buffer of a setup change, named <tag>setup_r<round>_n<count>_ so that
# an undo finds it
proc setup_buffer {rule endpoint cell loads location} {
  set name ${::eco_tag}setup_r${::setup_round}_n${::setup_count}_
  insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name ${::eco_tag}setup_net_r${::setup_round}_n${::setup_count}_
  set ::setup_last $name
  utl::info FLW 962 "ECO setup: $rule on the path to [get_full_name $endpoint], $name"
  incr ::setup_count
  return 1
}

# A buffer out of the netlist, its loads onto its input net, in odb as the
# functional ECO's sweep does: remove_buffers inside the incremental global
# route stopped it with GRT-0703 (no segment that connects to the pin)
proc bypass_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {[$out getITermCount] == 0 && [$out getBTermCount] == 0} {
    odb::dbNet_destroy $out
  }
}

# An endpoint's worst slack at any corner as sign-off reads it
proc endpoint_slack {endpoint kind} {
  set worst ""
  foreach corner [sta::scenes] {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -to $endpoint \
                    -group_path_count 4 -endpoint_path_count 4] {
      set slack [port_slack $path $kind $corner]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return 1e9
  }
  return $worst
}

# The flow's hold buffers (hold<n>, one load each) on a path that misses
# setup come out one at a time, nearest the start first, while the endpoint
# keeps the hold margin at every corner; the one that takes it under goes
# back. The global-route stage repairs hold with its own port reference
# (chosen before extraction), and on the rebuild of commit 3f68133
# jtx_frame_start reached u_timebase.frame_start through eight of them,
# 225 ps at SS, and missed setup by 37.9 ps. Other endpoints behind a
# removed buffer are left to the hold step.
proc setup_unhold {endpoint} {
  set margin $::env(TOP_ECO_SETUP_MARGIN)
  set removed 0
  foreach hop [path_hops $endpoint] {
    lassign $hop name master delay cap fanout
    if {[endpoint_slack $endpoint max] >= $margin} break
    if {![regexp {^(hold[0-9]+)/Y$} $name -> inst] || $fanout ne "1" || ![string match BUF* $master]} continue
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]] -filter "direction == input"]
    bypass_buffer [[ord::get_db_block] findInst $inst]
    if {[endpoint_slack $endpoint min] < $::env(TOP_ECO_HOLD_MARGIN)} {
      insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $loads \
        -buffer_name ${::eco_tag}rehold_$::setup_count -net_name ${::eco_tag}rehold_net_$::setup_count
      break
    }
    incr removed
  }
  if {$removed} {
    utl::info FLW 959 [format "ECO setup: %d hold buffers of the flow taken out on the path to %s, setup now %.1f ps" \
      $removed [get_full_name $endpoint] [endpoint_slack $endpoint max]]
  }
  return $removed
}

# The path's gates of regular or low Vt take their super-low-Vt twin, which
# has the same footprint and pins, so that no wire moves. Registers, clock
# gates, held cells and slices are left alone. The swaps stay only where the
# endpoint gains over 1 ps. The gain bus's clock-gate enables run through ten
# levels of x1 and x2 gates, none of them slow enough for a buffer: the
# revision top's third ECO pass left g_stage[7]'s at -0.7 ps, and its two
# buffers on the path's wires lost 9.7 and 13.3 ps and were undone.
proc setup_vt_swap {endpoint} {
  set before [get_property $endpoint slack_max]
  set swapped {}
  foreach hop [path_hops $endpoint] {
    lassign $hop name master delay cap fanout
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} continue
    set pin [sta_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$twin eq ""} continue
    lappend swapped [$inst getName] $master
    replace_cell [get_cells [$inst getName]] $twin
  }
  if {![llength $swapped]} {
    return 0
  }
  set after [get_property $endpoint slack_max]
  set count [expr {[llength $swapped] / 2}]
  if {$after > $before + 1.0} {
    utl::info FLW 957 [format "ECO setup: %d gates to super-low Vt on the path to %s, %.1f ps before and %.1f ps after" \
      $count [get_full_name $endpoint] $before $after]
    return 1
  }
  foreach {name master} $swapped {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  utl::info FLW 934 [format "ECO setup: super-low Vt on the path to %s undone, %.1f ps before and %.1f ps after" \
    [get_full_name $endpoint] $before $after]
  return 0
}

# A change stays only where the endpoint's slack, on the estimates of the
# edited nets, gains over 1 ps. On run f3 with a 10 ps margin, two halfway
# buffers on a wire into the clock gate of u_gain_bus.g_stage[7] took its
# enable from under 10 ps to -15.0 ps. The undo takes the buffer out and
# gives the loads that a wide-fanout change moved back to their own net.
proc setup_try {endpoint cell} {
  if {[setup_unhold $endpoint]} {
    incr ::setup_count
    return 1
  }
  if {[setup_vt_swap $endpoint]} {
    incr ::setup_count
    return 1
  }
  set before [get_property $endpoint slack_max]
  set ::setup_moved {}
  if {![setup_fix $endpoint $cell]} {
    return 0
  }
  set after [get_property $endpoint slack_max]
  if {$after > $before + 1.0} {
    return 1
  }
  set cells [get_cells $::setup_last*]
  if {[llength $cells] != 1} {
    error "eco.tcl: no single buffer $::setup_last* to take out"
  }
  remove_buffers $cells
  if {[llength $::setup_moved]} {
    lassign $::setup_moved net loads
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $net
    }
  }
  utl::info FLW 987 [format "ECO setup: %s undone, %.1f ps before and %.1f ps after" $::setup_last $before $after]
  return 0
}

proc setup_fix {endpoint cell} {
  set hops [path_hops $endpoint]

  # One change a path and round. On run f3 the eight offset gates' enables,
  # fed through the register block's shared reset fanout, each put a halfway
  # buffer on that fanout, so every path took four, and the enables went from
  # -26.6 to -94.2 ps after the route. With one change a path over all
  # rounds, the second ECO of run f3 left three paths through the first
  # round's buffer at -28.4 ps.
  foreach hop $hops {
    if {[string match ${::eco_tag}setup_r${::setup_round}_* [lindex $hop 0]]} {
      return 0
    }
  }

  # A slice output that drives over 8 fF gets a buffer beside it, since the
  # slice's output delay grows with its load. On run e with its first ECO,
  # u_slice4/scan_out[2] drove 20 fF of wire at 134 ps of slew, 483 ps after
  # its clock pin, and scan_out[42] missed setup by 36 ps.
  foreach hop $hops {
    lassign $hop name master delay cap fanout
    if {[string first / $name] < 0 || $cap eq "" || $cap <= 8.0} continue
    set pin [sta_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    return [setup_buffer "slice output" $endpoint $cell $loads [iterm_location $iterm]]
  }
  # A weak gate (x1 or smaller) over 12 fF gets a buffer beside it for its
  # loads. On run f3 an OAI21x1 drove 19.4 fF of wire to each offset gate's
  # enable, at 172 ps of slew.
  foreach hop $hops {
    lassign $hop name master delay cap fanout
    if {[string first / $name] < 0 || $cap eq "" || $cap <= 12.0 || ![regexp {x(1|p[0-9]+)_ASAP7} $master]} continue
    set pin [sta_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    return [setup_buffer "weak gate" $endpoint $cell $loads [iterm_location $iterm]]
  }

  # The slowest stage of the path, where a cell takes over 80 ps to drive
  # over 12 fF, gets a strong buffer beside it for all its loads: it speeds
  # every path through the stage. On the first ECO of run f3g, the reset
  # fanout of u_reset.drain_reset_n ran through a BUFx3 that took 120 ps to
  # drive 24.8 fF, and after the wide-fanout buffers had moved three of its
  # endpoints, a fourth (u_halfband2.c_i[6]) missed by 2.6 ps.
  set slowest ""
  set slowest_delay 80.0
  foreach hop $hops {
    lassign $hop name master delay cap fanout
    if {[string first / $name] < 0 || $cap eq "" || $cap <= 12.0 || $delay <= $slowest_delay} continue
    set pin [sta_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set slowest $pin
    set slowest_delay $delay
  }
  if {$slowest ne ""} {
    set iterm [sta::sta_to_db_pin $slowest]
    set loads [get_pins -of_objects [get_nets -of_objects $slowest] -filter "direction == input"]
    return [setup_buffer [format "slow stage (%s, %.1f ps)" [get_full_name $slowest] $slowest_delay] $endpoint $::strong_cell $loads [iterm_location $iterm]]
  }

  # A buffer of a wide fanout (16 loads and 30 fF or more, a reset or an
  # enable tree) hands the path's next pin to its own input net, behind a new
  # buffer beside it, together with every other load of the net that lies on
  # a path under the margin: one buffer a net, since each one loads the net
  # above. On run f3, u_reset.drain_reset_n reached three registers of
  # u_halfband2 through seven buffers, the last of 62 loads (68 fF, 137 ps of
  # slew), and missed by 28.4 ps; with a buffer for each of the three, a
  # fourth (c_i[6]) on the same net missed by 2.6 ps after the route (run
  # f3g). Up to four loads take the small buffer, more the strong one.
  set widest ""
  set widest_cap 0.0
  for {set i 0} {$i + 1 < [llength $hops]} {incr i} {
    lassign [lindex $hops $i] name master delay cap fanout
    if {$cap eq "" || $fanout eq "" || $cap < 30.0 || $fanout < 16 || ![string match BUF* $master]} continue
    if {$cap > $widest_cap} {
      set widest_cap $cap
      set widest $i
    }
  }
  if {$widest ne ""} {
    set driver_pin [sta_pin [lindex [lindex $hops $widest] 0]]
    set driver [sta::sta_to_db_pin $driver_pin]
    set next [sta_pin [lindex [lindex $hops [expr {$widest + 1}]] 0]]
    set group [list $next]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
      if {$load ne $next && [get_property $load slack_max] < $::env(TOP_ECO_SETUP_MARGIN)} {
        lappend group $load
      }
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    set ::setup_moved [list [$driver getNet] $group]
    foreach load $group {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $upstream
    }
    set buffer [expr {[llength $group] > 4 ? $::strong_cell : $cell}]
    return [setup_buffer [format "wide fanout (%s, %d of its loads)" [get_full_name $driver_pin] [llength $group]] $endpoint $buffer $group [iterm_location $driver]]
  }

  set worst_wire 0.0
  set wire_load ""
  set worst_load 0.0
  set heavy_driver ""
  set heavy_next ""
  for {set i 0} {$i < [llength $hops]} {incr i} {
    lassign [lindex $hops $i] name master delay cap fanout
    set pin [sta_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || $i == 0} {
      if {$pin ne "" && [get_property $pin direction] eq "output" && $cap ne "" && $fanout ne ""
          && $cap > 10.0 && $fanout >= 4 && $cap > $worst_load && $i + 1 < [llength $hops]} {
        set worst_load $cap
        set heavy_driver $pin
        set heavy_next [sta_pin [lindex [lindex $hops [expr {$i + 1}]] 0]]
      }
      continue
    }
    if {$delay > $worst_wire} {
      set worst_wire $delay
      set wire_load $pin
    }
  }
  if {$worst_wire > 15.0 && $wire_load ne ""} {
    set iterm [sta::sta_to_db_pin $wire_load]
    return [setup_buffer "long wire" $endpoint $cell $wire_load [toward_driver [$iterm getNet] {*}[iterm_location $iterm] 0]]
  }
  if {$heavy_driver ne "" && $heavy_next ne ""} {
    set others {}
    foreach load [get_pins -of_objects [get_nets -of_objects $heavy_driver] -filter "direction == input"] {
      if {$load ne $heavy_next} {
        lappend others $load
      }
    }
    if {[llength $others] < 2} {
      return 0
    }
    return [setup_buffer "heavy driver" $endpoint $cell $others [pins_centre $others]]
  }
  return 0
}

# Hold: a delay cell in front of each endpoint under the margin. The larger
# cell (about 50 ps at SS) goes where setup keeps 100 ps, twice what it adds,
# and the smaller (about 18 ps at SS, 10 at FF) where setup keeps 40.
proc hold_cells {margin delay_cell small_cell} {
  set inserted 0
  dict for {pin slack} [port_short_endpoints $margin] {
    set load [get_pins $pin]
    set setup [get_property $load slack_max]
    if {$setup >= 100 && $slack < $margin - 8} {
      set cell $delay_cell
    } elseif {$setup >= 40} {
      set cell $small_cell
    } else {
      utl::warn FLW 985 [format "ECO: %s keeps %.1f ps of hold slack, with only %.1f ps of setup" $pin $slack $setup]
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $load \
      -buffer_name ${::eco_tag}hold_$::hold_count -net_name ${::eco_tag}hold_net_$::hold_count
    incr ::hold_count
    incr inserted
  }
  return $inserted
}

# Clock nets, and cells whose inputs and outputs are all on clock nets (the
# trunk, the tree and the balance buffers), set dont_touch for the repair;
# returns what it set and the clock cells. A clock gate stays free, because
# its enables are data that the repair may buffer (a dont_touch gate stops
# repair_design with RSZ-3006).
proc hold_clock_network {} {
  set clock_nets [sta::find_all_clk_nets]
  set clock_names {}
  foreach net $clock_nets {
    dict set clock_names [$net getName] 1
  }
  set cells {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set clock_only 1
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} continue
        if {![dict exists $clock_names [[$pin getNet] getName]]} {
          set clock_only 0
        }
      }
      if {$clock_only} {
        dict set cells [$iterm getInst] 1
      }
    }
  }
  set held {}
  foreach object [concat $clock_nets [dict keys $cells]] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  utl::info FLW 984 "ECO: [llength $clock_nets] clock nets and [dict size $cells] clock cells held"
  return [list $held [dict keys $cells]]
}

# Cells and nets that the edits changed: every net of a new, removed, resized
# or moved cell, and both nets of a pin that changed its net
proc changed_since {before after} {
  set cells {}
  set nets {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    lappend cells $name
    set pins [lindex $state end]
    if {[dict exists $before $name]} {
      lappend pins {*}[lindex [dict get $before $name] end]
    }
    foreach {pin net} $pins {
      dict set nets $net 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state end] {
        dict set nets $net 1
      }
    }
  }
  dict unset nets ""
  return [list $cells [dict keys $nets]]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Neighbours. On run e, with only the changed nets routed again, the router
# stopped three times on a pin without an access point (DRT-1231), each time
# on a scan pin of a cell that abuts a new one, and each stop cost a detailed
# route from its first pass. So the nets of every cell in the same row within
# 1 um of a new or moved cell are routed again too, clock nets excepted.
proc neighbour_nets {changed} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {1 * $micron}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set found {}
  foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach other [dict get $rows [$box yMin]] {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set found [$net getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Nets of two or more pins without a wire
proc open_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

# Route stops on stored wires
#
# A detailed route that starts from stored wiring takes a pin into the worker
# on the side of the boundary where a wire of its net ends on the pin. Where
# all of the pin's access points lie on the other side, it stops with
# DRT-1231. On run e10 net5018's M2 wire ended at x = 171.570 um, a gcell
# boundary, on the scan enable of u_sample_path.g_gain[2].u_gain.gain_b_late[7],
# whose first access point is at 171.585; the same check finds every pin of
# the six ECO routes that stopped, all of them M2 pins of scan flops. The ECO
# touched none of these nets, and padding beside its cells did not help.
# Such nets lose their wires and are routed from their guides.
proc iterm_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geom [$mpin getGeometry] {
      set layer [$geom getTechLayer]
      if {$layer eq "NULL"} continue
      set x1 [$geom xMin]
      set y1 [$geom yMin]
      set x2 [$geom xMax]
      set y2 [$geom yMax]
      switch [$inst getOrient] {
        R0 { set box [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]] }
        MX { set box [list [expr {$ox + $x1}] [expr {$oy - $y2}] [expr {$ox + $x2}] [expr {$oy - $y1}]] }
        MY { set box [list [expr {$ox - $x2}] [expr {$oy + $y1}] [expr {$ox - $x1}] [expr {$oy + $y2}]] }
        R180 { set box [list [expr {$ox - $x2}] [expr {$oy - $y2}] [expr {$ox - $x1}] [expr {$oy - $y1}]] }
        default { continue }
      }
      dict lappend boxes [$layer getName] $box
    }
  }
  return $boxes
}

# Ends of a net's wire segments, as {layer x y horizontal}
proc wire_ends {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set ends {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension ""
      }
      if {$previous ne ""} {
        lassign $previous px py pextension
        set horizontal [expr {$py == $y}]
        if {$extension eq "0"} {
          lappend ends [list $layer $x $y $horizontal]
        }
        if {$pextension eq "0"} {
          lappend ends [list $layer $px $py $horizontal]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set previous ""
      set layer ""
    }
  }
  return $ends
}

proc boundary_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] x0 count xstep
  lassign [$grid getGridPatternY 0] y0 count ystep
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach end [wire_ends [$net getWire]] {
      lassign $end layer x y horizontal
      if {$horizontal ? (($x - $x0) % $xstep != 0) : (($y - $y0) % $ystep != 0)} continue
      foreach iterm [$net getITerms] {
        set boxes [iterm_boxes $iterm]
        if {![dict exists $boxes $layer]} continue
        foreach box [dict get $boxes $layer] {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            dict set found [$net getName] [iterm_name $iterm]
          }
        }
      }
    }
  }
  return $found
}

proc clear_boundary_wires {} {
  set found [boundary_pin_nets]
  dict for {net pin} $found {
    utl::info FLW 964 "ECO: $net ends on a gcell boundary on $pin, routed again from its guides"
  }
  return [destroy_wires [dict keys $found]]
}
