# Macro clock pins onto the register tree, scan chains in clock order, then timing repair
set block [ord::get_db_block]

# Leaf nets of the register tree below a root: reached through buffers
# alone, inverted an even number of times, and driving registers.
proc clock_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set inverted [expr {$inversions + [regexp {INV} [$master getName]]}]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inverted]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Top-layer supply straps: x centres of the upright stripes of the power nets
proc supply_strap_centres {block} {
  set centres {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getDY] > 10 * [$box getDX]} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# A clock buffer draws more current than any other cell, so a macro clock
# buffer goes under the strap nearest its pin that has a row below it, in
# the row at the pin's height or the next free one of the same orientation.
proc macro_buffer_place {block buffer pin_x pin_y straps} {
  upvar ::macro_buffer_rows taken
  set width [[$buffer getMaster] getWidth]
  set best ""
  foreach strap $straps {
    set x [expr {$strap - $width / 2}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
      }
    }
    if {![llength $rows]} {
      continue
    }
    set rows [lsort -integer -index 0 $rows]
    set distance [expr {abs($strap - $pin_x) + [lindex $rows 0 0]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $rows]
    }
  }
  lassign $best distance x rows
  set nearest [lindex $rows 0 1]
  set site [[$nearest getSite] getWidth]
  set x [expr {[[$nearest getBBox] xMin] + (($x - [[$nearest getBBox] xMin]) / $site) * $site}]
  foreach entry $rows {
    set row [lindex $entry 1]
    if {[$row getOrient] eq [$nearest getOrient] && ![info exists taken($x,[[$row getBBox] yMin])]} {
      set taken($x,[[$row getBBox] yMin]) 1
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x [[$row getBBox] yMin]
      return
    }
  }
}

# Each macro clock pin gets a buffer of its own, of the leaf buffers' kind, fed
# from the net that feeds the nearest leaf buffer. A macro clock pin loads
# about as much as 40 register clock pins, so it is not put on a leaf net.
if {[info exists ::macro_clock_pins]} {
  set straps [supply_strap_centres $block]
  set index 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [$block findNet $root_name]] {
      lassign [[net_driver $leaf] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_buffer [[net_driver $best] getInst]
    set feed ""
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
    macro_buffer_place $block $buffer $pin_x $pin_y $straps
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $feed
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $net
      }
    }
    $iterm connect $net
    utl::info FLW 961 "clock tree: $inst_name/$pin_name on clkbuf_macro_$index, fed from [$feed getName] beside [$leaf_buffer getName]"
    incr index
  }
}

# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# scan chains again, in the order of their flops' clock arrival
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
  estimate_parasitics -placement
}

repair_timing_helper -setup

# Hold repair on its own, with delay cells in place of buffers. The platform
# bars the delay cells with every other *xp* cell, and a BUFx2 gives an SRAM
# input a fifth of the 50 ps it needs.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set buffers [get_lib_cells */BUF*]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -hold
  unset_dont_use $buffers
  set_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]
} else {
  repair_timing_helper -hold
}
detailed_placement

# supply pins of the tree and repair cells
global_connect
