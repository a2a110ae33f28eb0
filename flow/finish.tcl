source [file join [file dirname [info script]] open.tcl]

set_thread_count $closing_threads
open_stage eco

# FILL
# Fill cells hold only the rails, so they go in after routing and every row
# is filled.
filler_placement $fill_cells
global_connect
check_placement

set open_supplies [count_open_supplies]
set illegal [count_illegal_macros]
save_stage final
write_verilog $build_dir/final.v
report_utilization $build_dir/final_utilization.rpt

# PARASITICS
# Flat timing reads the final layout's own extraction under each instance.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
if {$open_supplies || $illegal} {
    error "after fill: $open_supplies open supply pins, $illegal macro faults"
}

# GDS
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef] [lmap block $block_views { string cat $block .lef }]]
exec klayout -zz -r $flow_dir/merge_gds.py -rd tech=$klayout_tech \
    -rd def_file=$build_dir/final.def -rd lefs=$lefs -rd gds=[concat $cell_gds $block_gds] \
    -rd top=$design -rd allow_empty=$gds_allow_empty -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
