source [file join [file dirname [info script]] open.tcl]

set_thread_count $closing_threads
open_stage eco {slow fast}

# FILL
# Fill cells hold only the rails, so they go in after routing and every row
# is filled.
filler_placement $fill_cells
global_connect
check_placement

if {$level eq "top"} { draw_revision_wires }

set open_supplies [count_open_supplies]
set illegal [count_illegal_macros]
save_stage final
write_verilog $build_dir/final.v
report_utilization $build_dir/final_utilization.rpt

# PARASITICS AND TIMING AFTER FILL
# Flat timing and the views read the final layout's own extraction under
# each instance.
extract_like_signoff $build_dir/final.def $build_dir/final.spef
set ::clock_tree_built 1
set ::bounds_count_latency 1
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/final.spef
}
set misses [read_constraints func]
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_corner_slack $build_dir/final_slack.rpt
report_timing_summary $build_dir/final_timing.rpt

# The top's port groups after routing, against the partitions' registers
# (partition_clocks.tcl).
if {[info exists partition_clock_levels]} {
    source $flow_dir/partition_clocks.tcl
    set groups [open $build_dir/final_port_groups.rpt w]
    foreach line [report_port_groups] {
        puts $groups $line
    }
    close $groups
}
if {$open_supplies || $illegal || $misses} {
    error "after fill: $open_supplies open supply pins, $illegal macro faults, $misses SDC misses"
}

# GDS
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef] [lmap block $block_views { string cat $block .lef }]]
exec klayout -zz -r $flow_dir/merge_gds.py -rd tech=$klayout_tech \
    -rd def_file=$build_dir/final.def -rd lefs=$lefs -rd gds=[concat $cell_gds $block_gds] \
    -rd top=$design -rd allow_empty=$gds_allow_empty -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
