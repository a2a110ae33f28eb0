source [file join [file dirname [info script]] open.tcl]

set_thread_count $closing_threads
set input_stage route
set stage eco
open_stage $input_stage {slow fast}
estimate_like_extraction
set ::clock_tree_built 1
# A top's bounds on its partitions' ports count clock latency on extracted
# wires (partition_budgets.tcl).
set ::bounds_count_latency 1

# EXTRACTED WIRES
# Sign-off reads the parasitics before the constraints, whose port delays
# count from a register chosen by its clock arrival, so the flow does too,
# and reads them again after the constraints' loads.
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/$input_stage.spef
}
set misses [read_constraints func]
set_dont_use $dont_use_cells
set top_layer [lindex [split $signal_layers -] end]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/$input_stage.spef
}
report_corner_slack $build_dir/${stage}_before_slack.rpt

# CHANGED CELLS
# Cells that a repair added, resized or moved get their nets routed again;
# the others stay locked in place. Returns the router's violation count.
proc route_changed_cells {before stage} {
    global build_dir route_iterations route_seed
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
    global_route -end_incremental
    check_placement
    if {![dict size $changed]} {
        return 0
    }
    detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $route_iterations \
        -or_seed $route_seed -verbose 1
    return [count_route_violations $build_dir/${stage}_drc.rpt]
}

# ROUTED REPAIR
# Where the layout tool has a repair of its own for routed designs (a hook in
# tools/), it takes the place of the sequence below. It repairs on a fresh
# extraction each round, routes only what it changed and takes back a round
# that loses. The ECO sequence below, in its first pass, had added 4,085
# cells to the top and rerouted 10,353 nets, which took setup from -8.9 to
# -67 ps; the slice's route at +39.5 ps came out at +0.3 ps.
if {[info commands repair_routed_design] ne ""} {
    set violations [repair_routed_design $eco_setup_margin $eco_hold_margin $eco_rounds $build_dir/${stage}_drc.rpt]
    set antennas [check_antennas -report_file $build_dir/${stage}_antenna.rpt]
    puts "after the routed repair: $violations violations, $antennas antenna faults"
    save_stage $stage
    extract_like_signoff $build_dir/$stage.def $build_dir/$stage.spef
    foreach corner $loaded_corners {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    incr misses [read_constraints func]
    foreach corner $loaded_corners {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    report_corner_slack $build_dir/${stage}_repair_slack.rpt

    # HOLD ON SIGN-OFF'S PARASITICS
    # The routed repair times its rounds on the layout tool's extraction,
    # which reads hold better than sign-off. Ends under the level's margin on
    # the open extraction get hold cells here, and only their nets are
    # routed again. A repair of slew and load here, on the nets that lost
    # their wires, strung 12 buffers along a top net to the peak partition
    # and missed its budget by 121 ps, so the slew and load of the new cells
    # are left to sign-off's electrical check.
    set block [ord::get_db_block]
    for {set round 1} {$round <= $signoff_hold_rounds} {incr round} {
        set worst [worst_slack -min -corner fast]
        if {$worst >= $signoff_hold_margin} break
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        global_route -start_incremental
        repair_hold $signoff_hold_margin $eco_setup_margin
        incr violations [route_changed_cells $before $stage]
        set antennas [check_antennas -report_file $build_dir/${stage}_antenna.rpt]
        save_stage $stage
        extract_like_signoff $build_dir/$stage.def $build_dir/$stage.spef

        # The port delays count from the register nearest the mean clock
        # arrival, which the new wires can change, so the constraints are
        # read again as in a session of sign-off's. Kept from before, they
        # read a stream input's hold 1.8 ps better than a new session.
        foreach corner $loaded_corners {
            read_spef -corner $corner $build_dir/$stage.spef
        }
        incr misses [read_constraints func]
        foreach corner $loaded_corners {
            read_spef -corner $corner $build_dir/$stage.spef
        }
        puts [format "hold on sign-off's parasitics, round %d: %.1f -> %.1f ps" $round $worst [worst_slack -min -corner fast]]
    }
    # Ends left under the margin are reported; a negative one stops the stage.
    set held [open $build_dir/${stage}_signoff_hold.rpt w]
    foreach corner $loaded_corners {
        puts $held [format "%-5s hold %6.1f ps, margin %.1f ps" $corner [worst_slack -min -corner $corner] $signoff_hold_margin]
        if {[worst_slack -min -corner $corner] < 0} {
            close $held
            error "hold on sign-off's parasitics misses at the $corner corner"
        }
    }
    close $held
    report_corner_slack $build_dir/${stage}_slack.rpt
    report_timing_summary $build_dir/${stage}_timing.rpt
} else {
    # CELLS BEFORE
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # REPAIR
    # Only new and resized cells may move, so the rest of the routing stands.
    # A hold buffer that the router detoured can drive more wire than its slew
    # and load limits allow, so the design rules are repaired on both sides of
    # the timing repair. The scan enable is held by case analysis in this mode
    # and the timer gives its buffer tree no slew, so the case analysis is
    # lifted for those repairs; sign-off measures that tree in every mode.
    set design_margins [list -slew_margin $eco_slew_margin -cap_margin $eco_load_margin]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$repair_design_options {*}$design_margins
    set_case_analysis 0 [get_ports scan_en]
    repair_hold $hold_margin $eco_setup_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$repair_design_options {*}$design_margins
    set_case_analysis 0 [get_ports scan_en]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # CHANGED NETS
    # Every net on a new, resized or moved cell loses its wires and is routed
    # again.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/${stage}_congestion.rpt
    check_placement

    # DETAILED ROUTE
    # A marker that the router leaves between rerouted nets is cleared by routing
    # those nets again from their guides.
    set violations 0
    if {[dict size $changed]} {
        detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $route_iterations \
            -or_seed $route_seed -verbose 1
        set violations [count_route_violations $build_dir/${stage}_drc.rpt]
    }
    for {set retry 0} {$violations && $retry < $eco_route_retries} {incr retry} {
        set report [open $build_dir/${stage}_drc.rpt]
        set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
        close $report
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "routing again [llength $names] nets with markers"
        detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $route_iterations \
            -or_seed $route_seed -verbose 1
        set violations [count_route_violations $build_dir/${stage}_drc.rpt]
    }
    set antennas [check_antennas -report_file $build_dir/${stage}_antenna.rpt]
    puts "after the ECO route: $violations violations, $antennas antenna faults"

    save_stage $stage

    # TIMING ON EXTRACTED WIRES
    extract_like_signoff $build_dir/$stage.def $build_dir/$stage.spef
    foreach corner $loaded_corners {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    report_corner_slack $build_dir/${stage}_slack.rpt
    report_timing_summary $build_dir/${stage}_timing.rpt

    # DESIGN RULES ON EXTRACTED WIRES
    # A level can repair slew and load again on the extraction of the ECO route.
    # Only the cells of that repair may move, and only their nets are routed
    # again.
    if {![info exists eco_design_rounds]} {
        set eco_design_rounds 0
    }
    for {set round 0} {$round < $eco_design_rounds} {incr round} {
        unset_case_analysis [get_ports scan_en]
        set misses_left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        if {!$misses_left} {
            set_case_analysis 0 [get_ports scan_en]
            break
        }
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        global_route -start_incremental
        repair_design {*}$repair_design_options {*}$design_margins
        set_case_analysis 0 [get_ports scan_en]
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] eq
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
                continue
            }
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set changed [$net getName] $net
                }
            }
        }
        foreach net [dict values $changed] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "design rules, round [expr {$round + 1}]: $misses_left misses, [dict size $changed] nets to route again"
        global_route -end_incremental
        check_placement
        if {[dict size $changed]} {
            detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $route_iterations \
                -or_seed $route_seed -verbose 1
            incr violations [count_route_violations $build_dir/${stage}_drc.rpt]
        }
        incr antennas [check_antennas -report_file $build_dir/${stage}_antenna.rpt]
        save_stage $stage
        extract_like_signoff $build_dir/$stage.def $build_dir/$stage.spef
        foreach corner $loaded_corners {
            read_spef -corner $corner $build_dir/$stage.spef
        }
        report_corner_slack $build_dir/${stage}_slack.rpt
        report_timing_summary $build_dir/${stage}_timing.rpt
    }
}

unset_case_analysis [get_ports scan_en]
puts "after the ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
set_case_analysis 0 [get_ports scan_en]
if {$misses || $violations || $antennas} {
    error "ECO: $misses SDC misses, $violations violations, $antennas antenna faults"
}
