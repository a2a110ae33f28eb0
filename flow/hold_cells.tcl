source [file join [file dirname [info script]] open.tcl]

set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set report_file $::env(HOLD_REPORT)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
set_thread_count $closing_threads
open_stage $stage $corner
set ::clock_tree_built 1

# The port delays count from a register chosen by its clock arrival, so the
# wires come first, as in sign-off, and once more after the constraints'
# loads.
proc read_wires {} {
    global stage report_file platform_dir
    if {$stage in {route eco final}} {
        read_spef [file rootname $report_file].spef
    } else {
        estimate_parasitics -placement
    }
}
if {$stage in {route eco final}} {
    extract_like_signoff $build_dir/$stage.def [file rootname $report_file].spef
}
read_wires
set misses [read_constraints func]
if {$misses} {
    error "$misses SDC queries match nothing"
}
read_wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_master {name} {
    return [regexp {^HB[1-4]xp67_ASAP7_75t_} $name]
}
proc is_buffer_master {name} {
    return [expr {[is_hold_master $name] || [regexp {^BUF} $name]}]
}

# Output and input pins of a one-input cell.
proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}
proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# The pin or port that drives a net, followed back through buffers, as
# {port NAME} or {pin INSTANCE PIN MASTER}.
proc chain_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer_master $master]} {
            set net [[cell_input $inst] getNet]
            continue
        }
        return [list pin [$inst getName] [[$driver getMTerm] getName] $master]
    }
}

# The pins and ports that a net feeds, followed forward through buffers.
proc chain_sinks {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer_master $master]} {
                lappend front [[cell_output $inst] getNet]
            } else {
                lappend sinks [list pin [$inst getName] [[$iterm getMTerm] getName] $master]
            }
        }
    }
    return $sinks
}

# PORT GROUPS
# A partition level's groups come from the budget tables of its
# constraints; the top's own ports are grouped by their prefix.
proc port_groups {level} {
    global flow_dir
    if {$level eq "top"} {
        return {
            in {stream {stream_*} rst {rst_n ring_rst_n} ring {ring_*} scan {scan_*}}
            out {seed {seed_*} ring {ring_*} scan {scan_*}}
        }
    }
    set sdc [file dirname $flow_dir]/constraints/fsc_${level}_func.sdc
    set groups {in {} out {}}
    foreach {key table} {in input_budgets out output_budgets} {
        set list {}
        foreach {group ports budget} [read_budgets $sdc $table] {
            lappend list $group $ports
        }
        dict set groups $key $list
    }
    return $groups
}

proc group_of_port {groups direction name} {
    regsub {\[.*$} $name {} base
    foreach {group patterns} [dict get $groups $direction] {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                return $group
            }
        }
    }
    return "other"
}

source $flow_dir/partition_budgets.tcl
set own_groups [port_groups $level]
set partition_groups {}
foreach partition_level {slice peak} {
    dict set partition_groups fsc_$partition_level [port_groups $partition_level]
}

# GROUPS
# Scan paths come first, then input ports, output ports, partition pins at
# the top, and the logic inside.
proc classify {source sinks} {
    global own_groups partition_groups
    lassign $source kind name pin master
    if {$kind eq "port" && [string match scan_* $name]} {
        return "scan paths"
    }
    foreach sink $sinks {
        lassign $sink sink_kind sink_name sink_pin
        if {($sink_kind eq "pin" && $sink_pin eq "SI") || ($sink_kind eq "port" && [string match scan_* $sink_name])} {
            return "scan paths"
        }
    }
    if {$kind eq "port"} {
        return "input [group_of_port $own_groups in $name]"
    }
    foreach sink $sinks {
        lassign $sink sink_kind sink_name
        if {$sink_kind eq "port"} {
            return "output [group_of_port $own_groups out $sink_name]"
        }
    }
    foreach sink $sinks {
        lassign $sink sink_kind sink_name sink_pin sink_master
        if {$sink_kind eq "pin" && [dict exists $partition_groups $sink_master]} {
            return "$sink_name input [group_of_port [dict get $partition_groups $sink_master] in $sink_pin]"
        }
    }
    if {$kind eq "pin" && [dict exists $partition_groups $master]} {
        return "$name output [group_of_port [dict get $partition_groups $master] out $pin]"
    }
    return "inside"
}

# END POINTS
# The timing pin of a sink, or "" for one that ends no path.
proc sink_pin {sink} {
    lassign $sink kind name pin
    if {$kind eq "port"} {
        return [get_ports -quiet $name]
    }
    return [get_pins -quiet $name/$pin]
}

proc pin_min_slack {pin} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# The clock pin of the register or partition that holds a pin, or "".
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate is_register_clock] || [get_property $candidate is_clock]} {
            if {[get_property $candidate direction] eq "input"} {
                return $candidate
            }
        }
    }
    return ""
}

# On the worst hold path through a pin: its start, the clock arrival at the
# launch (for a port, the arrival that its input delay counts from), the
# clock arrival at the capture, the time that the capture asks for, and the
# slack.
proc worst_hold_path {pin} {
    set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
    if {$path eq ""} {
        return {- - - - -}
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set launch_clock [clock_pin_of $start]
    if {$launch_clock ne ""} {
        set launch [get_property $launch_clock arrival_min_rise]
    } else {
        set launch [get_property $start arrival_min]
    }
    set capture_clock [clock_pin_of $end]
    set capture [expr {$capture_clock eq "" ? "-" : [get_property $capture_clock arrival_max_rise]}]
    set required [expr {[get_property $end arrival_min] - $slack}]
    set start_name [get_full_name $start]
    if {$launch_clock ne ""} {
        set start_name [get_full_name [get_cells -of_objects $start]]
    }
    return [list $start_name $launch $capture $required $slack]
}

proc ps {value} {
    if {$value eq "" || $value eq "-"} {
        return "-"
    }
    return [format %.1f $value]
}

# COUNT
set chains {}
set area {}
set count {}
set ends {}
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_hold_master [$master getName]]} continue
    # Spare delay cells are not hold delay cells.
    if {[string match spare_m* [$inst getName]]} continue
    set group [classify [chain_source [[cell_input $inst] getNet]] [chain_sinks [[cell_output $inst] getNet]]]
    dict incr count $group
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $group [expr {([dict exists $area $group] ? [dict get $area $group] : 0.0) + $cell_area}]
    incr total_cells
    set total_area [expr {$total_area + $cell_area}]
    foreach sink [chain_sinks [[cell_output $inst] getNet]] {
        dict set ends $group $sink 1
    }
    lappend chains $inst
}

# Worst slack as laid out.
proc group_worst {group_ends} {
    set worst ""
    set worst_pin ""
    set failing 0
    foreach sink [dict keys $group_ends] {
        set pin [sink_pin $sink]
        if {$pin eq ""} continue
        set slack [pin_min_slack $pin]
        if {$slack eq ""} continue
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    return [list $worst $worst_pin $failing]
}

set laid {}
foreach group [dict keys $count] {
    dict set laid $group [group_worst [dict get $ends $group]]
}

# REMOVAL
# Each cell's loads go back onto the net that drives it.
proc take_out {inst} {
    set in [[cell_input $inst] getNet]
    set out [[cell_output $inst] getNet]
    set block [ord::get_db_block]
    if {![llength [$out getBTerms]]} {
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    } elseif {![llength [$in getBTerms]]} {
        foreach iterm [$in getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $out
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $in
    } else {
        error "[$inst getName] joins two ports"
    }
}
foreach inst $chains {
    take_out $inst
}
estimate_parasitics -placement

set out [open $report_file w]
puts $out "# Hold delay cells of fsc_$level by place, $stage database, $corner corner (ps)."
puts $out "# laid_out: worst hold slack at the pins that the group's chains feed, on the final"
puts $out "# extraction. without: the same pins with every hold delay cell taken out, on"
puts $out "# placement estimates, and failing: those of them below 0 there. On the worst path"
puts $out "# without the cells: launch, the clock arrival at its start (for a port, the"
puts $out "# arrival that its input delay counts from); capture, the clock arrival at its end"
puts $out "# (a partition's clock pin at the top); required, what the capture asks for."
puts $out [format "%-26s %6s %8s %5s %9s %9s %7s %8s %8s %9s  %s" group cells area_um2 ends laid_out without failing launch capture required start]
foreach group [lsort [dict keys $count]] {
    lassign [dict get $laid $group] laid_slack
    lassign [group_worst [dict get $ends $group]] before before_pin failing
    set path {- - - - -}
    if {$before_pin ne ""} {
        set path [worst_hold_path $before_pin]
    }
    lassign $path start launch capture required
    puts $out [format "%-26s %6d %8.1f %5d %9s %9s %7d %8s %8s %9s  %s" $group [dict get $count $group] \
        [dict get $area $group] [dict size [dict get $ends $group]] [ps $laid_slack] [ps $before] $failing \
        [ps $launch] [ps $capture] [ps $required] $start]
}
puts $out [format "%-26s %6d %8.1f" total $total_cells $total_area]
close $out
puts "hold delay cells: $total_cells ([format %.1f $total_area] um2)"
