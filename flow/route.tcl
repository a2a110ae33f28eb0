source [file join [file dirname [info script]] open.tcl]

set_thread_count $closing_threads
open_stage cts {slow fast}
estimate_like_extraction
set ::clock_tree_built 1
# The port delays count from a register chosen by its clock arrival, so the
# wires are estimated before the constraints are read.
estimate_parasitics -placement
set misses [read_constraints func]
set_dont_use $dont_use_cells
set top_layer [lindex [split $signal_layers -] end]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Overflow stops the run, with the congested route saved for a look.
proc route_globally {} {
    global build_dir route_options
    if {[catch {
        global_route -congestion_report_file $build_dir/route_congestion.rpt {*}$route_options
    } message]} {
        save_stage groute
        error "global route overflows: $message"
    }
    estimate_parasitics -global_routing
}

route_globally
report_corner_slack $build_dir/groute_before_repair_slack.rpt

# REPAIR ON GLOBAL ROUTES
# Slew and load were repaired after the tree. Repaired again on global
# routes, they would gain buffers on every net that crosses a partition.
# Each round ends on a new global route of the whole block, because an
# incremental route kept the old, short route of a net that a hold buffer
# had split (1.2 fF of wire against 17 fF on a fresh route, at a slice input).
for {set round 0} {$round < $route_repair_rounds} {incr round} {
    repair_timing -setup -setup_margin $route_setup_margin
    if {"route" in $hold_repair_stages} {
        repair_hold $hold_margin $route_setup_margin
    }
    detailed_placement
    route_globally
}

# Hold delay cells that their ends no longer need are taken out
# (hold_recovery.tcl).
source $flow_dir/hold_recovery.tcl
set recovery [recover_hold_cells $hold_margin $hold_recovery_guard]
puts $recovery
set out [open $build_dir/groute_hold_recovery.rpt w]
puts $out $recovery
close $out

# Hold buffers are priced on estimated wires, so setup gets a last repair
# on their routes. Its resizing sped up ends that the recovery had left at
# the margin (the slice's read address input went to -32 ps at the fast
# corner), so hold is repaired once more after it.
repair_timing -setup -setup_margin $route_setup_margin
if {"route" in $hold_repair_stages} {
    repair_hold $hold_margin $route_setup_margin
}
detailed_placement
route_globally
check_placement

save_stage groute
report_corner_slack $build_dir/groute_slack.rpt
report_timing_summary $build_dir/groute_timing.rpt

# Detailed routing is only worth its time on a design that nearly meets.
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts "at global route: setup $setup_slack ps at slow, hold $hold_slack ps at fast"
if {$setup_slack < -$route_slack_limit || $hold_slack < -$route_slack_limit} {
    error "timing is too far off at global route to start detailed routing"
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -or_seed $route_seed -verbose 1
set violations [count_route_violations $build_dir/route_drc.rpt]
set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "after detailed routing: $violations violations, $antennas antenna faults"

save_stage route

# TIMING ON EXTRACTED WIRES
extract_like_signoff $build_dir/route.def $build_dir/route.spef
read_spef $build_dir/route.spef
report_corner_slack $build_dir/route_slack.rpt
report_timing_summary $build_dir/route_timing.rpt
save_report $build_dir/route_wire.rpt report_wire_length -summary
save_report $build_dir/route_skew.rpt report_clock_skew -digits 1
if {$misses || $violations || $antennas} {
    error "routing: $misses SDC misses, $violations violations, $antennas antenna faults"
}
