source [file join [file dirname [info script]] open.tcl]

set stage [expr {[info exists ::env(MARKER_STAGE)] ? $::env(MARKER_STAGE) : "final"}]
set_thread_count $closing_threads
open_stage $stage

# Every marker, those among fixed shapes and blockages included, which the
# routing stages do not count (a hook in tools/).
set markers [report_fixed_markers $::env(MARKER_REPORT)]
puts "markers of $design at stage $stage, fixed shapes included: $markers"
