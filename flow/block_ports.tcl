# PARTITION ALONE
# The partition's final netlist and extraction under its own constraints,
# with the worst slack of each port group, for the budget revision.
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/settings/common.tcl

set level $::env(BLOCK_LEVEL)
set corner $::env(BLOCK_CORNER)
set build $::env(BLOCK_BUILD)
set report $::env(BLOCK_REPORT)

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
read_verilog $build/fsc_$level/final.v
link_design fsc_$level
if {![file exists $build/fsc_$level/final.spef]} {
    error "no extraction of the final $level layout"
}
read_spef $build/fsc_$level/final.spef
set ::clock_tree_built 1
read_sdc $root/constraints/fsc_${level}_func.sdc
set_propagated_clock [all_clocks]

# PORT GROUPS
# The SDC just read leaves its budget tables behind, so the groups are
# exactly those that took the budgets. Inputs are timed from their ports,
# outputs to them.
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

set lines {}
foreach {direction table} [list input $input_budgets output $output_budgets] {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {group ports budget} $table {
        set slacks {}
        set ends {}
        foreach check {max min} {
            set path [worst $check $side [get_ports $ports]]
            if {$path eq ""} {
                lappend slacks -
                lappend ends -
            } else {
                lappend slacks [format %.1f [expr {[$path slack] * 1e12}]]
                lappend ends [get_full_name [get_property $path endpoint]]
            }
        }
        lappend lines [list fsc_$level $group $direction {*}$slacks {*}$ends]
    }
}

# REPORT
# The summary table has the columns of the flat report.
set width [tcl::mathfunc::max [string length "setup endpoint"] {*}[lmap line $lines {string length [lindex $line 5]}]]
set format "%-9s %-10s %-9s %10s %10s  %-${width}s  %s"
set out [open $report w]
puts $out "partition $level alone: corner $corner, mode func, netlist of stage final, parasitics extracted, clocks propagated"
puts $out ""
puts $out "SUMMARY"
puts $out [format $format instance group direction "setup (ps)" "hold (ps)" "setup endpoint" "hold endpoint"]
puts $out [format $format --------- ---------- --------- ---------- ---------- \
    [string repeat - $width] [string repeat - [string length "hold endpoint"]]]
foreach line $lines {
    puts $out [format $format {*}$line]
}
close $out
