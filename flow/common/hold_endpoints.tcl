# Endpoints under the hold margin at any corner, each with its worst slack
proc short_endpoints {margin path_count} {
  set ends {}
  foreach corner [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count $path_count -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}
