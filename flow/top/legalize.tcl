# Legalization of new and resized cells alone, for the repairs after the
# global route and on the routed top

# Master, place and connections of every instance, to find what a repair
# changed
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Every other placed cell is LOCKED around detailed_placement and PLACED
# again after it, so that the wires of cells that the repair left alone stay
# valid. A changed cell moves at most 5 um: unbounded, the legalization after
# the global route's first timing repair moved its cells by up to 25.6 um
# (6,942 um in all, 3% more wire), and the second repair's moves took the
# gain bus's clock-gate enables from met to -113.2 ps at SS (trial g3 on run
# r2's tree). Where a cell finds no room (DPL-0036), the placed cells within
# 4 um of it are released too, then within 8 and 16 um; a fourth attempt
# lifts the bound. Cells in keep are never released. Returns the number of
# cells legalized.
proc legalize_changed {before keep} {
  set block [ord::get_db_block]
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr free
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set keep_set {}
  foreach inst $keep {
    dict set keep_set $inst 1
  }
  set micron [$block getDbUnitsPerMicron]
  for {set attempt 0} {1} {incr attempt} {
    set bound [expr {$attempt < 3 ? {-max_displacement 5} : {}}]
    utl::teeStringBegin
    set failed [catch {detailed_placement {*}$bound} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set stuck [regexp -all -inline {DPL-0035\]\s+(\S+)} $text]
    if {$attempt == 4 || ![llength $stuck]} {
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      error $message
    }
    set radius [expr {4 * $micron << min($attempt, 2)}]
    set released 0
    foreach {match name} $stuck {
      set box [[$block findInst $name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $locked {
        if {[$inst getPlacementStatus] ne "LOCKED" || [dict exists $keep_set $inst]} continue
        set box [$inst getBBox]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= $radius && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $radius} {
          $inst setPlacementStatus PLACED
          incr released
        }
      }
    }
    utl::warn FLW 992 "legalization: [expr {[llength $stuck] / 2}] cells found no room, $released placed cells within [expr {$radius / $micron}] um released"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $free
}
