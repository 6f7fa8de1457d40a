# Wire-stage anchors in the center channel
#
# The placer pulls a chain of wire stages and the logic behind it toward the
# middle of its endpoints, which spread the sample path along the channels.
# We place the wire-stage flops by hand before global placement, found by
# their connections to the slice pins, and hold them FIRM through placement:
# stages into a slice sit by its pins with the stage before them halfway
# from the west band, and the first sample stage sits halfway from the slice
# to the east band. The logic behind them then settles in its band.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(TOP_SLICE_HALO)
set west_edge [expr {$::env(TOP_WEST_BAND) - 2.0}]
set east_edge [expr {$::env(TOP_WEST_BAND) + 4 * $::env(TOP_SLICE_WIDTH) + 3 * $::env(TOP_CHANNEL) + 3.0}]
set channel_bottom [expr {$::env(TOP_EDGE_MARGIN) + $::env(TOP_SLICE_HEIGHT) + $halo}]
set channel_top [expr {$::env(TOP_EDGE_MARGIN) + $::env(TOP_SLICE_HEIGHT) + $::env(TOP_CHANNEL) - $halo}]

proc anchor_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Flops on the D side of a net, through the reset gate in front of them
proc anchor_loads {net {depth 2}} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[anchor_is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    } elseif {$depth > 0 && [[$inst getMaster] getType] eq "CORE"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[anchor_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

# The flop that drives a net, through inverters and buffers, or nothing
proc anchor_driver {net {depth 2}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[anchor_is_flop $inst]} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [anchor_driver [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return ""
}

proc anchor_d_driver {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [anchor_driver $net]
}

# targets: instance -> {x y} in um
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set targets [dict create]
set slices 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "csyn_slice"} continue
  incr slices
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(clk|scan_)} $pin]} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]

    if {[$iterm isInputSignal]} {
      # into the slice: last stage by the pin, the one before halfway
      set last [anchor_driver $net]
      if {$last eq ""} continue
      dict set targets $last [list $pin_x $channel_middle]
      set first [anchor_d_driver $last]
      if {$first ne ""} {
        dict set targets $first [list [expr {($west_edge + $pin_x) / 2.0}] $channel_middle]
      }
    } elseif {[regexp {^smp_} $pin]} {
      foreach flop [anchor_loads $net] {
        dict set targets $flop [list [expr {($pin_x + $east_edge) / 2.0}] $channel_middle]
      }
    } else {
      # credits and flags, to the west band
      foreach flop [anchor_loads $net] {
        dict set targets $flop [list [expr {($west_edge + $pin_x) / 2.0}] $channel_middle]
      }
    }
  }
}
if {$slices != 8} {
  error "anchors.tcl: $slices csyn_slice instances, expected 8"
}

# The frame-start port register sits by its pin at the east edge and drives
# the time base across the die with a whole cycle, since the port leaves
# only 350 ps.
set core [$block getCoreArea]
foreach port {jtx_frame_start} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set pin_x [expr {[$core xMax] / double($micron) - 2.0}]
  foreach flop [anchor_loads [$bterm getNet]] {
    dict set targets $flop [list $pin_x $pin_y]
  }
}

# rows within reach of the targets
set reach 4.0
set target_rows [lsort -unique -real [lmap target [dict values $targets] {lindex $target 1}]]
set rows {}
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($micron)}]
  foreach target_y $target_rows {
    if {abs($y - $target_y) <= $reach} {
      lappend rows $row
      break
    }
  }
}
if {[llength $rows] == 0} {
  error "anchors.tcl: no rows near the anchor targets"
}
set site_width [[[lindex $rows 0] getSite] getWidth]

# Occupied stretches per row, from the taps and anything else already placed.
set occupied [dict create]
set rows_at [dict create]
foreach row $rows {
  dict set occupied $row {}
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set ibox [$inst getBBox]
  for {set y [expr {[$ibox yMin] - [$ibox yMin] % $row_height}]} {$y < [$ibox yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} continue
    foreach row [dict get $rows_at $y] {
      set box [$row getBBox]
      if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
      dict lappend occupied $row [list [$ibox xMin] [$ibox xMax]]
    }
  }
}

proc anchor_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Each flop takes the free site nearest its target, row by row within reach.
# Abutting anchors left no room for the hold buffers and resized flops of the
# global route's repair (DPL-0036), so each keeps four free sites at each side.
set anchor_pad [expr {4 * $site_width}]
set placed 0
dict for {flop target} $targets {
  lassign $target target_x target_y
  set width [[$flop getMaster] getWidth]
  set best ""
  set best_cost 1e18
  foreach row $rows {
    set box [$row getBBox]
    set row_cost [expr {abs([$box yMin] - $target_y * $micron)}]
    if {$row_cost > $reach * $micron || $row_cost >= $best_cost} continue
    set gap [expr {max([$box xMin] - $target_x * $micron, $target_x * $micron - [$box xMax], 0)}]
    if {$gap + $row_cost >= $best_cost || $gap > 50 * $micron} continue
    set origin [$box xMin]
    set spans [dict get $occupied $row]
    set site [expr {round(($target_x * $micron - $origin) / $site_width)}]
    for {set step 0} {$step < 4000} {incr step} {
      set found 0
      foreach offset [list $step [expr {-$step}]] {
        set x0 [expr {$origin + ($site + $offset) * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        if {[anchor_free $spans $x0 $x1]} {
          set cost [expr {abs($x0 - $target_x * $micron) + $row_cost}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row $x0 $x1]
          }
          set found 1
          break
        }
      }
      if {$found || abs($step * $site_width) > $best_cost} break
    }
  }
  if {$best eq ""} {
    error "anchors.tcl: no room for [$flop getName] near ($target_x, $target_y) um"
  }
  lassign $best row x0 x1
  $flop setOrient [$row getOrient]
  $flop setLocation $x0 [[$row getBBox] yMin]
  $flop setPlacementStatus FIRM
  dict lappend occupied $row [list [expr {$x0 - $anchor_pad}] [expr {$x1 + $anchor_pad}]]
  incr placed
}
utl::info FLW 920 "anchors: $placed wire-stage and port flops placed"
