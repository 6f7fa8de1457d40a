# Clock tree settings and SRAM clock pins off the tree builder's macro tree

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every SRAM input. Their
# clock pins are taken off here and hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[ord::get_db_block] findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 960 "clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
