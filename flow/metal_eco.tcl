source [file join [file dirname [info script]] open.tcl]

set_thread_count $closing_threads
set stage final
read_libraries {slow fast}
read_db $::env(ECO_START)
set_wire_values
if {[info commands design_settings] ne ""} {
    design_settings
}
estimate_like_extraction
set ::clock_tree_built 1
set ::bounds_count_latency 1

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CHANGE
# The commands come from scripts/spare_map.py. They only move pins of
# spare cells and of the changed registers between nets, and create the new
# nets. No cell is added, removed, moved or resized.
source $::env(ECO_COMMANDS)
set changed [lsort -unique $spare_touched]
if {![info exists spare_drawn]} {
    set spare_drawn {}
}
puts "metal ECO: [llength $changed] nets connected, [llength $spare_drawn] nets drawn by the change"

# ROUTING
# Every wire stays. The router adds the new nets and the branches to the
# changed ones, in the lowest layers that carry them, and trims the wire
# left at a pin that changed net.
# The router rips up and routes again every net whose pins changed, a drawn
# one too, so a change that draws its own wires is not routed at all.
if {[llength $changed] && [llength $spare_drawn]} {
    error "metal ECO: the router would redraw the change's own wires on [join $spare_drawn {, }]"
}
set violations 0
if {[llength $changed]} {
    if {[info exists ::env(METAL_TOP_LAYER)]} {
        set metal_eco_top_layer $::env(METAL_TOP_LAYER)
    }
    set_routing_layers -signal $route_bottom_layer-$metal_eco_top_layer
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $build_dir/metal_congestion.rpt
    detailed_route -output_drc $build_dir/metal_drc.rpt -droute_end_iter $route_iterations \
        -or_seed $route_seed -verbose 1
    set violations [count_route_violations $build_dir/metal_drc.rpt]
}

# CELLS
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changes "$name added"
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend changes "$name resized"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend changes "$name moved"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend changes "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}

set open_supplies [count_open_supplies]
set antennas [check_antennas -report_file $build_dir/metal_antenna.rpt]
save_stage $stage
write_verilog $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_like_signoff $build_dir/final.def $build_dir/final.spef
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/final.spef
}
set misses [read_constraints func]
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_corner_slack $build_dir/metal_slack.rpt
report_timing_summary $build_dir/metal_timing.rpt

# Paths through the change, both corners: the register inputs on new nets
# and the used spare flops' inputs.
set used [open $::env(SPARE_USED)]
set used_spares [split [string trim [read $used]]]
close $used
set ends {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        if {[[$term getMTerm] getSigType] eq "CLOCK"} continue
        if {[[$term getNet] getName] in $spare_new_nets || [$inst getName] in $used_spares} {
            lappend ends [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
    }
}
set out [open $build_dir/change_pins.lst w]
foreach pin $ends {
    puts $out [get_full_name $pin]
}
close $out
foreach corner [expr {[llength $ends] ? $loaded_corners : {}}] {
    foreach kind {max min} {
        report_checks -to $ends -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
            -format end > $build_dir/metal_paths_${corner}_$kind.rpt
    }
}

if {[llength $changes] || $violations || $antennas || $open_supplies || $misses} {
    foreach change [lrange $changes 0 9] {
        puts "metal ECO: $change"
    }
    error "metal ECO: [llength $changes] cell changes, $violations routing violations, $antennas antenna faults, $open_supplies open supply pins, $misses SDC misses"
}

# GDS
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef] [lmap block $block_views { string cat $block .lef }]]
exec klayout -zz -r $flow_dir/merge_gds.py -rd tech=$klayout_tech \
    -rd def_file=$build_dir/final.def -rd lefs=$lefs -rd gds=[concat $cell_gds $block_gds] \
    -rd top=$design -rd allow_empty=$gds_allow_empty -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
