# Slice halos back to their full width once the grid is built
set ::halo_trim 0
source $::env(TOP_FLOW)/halos.tcl
