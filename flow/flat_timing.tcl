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

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib

foreach level {slice peak top} {
    read_verilog $build/fsc_$level/$stage.v
}
link_design fsc_top

# PARASITICS
# The kit has one set of RC rules, so every corner reads the same extraction
# of each level's routed layout.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
if {$stage eq "final"} {
    foreach level {slice peak top} {
        if {![file exists $build/fsc_$level/final.spef]} {
            error "no extraction of the final $level layout"
        }
    }
    read_spef $build/fsc_top/final.spef
    foreach instance $slices {
        read_spef -path $instance $build/fsc_slice/final.spef
    }
    read_spef -path u_peak $build/fsc_peak/final.spef
    set parasitics extracted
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

# REPORTS
set out [open $report w]
puts $out "flat timing: corner $corner, mode $mode, netlists of stage $stage, parasitics $parasitics"

proc worst {out label args} {
    foreach check {max min} {
        set paths [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
        if {[llength $paths] == 0} {
            puts $out [format "%-28s %-5s %s" $label $check "no path"]
            continue
        }
        # One path comes back for each path group, so the worst is picked here.
        set path [lindex $paths 0]
        foreach candidate $paths {
            if {[$candidate slack] < [$path slack]} {
                set path $candidate
            }
        }
        puts $out [format "%-28s %-5s %9.1f ps  %s" $label $check \
            [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
}

worst $out "whole design"
foreach instance [concat $slices u_peak] {
    worst $out "$instance inside" -to [get_cells $instance/*]
    worst $out "$instance boundary" -through [get_pins $instance/*]
}

# Port groups of the partitions, by the first word of the pin name and by
# direction.
foreach instance [concat $slices u_peak] {
    set groups {}
    foreach pin [get_pins $instance/*] {
        set name [string range [get_full_name $pin] [string length $instance/] end]
        if {[string match scan_* $name] || $name eq "clk"} continue
        regsub {\[[0-9]+\]$} $name {} name
        set group "[lindex [split $name _] 0] [get_property $pin direction]"
        dict lappend groups $group $pin
    }
    dict for {group pins} $groups {
        worst $out "$instance/[lindex $group 0] [lindex $group 1]" -through $pins
    }
}
close $out
