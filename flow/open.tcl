# LEVEL AND PATHS
set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set design fsc_$level
set build_dir $::env(BUILD_DIR)

source $flow_dir/settings/common.tcl
source $flow_dir/settings/$level.tcl
source $flow_dir/spares.tcl

set_thread_count $place_threads

# Options that only the layout tool named in tools/ takes come from there.
# Without them each command runs with OpenROAD's own options.
set cts_bounds {}
set repair_design_options {}
set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

# LIBRARIES
# With more than one corner, each corner's libraries are read under its name.
proc read_libraries {{corners slow}} {
    global tech_lef cell_lefs sram_lef sram_lib block_views
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    foreach block $block_views {
        read_lef $block.lef
    }
    set ::loaded_corners $corners
    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scene [list -corner $corner]
        }
        foreach lib [concat [corner_libs $corner] [list $sram_lib]] {
            read_liberty {*}$scene $lib
        }
        foreach block $block_views {
            read_liberty {*}$scene ${block}_$corner.lib
        }
    }
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# EXTRACTION
# The layout tool's own extraction read about 13% more wire capacitance than
# the open extractor that sign-off runs, and the slice's fast-corner hold up
# to 7 ps better (run record "Release 1.8"). Every routed stage is therefore
# timed on the open extractor's parasitics of its DEF, the repairs inside the
# routed repair aside.
proc extract_like_signoff {def spef} {
    global flow_dir tech_lef cell_lefs sram_lef block_views platform_dir via_resistance closing_threads
    set ::env(EXTRACT_LEFS) [concat [list $tech_lef] $cell_lefs [list $sram_lef] [lmap block $block_views { string cat $block .lef }]]
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
    set ::env(EXTRACT_VIA_RESISTANCE) $via_resistance
    file delete $spef
    exec openroad -no_splash -no_init -threads $closing_threads -exit $flow_dir/extract.tcl > [file rootname $spef]_extract.log 2>@1
    if {![file exists $spef]} {
        error "no parasitics from $def"
    }
}

# STAGE CHECKPOINTS
# From the clock tree on, where the layout tool can price its estimates by
# the extraction rules (a hook in tools/), they foretell the extraction. By
# the platform's layer values, global routes put the top registers' clocks
# 120 ps later than the routed tree gives them at the fast corner (403
# against 286 ps at a slice's read data register), and the hold repair there
# padded the slices' read outputs by as much. Placement keeps the platform's
# values, under which the slice placed better.
proc estimate_like_extraction {} {
    global platform_dir
    if {[info commands estimate_by_rules] ne ""} {
        estimate_by_rules $platform_dir/rcx_patterns.rules
    }
}

proc open_stage {stage {corners slow}} {
    global build_dir
    read_libraries $corners
    read_db $build_dir/$stage.odb
    set_wire_values
    # Settings that the layout tool keeps in the design (a hook in tools/).
    if {[info commands design_settings] ne ""} {
        design_settings
    }
}

# Every stage after the floorplan stops when a spare cell has changed.
proc save_stage {stage} {
    global build_dir
    if {$stage ne "floorplan"} {
        check_spares $stage
        if {$::level eq "top"} {
            check_revision_ties $stage
        }
    }
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# FLOORPLAN
# The tap step cuts rows at macros only, so rows under a hard blockage are
# split by hand before it runs. Coordinates are in database units.
proc cut_rows_at {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set name [$row getName]
        set site [$row getSite]
        set step [$row getSpacing]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set left_sites [expr {max(0, ($x0 - $row_x) / $step)}]
        set right_start [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
        set right_sites [expr {$sites - ($right_start - $row_x) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $step
        }
    }
}

# CONSTRAINTS
# An SDC query that matches nothing is counted, so a stale name fails the run.
set sdc_misses {}
proc count_sdc_miss {query arguments result} {
    if {[llength $result] == 0 && "-quiet" ni $arguments} {
        lappend ::sdc_misses "$query $arguments"
    }
    return $result
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands sdc_$query] eq ""} {
        rename $query sdc_$query
        proc $query {args} "count_sdc_miss $query \$args \[sdc_$query {*}\$args\]"
    }
}

# PORT DELAYS ACROSS CORNERS
# Sign-off reads the constraints in one session for each corner, and
# at_mean_arrival then gives every port delay the register nearest that
# corner's mean arrival. With a slow and a fast corner in one session it
# gives one register for both, the one least far from either mean, which at
# the top stood 27 ps after the register nearest the fast mean: the flow's
# hold repair then worked against a later launch than sign-off's. In such a
# session the flow hands each maximum delay the register nearest the slow
# mean and each minimum delay the one nearest the fast mean, which it finds
# with the same measure as at_mean_arrival.
set corner_references {}
proc corner_reference {clock role} {
    global corner_references
    if {![dict exists $corner_references $clock]} {
        # {corner {pin latency}}, from whichever form the helper takes in
        # this tool.
        if {[info commands ::clock_arrival::sinks] ne ""} {
            set found [::clock_arrival::sinks $clock]
        } else {
            lassign [::clock_arrival::measure $clock] name pins means
            set found {}
            dict for {pin corners} $pins {
                dict for {corner time} $corners {
                    dict set found $corner $pin [sta::time_sta_ui $time]
                }
            }
        }
        set chosen {}
        foreach {key corner} {max slow min fast} {
            if {![dict exists $found $corner]} {
                error "no clock arrival of $clock at the $corner corner"
            }
            set latencies [dict get $found $corner]
            set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
            set block [block_mean_arrival $clock $corner $latencies]
            if {$block ne ""} {
                set mean [expr {$key eq "min" ? min($mean, $block) : max($mean, $block)}]
            }
            set best ""
            set best_gap Inf
            dict for {pin time} $latencies {
                if {abs($time - $mean) < $best_gap} {
                    set best $pin
                    set best_gap [expr {abs($time - $mean)}]
                }
            }
            dict set chosen $key $best
        }
        dict set corner_references $clock $chosen
    }
    return [dict get $corner_references $clock $role]
}

# At the top, flat timing counts the port delays from the mean over the
# whole block, the partitions' registers included, and sign-off from the mean
# over the top's own registers. The two stood 14 ps apart at the fast corner,
# where the partitions, levelled at the slow one, come early, and flat timing
# read the stream inputs' hold 11 ps worse than the top alone. The flow takes
# the earlier mean for minimum delays and the later for maximum delays. A
# partition's registers count at its clock pin's arrival plus the mean
# latency inside that its views give.
proc block_mean_arrival {clock corner latencies} {
    global partition_clock_levels build_dir
    if {$clock ne "clk" || ![info exists partition_clock_levels]} {
        return ""
    }
    set views [file dirname $build_dir]/views
    set sum [tcl::mathop::+ {*}[dict values $latencies]]
    set count [dict size $latencies]
    foreach {instance level} $partition_clock_levels {
        set file [open $views/fsc_$level.registers]
        set registers [string trim [read $file]]
        close $file
        set file [open $views/fsc_${level}_$corner.latency]
        set inside [string trim [read $file]]
        close $file
        if {![string is integer -strict $registers] || ![string is double -strict $inside]} {
            error "no register count or latency for $level at the $corner corner"
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $instance/clk]]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clk arrival at $instance/clk: $text"
        }
        set sum [expr {$sum + $registers * (($early + $late) / 2.0 + $inside)}]
        incr count $registers
    }
    return [expr {$sum / $count}]
}

foreach command {set_input_delay set_output_delay} {
    if {[info commands sdc_$command] eq ""} {
        rename $command sdc_$command
        proc $command {args} "corner_port_delay sdc_$command \$args"
    }
}
# A port's second delay with a reference pin (the minimum after the maximum,
# say) is added beside the first, which OpenSTA can't replace; its first
# replaces the delays without one that an earlier reading left.
set referenced_ports {}
proc corner_port_delay {command arguments} {
    global referenced_ports
    set index [lsearch -exact $arguments -reference_pin]
    if {$index < 0 || [llength $::loaded_corners] < 2} {
        return [$command {*}$arguments]
    }
    set role [expr {"-min" in $arguments ? "min" : ("-max" in $arguments ? "max" : "")}]
    if {$role eq ""} {
        error "$command with a reference pin and neither -min nor -max: $arguments"
    }
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set arguments [lreplace $arguments [expr {$index + 1}] [expr {$index + 1}] [corner_reference $clock $role]]
    set first {}
    set again {}
    foreach object [lindex $arguments end] {
        set key $command,[get_full_name $object]
        if {[dict exists $referenced_ports $key]} {
            lappend again $object
        } else {
            lappend first $object
            dict set referenced_ports $key 1
        }
    }
    if {[llength $first]} {
        $command {*}[lreplace $arguments end end $first]
    }
    if {[llength $again]} {
        $command -add_delay {*}[lreplace $arguments end end $again]
    }
}

proc read_constraints {mode} {
    global design flow_dir
    set ::sdc_misses {}
    set ::corner_references {}
    set ::referenced_ports {}
    read_sdc [file dirname $flow_dir]/constraints/${design}_$mode.sdc
    if {[info exists ::partition_budget_levels]} {
        source $flow_dir/partition_budgets.tcl
        bound_partition_ports $mode
    }
    foreach miss $::sdc_misses {
        puts "SDC query matches nothing: $miss"
    }
    return [llength $::sdc_misses]
}

# Endpoints listed in unconstrained_waived are reported but not counted.
proc count_unconstrained {} {
    global unconstrained_waived
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    puts $text
    set count 0
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {There (?:is|are) (\d+) (.*)} $line -> found what]} {
            set listing [string match "unconstrained endpoint*" $what]
            if {!$listing} {
                incr count $found
            }
        } elseif {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
            set waived 0
            foreach pattern $unconstrained_waived {
                if {[string match $pattern $endpoint]} {
                    set waived 1
                }
            }
            if {!$waived} {
                incr count
            }
        }
    }
    return $count
}

# REPORTS
proc report_vt_mix {file} {
    set counts [dict create L 0 R 0 SL 0 other 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
            if {[string match TAPCELL* $master]} continue
            dict incr counts $flavor
        } else {
            dict incr counts other
        }
        incr total
    }
    set out [open $file w]
    puts $out [format "%-6s %8s %7s" flavor cells share]
    dict for {flavor count} $counts {
        puts $out [format "%-6s %8d %6.1f%%" $flavor $count [expr {$total ? 100.0 * $count / $total : 0}]]
    }
    puts $out [format "%-6s %8d" total $total]
    close $out
}

# Standard-cell area over the core less macros and hard blockages.
proc report_utilization {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set macro_area 0.0
    set tap_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set blocked_area 0.0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        set blocked_area [expr {$blocked_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set free [expr {$core_area - $macro_area - $blocked_area}]
    set out [open $file w]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "macro_area_um2 %.1f" $macro_area]
    puts $out [format "blocked_area_um2 %.1f" $blocked_area]
    puts $out [format "tap_area_um2 %.1f" $tap_area]
    puts $out [format "cell_area_um2 %.1f" $cell_area]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $free}]]
    puts $out [format "utilization_with_taps_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $free}]]
    close $out
}

# Macros must lie inside the core, on the manufacturing grid and clear of
# each other and of hard blockages.
proc count_illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend boxes [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set faults 0
    foreach item $boxes {
        lassign $item name x0 y0 x1 y1
        if {$name eq "blockage"} continue
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "macro $name leaves the core"
            incr faults
        }
        if {$x0 % $grid || $y0 % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$other_name eq $name} continue
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "macro $name overlaps $other_name"
                incr faults
            }
        }
    }
    return $faults
}

proc count_open_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    return $unconnected
}

# Hold is repaired with the kit's delay cells, of which one does the work of
# about three buffers. They stay barred from every other repair, which would
# use them as slow buffers.
proc repair_hold {hold_margin setup_margin} {
    global hold_cells
    global hold_repair_options
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options
    set_dont_use $hold_cells
}

proc save_report {file args} {
    with_output_to_variable text { {*}$args }
    set out [open $file w]
    puts $out $text
    close $out
}

# The router writes one "violation type" line a marker.
proc count_route_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set source [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
    return $count
}

# Worst setup and hold slack and their negative sums, in ps, at each corner
# of the session.
proc report_corner_slack {file} {
    set out [open $file w]
    puts $out [format "%-8s %12s %12s %12s %12s" corner setup_slack setup_tns hold_slack hold_tns]
    foreach corner $::loaded_corners {
        set scene [expr {[llength $::loaded_corners] > 1 ? [list -corner $corner] : {}}]
        puts $out [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
            [worst_slack -max {*}$scene] [total_negative_slack -max {*}$scene] \
            [worst_slack -min {*}$scene] [total_negative_slack -min {*}$scene]]
    }
    close $out
}

proc report_timing_summary {file} {
    with_output_to_variable text {
        report_wns -digits 1
        report_tns -digits 1
        report_wns -min -digits 1
        report_tns -min -digits 1
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
        report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
    }
    set out [open $file w]
    puts $out $text
    close $out
}
