# OPTIONS BEYOND OPENROAD
# The tree builder takes bounds on skew and on the slew at the registers.
# With no bound on skew, the tree builder may spend skew on timing.
set cts_bounds [list -max_slew $cts_max_slew]
if {$cts_max_skew ne ""} {
    lappend cts_bounds -max_skew $cts_max_skew
}

# DESIGN SETTINGS
# Repairs keep every port's own buffer: the setup repair on global routes
# took out the buffer of the slice's read request input, and sign-off wants
# one at every port that switches.
proc design_settings {} {
    set_opt_config -keep_port_buffers 1
}

# ESTIMATES
# The layout tool prices placement and global-route estimates by the
# extraction rules once it is given them.
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# Repair leaves the loads of ports under case analysis alone unless told.
set repair_design_options {-case_ports}

# HOLD REPAIR
# Unless told, the hold repair keeps slack in hand at ends that already meet
# the hold margin and aims failing ends past it.
if {![info exists ::env(HOLD_PADDING)]} {
    set hold_repair_options {-hold_missed_only -hold_beyond 0}
}

# ROUTED REPAIR
# repair_routed_timing repairs on a fresh extraction each round, routes only
# what it changed and takes back a round that loses. The scan enable is
# freed for it, or its buffer tree would get no slew and no repair, which
# left 67 pins of the top over the limit. The routing is then checked as the
# router sees it, since the supply straps' spacing to the keep-out's
# blockage is no fault in the GDS. Returns the violation count.
proc repair_routed_design {setup_margin hold_margin rounds report} {
    global platform_dir route_iterations route_seed hold_cells
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
        -design_args {-case_ports} -hold_args $::hold_repair_options \
        -route_args [list -droute_end_iter $route_iterations -or_seed $route_seed]
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
    drt::check_drc -output_file $report -fixed_pairs off
    return [count_route_violations $report]
}

# MARKERS AMONG FIXED SHAPES
# The router leaves the spacing of supply shapes to blockages out of its
# count, and the design rule check lists them only with fixed pairs on.
# Returns the marker count.
proc report_fixed_markers {report} {
    drt::check_drc -output_file $report -fixed_pairs on
    return [count_route_violations $report]
}
