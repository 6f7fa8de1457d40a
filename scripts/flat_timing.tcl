# Flat timing of csyn_top with its eight slices as hierarchy, one corner and one mode a session (sta)

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT-ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FLAT-ERROR missing file $path"
    exit 1
  }
  return $path
}

set mode [require FLAT_MODE]
set corner [require FLAT_CORNER]
set top_netlist [need_file [require FLAT_TOP_NETLIST]]
set slice_netlist [need_file [require FLAT_SLICE_NETLIST]]
set top_spef [need_file [require FLAT_TOP_SPEF]]
set slice_spef [need_file [require FLAT_SLICE_SPEF]]
set sdc [need_file [require FLAT_SDC]]
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]

# libraries, netlists and hierarchy
suppress_msg 1212
foreach lib [require FLAT_LIBS] {
  read_liberty [need_file $lib]
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design csyn_top
for {set s 0} {$s < 8} {incr s} {
  if {[llength [get_cells -quiet u_slice$s/*]] == 0} {
    puts "FLAT-ERROR u_slice$s is not linked to the slice netlist"
    exit 1
  }
}

# parasitics, the slice's for each copy
# Every SPEF is read with the netlist's divider "/" in force, since the reader
# maps a SPEF's own divider itself. The top's flattened names hold a literal
# slash (g_wire[0].u_credit_pipe/_0_), which the reader matches only by
# escaping the divider, so with sign-off's "|" in force those nets are lost.
# The top goes first, because a slice's port nets join the parasitics of the
# top net outside them, and reading the top afterwards would replace those.
puts "FLAT-SPEF-BEGIN"
read_spef $top_spef
for {set s 0} {$s < 8} {incr s} {
  read_spef -path u_slice$s $slice_spef
}
puts "FLAT-SPEF-END"

# annotation
# A driver whose net has no load is left out of the SPEF, which is no fault. A
# driver with parasitics that miss one of its loads is, as is one with none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
set unloaded 0
set loads_missing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
    continue
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  } elseif {[string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  if {$section eq "partial"} {
    if {[string match "  *" $line]} {
      incr loads_missing
    } else {
      lappend partial $name
    }
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_nets -quiet $name] ne ""} {
    set net [get_nets $name]
  } else {
    lappend unannotated $name
    continue
  }
  # The driver and its loads, across the slice boundary and without hierarchical pins
  set ends 0
  if {$net ni {"" NULL}} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      if {![[$connected next] is_hierarchical]} {
        incr ends
      }
    }
    $connected finish
  }
  if {$ends > 1} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set missing [concat $unannotated $partial]
puts "FLAT-ANNOTATION [llength $unannotated] [llength $partial] $loads_missing $unloaded"
puts "FLAT-UNANNOTATED [llength $missing] [lrange $missing 0 4]"

# constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc

# slack
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  puts [format "FLAT-SLACK %s %s %s %.1f %.1f %d" $mode $corner $check \
    [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]
  set boundary ""
  foreach path [find_timing_paths -through [get_pins u_slice*/*] -path_delay $side -group_path_count 1] {
    set slack [$path slack]
    if {$boundary eq "" || $slack < $boundary} {
      set boundary $slack
    }
  }
  if {$boundary ne ""} {
    puts [format "FLAT-BOUNDARY %s %s %s %.1f" $mode $corner $check [expr {$boundary * 1e12}]]
  }
  report_checks -path_delay $side -group_path_count 3 -format full_clock -digits 1
  report_checks -path_delay $side -through [get_pins u_slice*/*] -format full_clock -digits 1
}

# clock arrival at the registers, flat: earliest, latest and their spread
if {!$ideal} {
  array set on_port {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set on_port([get_full_name [get_cells -of_objects [$path pin]]]) 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [lindex [[$path path] pins] end]
    if {![$start is_top_level_port]} {
      set on_port([get_full_name [get_cells -of_objects $start]]) 1
    }
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach group {top slices srams ports} {
      set low($group) ""
      set high($group) ""
      set count($group) 0
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match "*u_macro" $cell]} {
        set groups srams
      } elseif {[string match "u_slice*" $cell]} {
        set groups slices
      } else {
        set groups top
      }
      if {[info exists on_port($cell)]} {
        lappend groups ports
      }
      foreach group $groups {
        incr count($group)
        if {$low($group) eq "" || $early < $low($group)} { set low($group) $early }
        if {$high($group) eq "" || $late > $high($group)} { set high($group) $late }
      }
    }
    foreach group {top slices srams ports} {
      if {!$count($group)} continue
      puts [format "FLAT-CLOCK %s %s %s %s %d %.1f %.1f %.1f" $mode $corner $name $group $count($group) \
        $low($group) $high($group) [expr {$high($group) - $low($group)}]]
    }
  }
}
puts "FLAT-DONE $mode $corner"
