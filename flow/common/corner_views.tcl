# Shared steps of the one-corner sessions that write Liberty and SPEF views

# standard cells of one corner (SS, TT or FF), every Vt
proc read_corner_cells {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {L R SL} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
}

# ASAP7 has one set of extraction rules, so the corners' SPEF files agree.
proc extract_spef {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $file
  read_spef $file
}

# LEF abstract of the slice. The tool draws each layer's obstruction over the
# bounding box of that layer's shapes, which moves with the route (top edge
# 138.029 um in the base slice, 137.993 um in the revision's). Both
# revisions' abstracts must be the same, so every obstruction is drawn over
# the whole outline instead, which holds every shape of the slice. The pins
# lie on the outline's edge inside it, as they lay inside the tool's boxes.
proc write_slice_lef {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set in_obs 0
  set rects 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx0 || $y0 < $by0 || $x1 > $bx1 || $y1 > $by1} {
        error "write_slice_lef: obstruction $x0 $y0 $x1 $y1 outside the outline $box"
      }
      set line [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $box {format %g $value}]]
      incr rects
    } elseif {$in_obs && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
      error "write_slice_lef: unparsed obstruction line: $line"
    }
    lappend result $line
  }
  if {!$rects} {
    error "write_slice_lef: no obstruction in $file"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
}
