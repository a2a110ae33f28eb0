source [file join [file dirname [info script]] open.tcl]

# Hold slack at every endpoint of one corner, timed as the flow's routed
# repair times it (both corners in one session, the stage's own extraction),
# or with one of those changed, for the comparison with sign-off
# (scripts/hold_correlation.py).
set_thread_count $closing_threads
set stage $::env(CORR_STAGE)
set loaded [expr {[info exists ::env(CORR_CORNERS)] ? $::env(CORR_CORNERS) : {slow fast}}]
set corner [expr {[info exists ::env(CORR_CORNER)] ? $::env(CORR_CORNER) : "fast"}]
set spef [expr {[info exists ::env(CORR_SPEF)] ? $::env(CORR_SPEF) : "$build_dir/$stage.spef"}]
open_stage $stage $loaded
estimate_like_extraction

# With CORR_EXTRACT=tool the layout tool's own extraction of the stage is
# timed, which the routed repair times its rounds on.
if {[info exists ::env(CORR_EXTRACT)] && $::env(CORR_EXTRACT) eq "tool"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
set ::clock_tree_built 1
set ::bounds_count_latency 1

# PARASITICS AND CONSTRAINTS
proc read_parasitics {spef} {
    foreach corner $::loaded_corners {
        if {[llength $::loaded_corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}
read_parasitics $spef
set misses [read_constraints func]
read_parasitics $spef
if {$misses} {
    error "$misses SDC queries match nothing"
}

# ENDPOINTS
set scene [expr {[llength $loaded] > 1 ? [list -corner $corner] : {}}]
set out [open $::env(CORR_REPORT) w]
puts $out "# hold slack (ps) at every endpoint, corner $corner, corners loaded {$loaded}, stage $stage, parasitics [file tail $spef]"
set count 0
foreach path [find_timing_paths -path_delay min {*}$scene -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} continue
    puts $out [format "%s %.2f %s" [get_full_name [get_property $path endpoint]] $slack \
        [get_full_name [get_property $path startpoint]]]
    incr count
}
close $out
puts "hold correlation: $count endpoints written"
if {!$count} {
    error "no timed hold endpoint"
}
