source [file join [file dirname [info script]] open.tcl]

set_thread_count $closing_threads
open_stage place {slow fast}
estimate_like_extraction
set misses [read_constraints func]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches meets a buffer of its own. The scan enable is held
# by case analysis in this mode, which the port buffering skips, so it gets
# its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off the
# clock net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $pin [$net getName]]
    $pin disconnect
}
puts "clock pins taken off the tree: [llength $sram_clocks]"

# CLOCK GATES
# Each gate moves to the middle of the registers that it clocks and is
# legalized there, so its own subtree stays shallow.
if {$clock_gates_at_sinks} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach sink [$net getITerms] {
            if {[$sink getInst] eq $inst} continue
            lassign [[$sink getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        incr moved
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock gates moved to their registers: $moved"
}

# CLOCK TREE
# The trunks take the non-default rule that clock_ndr names (none, root_only,
# half or full, as OpenROAD's tree builder takes them).
clock_tree_synthesis {*}$cts_bounds -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr $clock_ndr

# Each SRAM takes the leaf of its own clock's tree whose driver stands
# nearest its clock pin. The walk passes tree buffers only, never a clock
# gate, so the SRAM keeps the clock that the netlist gave it.
proc register_leaves {root_name} {
    set leaves {}
    set front [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend front [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set sram_buffers {}
foreach entry $sram_clocks {
    lassign $entry pin root_name
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance Inf
    foreach net [register_leaves $root_name] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root_name for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts "[[$pin getInst] getName] clocked from [$best getName]"

    # A level can give each SRAM a clock buffer of its own in front of its
    # clock pin, so that the long wire to a pin does not load the leaf.
    if {[info exists sram_clock_buffer]} {
        set sram [$pin getInst]
        set name "sram_clock_[incr sram_clock_buffers]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $branch
        $pin connect $branch
        set box [$sram getBBox]
        set step [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
        set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $step : [$box xMax] + $step}]
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        lappend sram_buffers $buffer
        puts "[$sram getName] clocked through $name"
    }
}

# SPARE FLOPS
# The tree has reached the spare flops, which are now held like every other
# spare.
foreach inst [$block getInsts] {
    if {[string match spare_m* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# REPAIR
# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated.
set ::clock_tree_built 1
estimate_parasitics -placement
incr misses [read_constraints func]
estimate_parasitics -placement

# SRAMs are clocked ahead of the mean arrival at the registers where a
# level asks for it (clock_leads.tcl).
source $flow_dir/clock_leads.tcl
set leads [open $build_dir/cts_clock_leads.rpt w]
if {[info exists sram_clock_lead]} {
    foreach line [lead_srams $sram_buffers $sram_clock_lead $clock_lead_levels] {
        puts $line
        puts $leads $line
    }
}
close $leads

# A top brings the registers inside each partition level with the top
# registers beside its ports, ahead of any repair.
if {[info exists partition_clock_levels]} {
    source $flow_dir/partition_clocks.tcl
    set balance [open $build_dir/cts_partition_clocks.rpt w]
    foreach line [balance_partition_clocks] {
        puts $line
        puts $balance $line
    }
    estimate_parasitics -placement
    foreach line [report_port_groups] {
        puts $balance $line
    }
    close $balance
}
save_report $build_dir/cts_tree_skew.rpt report_clock_skew -digits 1
report_corner_slack $build_dir/cts_tree_slack.rpt

repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $cts_setup_margin
if {"cts" in $hold_repair_stages} {
    repair_hold $hold_margin $cts_setup_margin
}

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

save_stage cts
report_cts -out_file $build_dir/cts.rpt
save_report $build_dir/cts_skew.rpt report_clock_skew -digits 1
report_corner_slack $build_dir/cts_slack.rpt
report_timing_summary $build_dir/cts_timing.rpt
report_utilization $build_dir/cts_utilization.rpt
if {$misses} {
    error "$misses SDC queries match nothing"
}
