# Slew read on a signed-off top, SS, func: the worst slice input, cell pins
# over 90% of the 320 ps limit, and the output ports (which sign-off's
# electrical check does not hold to a slew limit). Run from the project root
# after make signoff:
#   openroad -no_splash -no_init -threads 1 -exit runs/top_route/slew_read.tcl
# Reads sign-off's own corner script for its Liberty list.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "top"}]
set sta build/signoff_$level/timing/func/SS/sta.tcl
namespace eval ::so {}
foreach line [split [exec grep {^set ::so::libs } $sta] \n] { eval $line }
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db build/signoff_$level/layout/final.odb
set spef build/signoff_$level/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
array set ::env {SIGNOFF_CORNER SS SIGNOFF_MODE func SIGNOFF_ROLE slow}
read_sdc constraints/top.sdc
set_propagated_clock [all_clocks]

# worst slice input
set worst 0; set where ""
foreach pin [get_pins -hierarchical u_slice*/*] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
}
puts [format "slice inputs: worst %.1f ps at %s" $worst $where]

# output ports
set rows {}
foreach port [get_ports -filter "direction == output"] {
  lappend rows [list [get_property $port slew_max] [get_full_name $port]]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 4] { puts [format "output port: %.1f ps %s" {*}$row] }
set over 0
foreach row $rows { if {[lindex $row 0] > 320} { incr over } }
puts "output ports over 320 ps: $over of [llength $rows]"

# pins over 90% of the limit
set_max_transition 288 [current_design]
report_check_types -max_slew -violators
