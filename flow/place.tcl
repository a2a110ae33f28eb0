source [file join [file dirname [info script]] open.tcl]

open_stage pdn
set misses [read_constraints func]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# CHECKS BEFORE PLACEMENT
set unconstrained [count_unconstrained]
set illegal [count_illegal_macros]
puts "before placement: $misses SDC misses, $unconstrained unconstrained, $illegal macro faults"
if {$misses || $unconstrained || $illegal} {
    error "constraints or macros fail the placement checks"
}

# GLOBAL PLACEMENT
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed
if {[info exists registers_at_partition_pins] && $registers_at_partition_pins} {
    source [file join [file dirname [info script]] partition_registers.tcl]
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
save_stage global
report_timing_summary $build_dir/global_timing.rpt
report_utilization $build_dir/global_utilization.rpt

# REPAIR
# The scan enable is held by case analysis in this mode, and would keep all
# its loads without -case_ports.
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

set open_supplies [count_open_supplies]
set illegal [count_illegal_macros]
save_stage place
write_verilog $build_dir/place.v
report_timing_summary $build_dir/place_timing.rpt
report_utilization $build_dir/place_utilization.rpt
report_vt_mix $build_dir/place_vt.rpt
if {$open_supplies || $illegal} {
    error "after placement: $open_supplies open supply pins, $illegal macro faults"
}

# ROUTABILITY ESTIMATE
# A trial global route after the checkpoint is saved, for its overflow only.
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt
