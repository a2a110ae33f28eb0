source [file join [file dirname [info script]] open.tcl]

# Each mode is read into its own session, so the constraints never mix.
set mode $::env(MODE)
open_stage place
set misses [read_constraints $mode]
estimate_parasitics -placement
set unconstrained [count_unconstrained]
report_timing_summary $build_dir/modes_$mode.rpt
puts "mode $mode: $misses SDC misses, $unconstrained unconstrained"
if {$misses || $unconstrained} {
    error "constraints of mode $mode fail"
}
