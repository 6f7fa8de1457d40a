# Timing ECO on the routed top, on its own extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The constraints are read again, as sign-off reads them. With the SDC that
# the flow wrote, the ECO read hold on rst_n at FF as -31.4 ps on run d2,
# where the constraints themselves give -41.1 ps on the same parasitics, as
# sign-off does.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set out $::env(TOP_ECO_RESULTS)
set margin $::env(TOP_ECO_HOLD_MARGIN)

set ::step_start [clock seconds]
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
  foreach corner [sta::scenes] {
    set setup 0
    foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path slack] < 0} {
        incr setup
      }
    }
    set hold 0
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path slack] < 0} {
        incr hold
      }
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
    utl::info FLW 980 [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing;\
      hold WNS %.1f ps, %d failing; max slew %d, max capacitance %d, max fanout %d" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] $setup \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] $hold \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    incr total [expr {$setup + [tcl::mathop::+ {*}[dict values $counts]]}]
  }
  return $total
}

source $::env(TOP_ROOT)/flow/common/hold_endpoints.tcl

source $::env(TOP_FLOW)/legalize.tcl

read_extracted $::env(RESULTS_DIR)/6_final.odb $::env(OBJECTS_DIR)/eco_before.spef

# The extracted parasitics stay on every net that the repair leaves alone.
# A net that it changes or adds is estimated from placement instead: with no
# source of estimates set, such a net kept the extracted wire of its old
# loads, or had no wire at all (EST-0027).
est::set_parasitics_src placement
step_done "extraction"
set violations [report_figures before]
set short [dict size [short_endpoints $margin 100000]]
utl::info FLW 981 "ECO: $violations setup failures and slew, capacitance or fanout violations, $short endpoints under $margin ps of hold slack"
step_done "timing before"

# The global router's incremental mode is open around the edits, so that the
# nets that they change get guides; opened only after them, it gave the
# changed nets no guides at all (6,278 nets left open on run c). With it open,
# a resized cell's pin no longer met the stored route of its net, and the
# router stopped the repair (GRT-0703, run c). So the ECO inserts cells and
# resizes none: the stock repair_design and repair_timing are not run. The
# only cells that it removes are the buffers of a chain from a slice output to
# a port that one new buffer replaces (setup, below).
remove_fillers
set before [instance_state]
global_route -start_incremental

# Clock: sink slew and port skew
#
# Sign-off limits the slew at clock sinks to 60 ps at TT and each port
# register's clock to TOP_ECO_PORT_SKEW ps from the mean over the port
# registers of its clock. On run e before the ECO, two sinks at the far end
# of long leaf nets read 77 and 69 ps at TT (81 and 72 at SS), and the
# leaf of u_reset.drain_reset_n sat behind two delay buffers of the leaf
# balance and four more above them: 74 ps after the mean at SS, and the
# launch of its worst setup path (-17 ps). Both are mended here, before the
# clock network is held.
source $::env(TOP_FLOW)/clock_branches.tcl
set ::clock_moved {}

# A database name as the timer writes it: the database escapes the brackets
# in instance names (scaled\[12\]), the timer's names do not
proc sta_name {name} {
  return [string map {\\ {}} $name]
}

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Sinks over limit at the slow corner, by net: a buffer of their own beside
# them. Drivers are not resized (see above).
proc clock_slew_step {limit buffer} {
  set plan {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_pin_slew $pin] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend plan [[$iterm getNet] getName] $iterm
  }
  set block [ord::get_db_block]
  set added 0
  dict for {name sinks} $plan {
    set net [$block findNet $name]
    set driver [[clock_driver $net] getInst]
    set master [[$driver getMaster] getName]
    set xs 0.0
    set ys 0.0
    foreach iterm $sinks {
      lassign [iterm_location $iterm] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $sinks]
    foreach iterm $sinks {
      dict set ::clock_moved [sta_name [[$iterm getInst] getName]] 1
    }
    set inst [clock_buffer eco_clk_slew $buffer [expr {$xs / $count}] [expr {$ys / $count}] $net $sinks]
    utl::info FLW 976 "ECO clock slew: [$inst getName] beside $count sinks of $name (driver $master)"
    incr added
  }
  return $added
}

# Register clock pins of a clock whose data pins meet a port through logic
# alone: the registers reached from the data inputs forward, and from the
# outputs backward, through cells that are neither registers, clock gates
# nor slices. The scan enable, which sign-off holds constant in each mode,
# is left out.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}
# Registers reached from nets through logic: forward from a net's loads to
# the outputs of their cells (from 1), or back from its driver to the
# inputs of its cell (from 0), clock and supply nets aside
proc trace_registers {nets forward found} {
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}] == 0} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {[is_logic $inst]} {
        foreach next [$inst getITerms] {
          set other [$next getNet]
          if {[expr {$forward ? [$next isOutputSignal] : [$next isInputSignal]}] && $other ne "NULL"
              && [$other getSigType] ni {POWER GROUND CLOCK}} {
            lappend nets $other
          }
        }
      }
    }
  }
  return $found
}

proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "scan_en"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  set found [trace_registers $inputs 1 {}]
  set found [trace_registers $outputs 0 $found]
  return [dict values $found]
}

proc port_clock_pins {clock} {
  set of_clock {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set of_clock [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  set pins {}
  foreach inst $::port_register_list {
    if {[dict exists $of_clock $inst]} {
      lappend pins [dict get $of_clock $inst]
    }
  }
  return $pins
}
set ::port_register_list [port_registers]

# A port register more than limit ps after the mean moves its clock pin up
# its leaf, through plain buffers only, to the first net whose arrival is
# within target ps of the mean. One before the mean by more than limit is
# reported.
proc port_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc port_skew_step {clock limit target} {
  set pins [port_clock_pins $clock]
  set mean [port_mean_arrival $pins]
  utl::info FLW 977 [format "ECO port skew: %d port registers of %s, mean clock arrival %.1f ps" [llength $pins] $clock $mean]
  set moved 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $mean - $limit} {
      utl::warn FLW 978 [format "ECO port skew: %s %.1f ps before the mean" [get_full_name $pin] [expr {$mean - $arrival}]]
      continue
    }
    if {$arrival <= $mean + $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set choice ""
    for {set hop 0} {$hop < 8} {incr hop} {
      set driver [clock_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      set net [$input getNet]
      set upstream [get_property [get_pins [iterm_name $input]] arrival_max_rise]
      if {$upstream <= $mean + $target} {
        set choice $net
        break
      }
    }
    if {$choice eq "" || $upstream < $mean - $limit} {
      utl::warn FLW 979 [format "ECO port skew: %s %.1f ps after the mean, no net up its leaf within %.0f ps" \
        [get_full_name $pin] [expr {$arrival - $mean}] $target]
      continue
    }
    $iterm disconnect
    $iterm connect $choice
    dict set ::clock_moved [sta_name [[$iterm getInst] getName]] 1
    utl::info FLW 974 [format "ECO port skew: %s from %.1f to about %.1f ps after the mean, on %s" \
      [get_full_name $pin] [expr {$arrival - $mean}] [expr {$upstream - $mean}] [$choice getName]]
    incr moved
  }
  return $moved
}

set added [clock_slew_step $::env(TOP_ECO_CLOCK_SLEW) $::env(TOP_ECO_CLOCK_BUFFER)]
set retapped 0
foreach clock {clk s_axil_aclk} {
  incr retapped [port_skew_step $clock $::env(TOP_ECO_PORT_SKEW) $::env(TOP_ECO_PORT_TARGET)]
}
foreach clock {clk s_axil_aclk} {
  set pins [port_clock_pins $clock]
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [port_mean_arrival $pins]
  utl::info FLW 968 [format "ECO port skew after: %s, mean %.1f ps, from %.1f to %+.1f ps about it" $clock $mean \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}
utl::info FLW 973 "ECO clock: $added buffers beside slow sinks, $retapped port registers moved up their leaf"
step_done "clock"

# Clock network as built
#
# Every clock net, and every cell whose inputs and outputs are all on clock
# nets (the drawn trunk, the tree and the balance buffers), is set dont_touch
# for the repair, so that none is resized or buffered. A clock gate stays
# free because its enable and scan enable are data, which the repair may
# buffer (a dont_touch gate stops repair_design with RSZ-3006), and
# DONT_USE_CELLS keeps it from being resized. Registers may be resized.
set clock_nets [sta::find_all_clk_nets]
set clock_names {}
foreach net $clock_nets {
  dict set clock_names [$net getName] 1
}
set clock_cells {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock_only 1
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} continue
      if {![dict exists $clock_names [[$pin getNet] getName]]} {
        set clock_only 0
      }
    }
    if {$clock_only} {
      lappend clock_cells $inst
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set held {}
foreach object [concat $clock_nets $clock_cells] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
proc clock_signature {} {
  set signature {}
  foreach net [sta::find_all_clk_nets] {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      }
    }
    lappend signature "[$net getName] [lsort $drivers]"
  }
  return [lsort $signature]
}
set clock_before [clock_signature]
utl::info FLW 984 "ECO: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# Slew: a buffer beside the loads of each net with a pin over the limit at any
# corner, less TOP_ECO_SLEW_MARGIN percent. For a load, the net's loads over
# the reduced limit go behind it; for a driver, the loads more than 20 um
# away. In run top-route d2, a NOR2x1 of a synchronous reset drove 20 fF of
# wire to u_registers.epoch_hold[15] (328 ps of slew at SS), which was also
# the worst setup path (-71 ps).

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
      -buffer_name eco_slew_$::slew_count -net_name eco_slew_net_$::slew_count
    incr ::slew_count
    incr added
  }
  return $added
}

set slew_cell [lindex [get_lib_cells */$::env(TOP_ECO_SLEW_CELL)] 0]
set factor [expr {1.0 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0}]
set slew_added 0
set ::slew_count 0
for {set round 0} {$round < 2} {incr round} {
  set added [slew_buffers $factor $slew_cell]
  if {$added == 0} break
  incr slew_added $added
}
utl::info FLW 995 "ECO: $slew_added buffers beside loads over [expr {round($factor * 100)}]% of the slew limit"
step_done "slew buffers"

# Setup: on the worst path into each endpoint under TOP_ECO_SETUP_MARGIN ps
# of setup slack at the slow corner, one change. A port fed from a slice
# output through buffers gets one buffer beside the slice pin instead. A
# slice output over 8 fF gets a buffer beside it. Otherwise, where a wire on
# the path adds over 15 ps, a buffer halfway along it drives the path's load
# alone. Otherwise, where a driver on
# the path carries over 10 fF and four loads, its other loads go behind a
# buffer at their centre, so that the path's load sees less. In run top-route
# e the worst paths were a slice's scan output into 21 fF of wire and a reset
# fanout through buffers of 46 to 62 loads.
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
# the hops' names, or nothing
proc port_chain {hops} {
  set start -1
  for {set i 0} {$i < [llength $hops]} {incr i} {
    set name [lindex [lindex $hops $i] 0]
    if {[string first / $name] < 0} continue
    set pin [sta_pin $name]
    if {$pin ne "" && [get_property $pin direction] eq "output"
        && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set start $i
      break
    }
  }
  if {$start < 0} {
    return {}
  }
  set buffers {}
  foreach hop [lrange $hops [expr {$start + 1}] end-1] {
    lassign $hop name master delay cap fanout
    if {![string match BUF* $master] || ($fanout ne "" && $fanout != 1)} {
      return {}
    }
    regexp {^(.*)/[^/]+$} $name -> inst
    if {$inst ni $buffers} {
      lappend buffers $inst
    }
  }
  return [list [lindex [lindex $hops $start] 0] $buffers [lindex [lindex $hops end] 0]]
}

proc setup_fix {endpoint cell} {
  if {[dict exists $::rebuffered [get_full_name $endpoint]]} {
    return 0
  }
  set hops [path_hops $endpoint]

  # A port fed from a slice output through a chain of buffers: the chain
  # comes out and one TOP_ECO_PORT_BUFFER beside the slice pin drives the
  # port, over the slice in its way. On run e with its first ECO,
  # u_slice4/scan_out[2] drove 20 fF to a buffer in the vertical channel
  # 46 um east, and three more led up that channel to scan_out[42] on the
  # north edge: 170 ps from the slice pin to the port, -36 ps. u_slice0's own
  # scan outputs, one BUFx2 beside the pin and 146 um over the slice, had
  # 90 ps (run d2).
  set chain [port_chain $hops]
  if {[llength $chain] && [llength [lindex $chain 1]] && ![dict exists $::rebuffered [lindex $chain 2]]} {
    lassign $chain slice_pin buffers port
    # In the database: remove_buffers merged the nets under the open
    # incremental global route, which stopped on it (GRT-0703).
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set iterm [sta::sta_to_db_pin [sta_pin $slice_pin]]
    lassign [iterm_location $iterm] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ECO_PORT_BUFFER)] eco_port_$::setup_count]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    [[$block findInst [lindex $buffers end]] findITerm Y] disconnect
    [$inst findITerm A] connect [$iterm getNet]
    [$inst findITerm Y] connect [[$block findBTerm $port] getNet]
    foreach name [lreverse $buffers] {
      set buffer [$block findInst $name]
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    }
    utl::info FLW 967 "ECO setup: $port from $slice_pin through [llength $buffers] buffers, now one beside the slice pin"
    dict set ::rebuffered $port 1
    incr ::setup_count
    return 1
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
    insert_buffer -buffer_cell $cell -load_pins $loads -location [iterm_location $iterm] \
      -buffer_name eco_setup_$::setup_count -net_name eco_setup_net_$::setup_count
    incr ::setup_count
    return 1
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
    insert_buffer -buffer_cell $cell -load_pins $wire_load \
      -location [toward_driver [$iterm getNet] {*}[iterm_location $iterm] 0] \
      -buffer_name eco_setup_$::setup_count -net_name eco_setup_net_$::setup_count
    incr ::setup_count
    return 1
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
    insert_buffer -buffer_cell $cell -load_pins $others -location [pins_centre $others] \
      -buffer_name eco_setup_$::setup_count -net_name eco_setup_net_$::setup_count
    incr ::setup_count
    return 1
  }
  return 0
}

set ::setup_count 0
set ::rebuffered {}
set slow [lindex [sta::scenes] 0]
for {set round 0} {$round < 2} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $::env(TOP_ECO_SETUP_MARGIN) \
                  -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set fixed 0
  foreach endpoint $ends {
    incr fixed [setup_fix [sta_pin $endpoint] $slew_cell]
  }
  if {$fixed == 0} break
}
utl::info FLW 996 "ECO: $::setup_count buffers on paths that miss setup"
step_done "setup buffers"

# Hold: a delay cell in front of each endpoint under the hold margin at any
# corner, in up to four rounds. TOP_ECO_DELAY_CELL (about 50 ps at SS) goes
# where setup keeps 100 ps, twice what it adds; TOP_DELAY_BUFFER (about
# 18 ps at SS, 10 at FF) where setup keeps 40.
set delay_cell [lindex [get_lib_cells */$::env(TOP_ECO_DELAY_CELL)] 0]
set small_cell [lindex [get_lib_cells */$::env(TOP_DELAY_BUFFER)] 0]
set delays 0

# Endpoints under the margin, or under the margin and TOP_ECO_CLOCK_HOLD_EXTRA
# where the clock step above moved the capturing register's clock, whose new
# net is only estimated here. On run e, with 5 ps for all, the ECO found no
# endpoint under it before its route and sign-off read -3.7 ps at FF after it
# at u_halfband1.history[29], behind its new clock buffer.
proc hold_ends {margin extra} {
  set ends {}
  dict for {pin slack} [short_endpoints [expr {$margin + $extra}] 100000] {
    if {$slack < $margin || ([regexp {^(.*)/[^/]+$} $pin -> inst] && [dict exists $::clock_moved $inst])} {
      dict set ends $pin $slack
    }
  }
  return $ends
}
set extra $::env(TOP_ECO_CLOCK_HOLD_EXTRA)
set ends [hold_ends $margin $extra]
for {set round 0} {$round < 4 && [dict size $ends]} {incr round} {
  set inserted 0
  dict for {pin slack} $ends {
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
      -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
    incr delays
    incr inserted
  }
  if {$inserted == 0} break
  set ends [hold_ends $margin $extra]
}
utl::info FLW 986 "ECO: $delays delay cells, [dict size $ends] endpoints still under $margin ps of hold slack"
step_done "delay cells"

# Clock network unchanged, then released
if {[clock_signature] ne $clock_before} {
  utl::error FLW 987 "ECO: the repair changed the clock network"
}
foreach object $held {
  $object setDoNotTouch 0
}

# Legalization of the new and resized cells alone, clock cells kept in place
# With TOP_ECO_PADDING sites kept free at both sides of each new cell, as
# in the slice's ECO, so that no neighbour's pin loses its access point
# (DRT-1231). On run e10's second pass the route stopped on the same scan
# enable in the gain stages with one site as without it (runs e10p2, e10p3),
# so the default is none.
set padded {}
if {$::env(TOP_ECO_PADDING) > 0} {
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend padded [$inst getName]
    }
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left $::env(TOP_ECO_PADDING) -right $::env(TOP_ECO_PADDING)
}
set free [legalize_changed $before $clock_cells]
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
check_placement -verbose
global_connect
step_done "legalization"

# Nets whose pins were added, removed or moved. These are the nets of every
# new, removed, resized or moved cell, and both nets of a pin that changed
# its net.
set after [instance_state]
set nets {}
set added 0
set resized 0
set removed 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    foreach {pin net} [lindex $state end] {
      dict set nets $net 1
    }
    continue
  }
  set old [dict get $before $name]
  if {$old eq $state} continue
  if {[lindex $old 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $old 0 end-1] ne [lrange $state 0 end-1]} {
    foreach {pin net} [concat [lindex $old end] [lindex $state end]] {
      dict set nets $net 1
    }
    continue
  }
  set old_pins [lindex $old end]
  set new_pins [lindex $state end]
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
    if {$old_net ne $new_net} {
      dict set nets $old_net 1
      dict set nets $new_net 1
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach {pin net} [lindex $state end] {
      dict set nets $net 1
    }
  }
}
dict unset nets ""
utl::info FLW 988 "ECO: $added cells added, $resized resized, $removed removed, $free legalized"

if {$added + $resized + $removed == 0} {
  file copy -force $::env(RESULTS_DIR)/6_final.odb $out/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc
  utl::info FLW 982 "ECO: the repair changed nothing, the routed database passes through unchanged"
  return
}

# The global router destroys the wires of the nets that it routes again and
# frees their tracks. A wire destroyed ahead of it stays counted as a
# blockage, and the incremental route then ran for over 20 minutes in maze
# routing. So the wires of changed nets that it left alone go after it.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
set leftover [destroy_wires [dict keys $nets]]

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
set changed_cells {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed_cells $name
  }
}
set neighbours [destroy_wires [neighbour_nets $changed_cells]]
utl::info FLW 997 "ECO: $neighbours nets of cells beside [llength $changed_cells] new or moved cells routed again"

# Full route (TOP_ECO_ROUTE full): every wire but the supply's destroyed and
# routed again on the kept guides, clock nets with their rules, as in the
# first detailed route and in the slice's ECO. On run e the incremental route
# stopped three times on pins without an access point (DRT-1231), one of them
# on a cell that abuts no new one.
proc destroy_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set full_route [expr {$::env(TOP_ECO_ROUTE) eq "full"}]
if {$full_route} {
  utl::info FLW 970 "ECO: full route, [destroy_all_wires] more wires destroyed"
} elseif {$::env(TOP_ECO_ROUTE) ne "incremental"} {
  utl::error FLW 969 "ECO: TOP_ECO_ROUTE is $::env(TOP_ECO_ROUTE), not incremental or full"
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
set unrouted [open_nets]
utl::info FLW 989 "ECO: $unrouted nets to route again, $leftover of them left alone by the global router"
step_done "global route"

# Detailed route
#
# The incremental route can stop on a pin without an access point (DRT-1231)
# on a net that the ECO did not touch. It then falls back to the full route.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -drc_report_iter_step 5

proc route_eco {route_args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 2 || ![string match *DRT-1231* $text]} {
      error $message
    }
    # Routing the named net again never got past the stop (the runs on run
    # e and on run e10), and the full route passed it (runs e9 and e10p3):
    # every wire but the supply's is destroyed, the clock nets' rules go back
    # on, and the route starts again.
    set count [destroy_all_wires]
    dict for {net rule} $::rules {
      $net setNonDefaultRule $rule
    }
    utl::warn FLW 990 "ECO: DRT-1231 in the incremental route, every wire routed again ($count destroyed)"
  }
}

# The router reads the stored wires of the clock tree's nets back against
# their non-default rule (double spacing), and on the routed database with no
# change at all it found 407 spacing violations, which it never cleared. The
# rules are taken off for the route and put back after it.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && !$full_route} {
    dict set rules $net $rule
    $net setNonDefaultRule NULL
  }
}
route_eco $route_args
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
  route_eco $route_args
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
step_done "fill and write"

read_extracted $out/6_1_fill.odb $::env(OBJECTS_DIR)/eco_after.spef
report_figures after
step_done "timing after"
