# FLAT DESIGN
# Every level's netlist is read and linked under the top, so paths run
# through the slice and peak instances as gates, with each level's own
# parasitics annotated under its instance path.
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/settings/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stage $::env(FLAT_STAGE)
set build $::env(FLAT_BUILD)
set report $::env(FLAT_REPORT)
set top_dir [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "fsc_top"}]

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib

foreach level {slice peak} {
    read_verilog $build/fsc_$level/$stage.v
}
read_verilog $build/$top_dir/$stage.v
link_design fsc_top

set partitions [dict create u_slice0 slice u_slice1 slice u_slice2 slice u_slice3 slice u_peak peak]

# PARASITICS
# The kit has one set of RC rules, so every corner reads the same extraction
# of each level's routed layout. The top's file goes first: a block's
# boundary nets join the top's networks at the instance pins, and reading
# the top afterwards would replace the joined networks with its own part.
if {$stage eq "final"} {
    foreach folder [list fsc_slice fsc_peak $top_dir] {
        if {![file exists $build/$folder/final.spef]} {
            error "no extraction of the final layout in $folder"
        }
    }
    read_spef $build/$top_dir/final.spef
    dict for {instance level} $partitions {
        read_spef -path $instance $build/fsc_$level/final.spef
    }
    set parasitics "extracted at every level"

    # Drivers without loads (spare carry outputs, cut repair buffers) have
    # no extracted net, so only a loaded one stops the run.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![string match "*Found * unannotated drivers*" $annotation]} {
        error "no parasitic annotation report"
    }
    # sta gives the word NULL for the net of an unconnected pin.
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] loaded nets have no parasitics, such as [lindex $bare 0]"
    }
} else {
    set parasitics none
}

# CONSTRAINTS
# The top's SDC names top ports and top cells only, so it reads as written.
# Routed netlists hold their clock trees, so the clocks are propagated, and
# the port delays count from the mean arrival at the registers.
if {$stage in {cts route final}} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/fsc_top_$mode.sdc
if {$stage in {cts route final}} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}

# PORT GROUPS
# The groups are those of the partitions' budget tables in their functional
# SDC, read as Tcl lists. Shift mode uses the same groups.
proc budget_groups {sdc} {
    set groups {}
    set command ""
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {$command eq "" && ![regexp {^set (input|output)_budgets } $line]} continue
        append command $line \n
        if {[info complete $command]} {
            lassign $command - name table
            set direction [lindex [split $name _] 0]
            foreach {group ports budget} $table {
                lappend groups [list $group $direction $ports]
            }
            set command ""
        }
    }
    close $file
    if {![llength $groups]} {
        error "$sdc holds no budget table"
    }
    return $groups
}

# Each group as {group direction pins}; every pin but the clock must fall in
# exactly one group.
proc instance_groups {instance table} {
    set groups {}
    set grouped {}
    foreach entry $table {
        lassign $entry group direction ports
        set pins {}
        foreach port $ports {
            foreach pin [get_pins -quiet $instance/$port] {
                if {[get_property $pin direction] eq $direction} {
                    lappend pins $pin
                }
            }
        }
        if {![llength $pins]} {
            error "$instance has no $direction pin for the $group group ($ports)"
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $grouped $name]} {
                error "$name is in the [dict get $grouped $name] group and in $group $direction"
            }
            dict set grouped $name "$group $direction"
        }
        lappend groups [list $group $direction $pins]
    }
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        if {$name ne "$instance/clk" && ![dict exists $grouped $name]} {
            error "$name is in no budget group"
        }
    }
    return $groups
}

foreach level {slice peak} {
    set tables($level) [budget_groups $root/constraints/fsc_${level}_func.sdc]
}

# WORST PATHS
# find_timing_paths gives one path for each path group (clock, max delay),
# so the worst of them is taken.
proc worst {check args} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[$candidate slack] < [$path slack]} {
            set path $candidate
        }
    }
    return $path
}

# A row keeps each path's search options, so that its full report can be
# written afterwards.
set rows {}
proc measure {instance group direction args} {
    global rows
    set row [list $instance $group $direction]
    foreach check {max min} {
        set path [worst $check {*}$args]
        if {$path eq ""} {
            lappend row {}
            continue
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lappend row [list [expr {[$path slack] * 1e12}] $start $end $args]
    }
    lappend rows $row
}

measure design all -
foreach instance [dict keys $partitions] {
    set cells [get_cells $instance/*]
    measure $instance inside - -from $cells -to $cells

    set groups [instance_groups $instance $tables([dict get $partitions $instance])]
    set boundary {}
    foreach entry $groups {
        lappend boundary {*}[lindex $entry 2]
    }
    measure $instance boundary - -through $boundary
    foreach entry $groups {
        lassign $entry group direction pins
        measure $instance $group $direction -through $pins
    }
}

# REPORT
set out [open $report w]
puts $out "flat timing: corner $corner, mode $mode, netlists of stage $stage, parasitics $parasitics, clocks $clocks"
puts $out ""
puts $out "SUMMARY"
set lines {}
set widths [list [string length "setup endpoint"] [string length "hold endpoint"]]
foreach row $rows {
    lassign $row instance group direction setup hold
    set slacks {}
    set ends {}
    foreach found [list $setup $hold] {
        if {$found eq ""} {
            lappend slacks -
            lappend ends -
        } else {
            lappend slacks [format %.1f [lindex $found 0]]
            lappend ends [get_full_name [lindex $found 2]]
        }
    }
    set widths [lmap width $widths end $ends {expr {max($width, [string length $end])}}]
    lappend lines [list $instance $group $direction {*}$slacks {*}$ends]
}
set format "%-9s %-10s %-9s %10s %10s  %-[lindex $widths 0]s  %s"
puts $out [format $format instance group direction "setup (ps)" "hold (ps)" "setup endpoint" "hold endpoint"]
puts $out [format $format --------- ---------- --------- ---------- ---------- \
    {*}[lmap width $widths {string repeat - $width}]]
foreach line $lines {
    puts $out [format $format {*}$line]
}
puts $out ""

# Each worst path is reported again between its own start and end points,
# through the same group pins, so the full report shows the summary's path.
# report_checks appends to the file itself, because sta's report output
# cannot be caught in a Tcl variable.
puts $out "PATHS"
close $out
foreach row $rows {
    lassign $row instance group direction setup hold
    foreach found [list $setup $hold] check {max min} name {setup hold} {
        if {$found eq ""} continue
        lassign $found slack start end options
        set through {}
        if {[set at [lsearch -exact $options -through]] >= 0} {
            set through [list -through [lindex $options $at+1]]
        }
        set out [open $report a]
        puts $out ""
        puts $out "PATH $instance $group $direction $name"
        close $out
        report_checks -path_delay $check -from $start {*}$through -to $end \
            -format full -fields {slew cap fanout} -digits 1 >> $report
    }
}

# PINS OF A CHANGE
# A change's own register inputs, each with its worst setup and hold slack.
if {[info exists ::env(FLAT_PINS)] && $::env(FLAT_PINS) ne ""} {
    set source [open $::env(FLAT_PINS)]
    set names [split [string trim [read $source]] \n]
    close $source
    set out [open [file rootname $report]_pins.rpt w]
    puts $out [format "%-48s %10s %10s" pin "setup (ps)" "hold (ps)"]
    foreach name $names {
        set pin [get_pins $name]
        if {$pin eq ""} {
            error "change pin $name is not in the netlist"
        }
        puts $out [format "%-48s %10.1f %10.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    close $out
}
