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

# PORT GROUPS
# Grouped as in flat timing: the first word of the port name, and direction.
set groups {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name eq "clk"} continue
    regsub {\[[0-9]+\]$} $name {} name
    set direction [get_property $port direction]
    dict lappend groups "[lindex [split $name _] 0] $direction" $port
}

set out [open $report w]
puts $out "partition $level alone: corner $corner, mode func, final netlist, parasitics extracted"
dict for {group ports} $groups {
    lassign $group word direction
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay max -group_path_count 1 $side $ports]
    if {[llength $paths] == 0} {
        puts $out [format "%-20s %-7s %s" $word $direction "no path"]
        continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[$candidate slack] < [$path slack]} {
            set path $candidate
        }
    }
    puts $out [format "%-20s %-7s %9.1f ps  %s" $word $direction [expr {[$path slack] * 1e12}] \
        [get_full_name [$path pin]]]
}
close $out
