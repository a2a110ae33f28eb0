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
set dbu [$block getDbUnitsPerMicron]

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_count [dict size $start_cells]

# FILL OUT
# The fill comes out so that the new cells find free sites. Each filler goes
# back in its own place afterwards unless a new cell now stands there.
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $fill_cells {
        if {[string match $pattern $master]} {
            lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "ECO: [llength $fillers] fillers taken out"

# PATCH
# The commands come from scripts/eco_patch.py: new nets and cells, the new
# registers as scan flops, the moved register and cell inputs, and the dead
# logic taken out.
source $::env(ECO_COMMANDS)
set new_cells [concat $eco_cells $eco_flops]
puts "ECO: [llength $eco_cells] logic cells and [llength $eco_flops] registers added, [llength $eco_removed] cells removed"

# PLACEMENT
# Each new cell starts at the centre of the placed cells that it shares a
# net with, leaving out clock, scan enable and wide nets, and is legalized
# with every other cell locked.
proc neighbour_centre {inst {widest 24}} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $widest || [string match clknet* [$net getName]]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set left {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $left
}

# A cell on wide nets alone goes to the centre of all it connects.
foreach inst $waiting {
    set centre [neighbour_centre $inst 100000]
    if {$centre eq ""} {
        error "ECO: [$inst getName] shares no net with a placed cell"
    }
    puts "ECO: [$inst getName] placed at the centre of its wide nets"
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement

# CLOCK AND SCAN OF THE NEW REGISTERS
# A new register takes the clock leaf of the nearest register of its own RTL
# module, and the new registers of a module join the scan chain after that
# register, in order of distance, so no chain grows by more than their count.
proc module_of {name} {
    return [lindex [split $name .] 0]
}

proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# The scan input that the chain reaches from a net, through buffers.
proc scan_successor {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found $term
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Registers on the ungated tree of clk, through buffers alone.
set ungated [dict create]
proc on_ungated_clk {inst} {
    global ungated
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set start [$net getName]
    if {[dict exists $ungated $start]} {
        return [dict get $ungated $start]
    }
    set result 0
    while 1 {
        set terms [$net getBTerms]
        if {[llength $terms]} {
            set result [expr {[[lindex $terms 0] getName] eq "clk"}]
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    dict set ungated $start $result
    return $result
}

set groups [dict create]
foreach flop $eco_flops {
    dict lappend groups [module_of [$flop getName]] $flop
}
dict for {module flops} $groups {
    set anchor ""
    set best Inf
    foreach inst [$block getInsts] {
        if {[lsearch -exact $eco_flops $inst] >= 0} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[module_of [$inst getName]] ne $module || ![on_ungated_clk $inst]} continue
        set gap [distance $inst [lindex $flops 0]]
        if {$gap < $best} {
            set best $gap
            set anchor $inst
        }
    }
    if {$anchor eq ""} {
        error "ECO: no scan flop of $module in the layout"
    }

    # Nearest first, from the anchor on.
    set ordered {}
    set previous $anchor
    set rest $flops
    while {[llength $rest]} {
        set next [lindex $rest 0]
        foreach flop $rest {
            if {[distance $flop $previous] < [distance $next $previous]} {
                set next $flop
            }
        }
        lappend ordered $next
        set rest [lsearch -all -inline -not -exact $rest $next]
        set previous $next
    }

    set successors [scan_successor [[$anchor findITerm QN] getNet]]
    if {[llength $successors] != 1} {
        error "ECO: the chain after [$anchor getName] reaches [llength $successors] scan inputs"
    }
    set successor [lindex $successors 0]
    set chain_net [$successor getNet]
    set previous_net $chain_net
    foreach flop $ordered {
        set nearest $anchor
        foreach inst [$block getInsts] {
            if {[lsearch -exact $eco_flops $inst] >= 0} continue
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            if {[module_of [$inst getName]] ne $module || ![on_ungated_clk $inst]} continue
            if {[distance $inst $flop] < [distance $nearest $flop]} {
                set nearest $inst
            }
        }
        [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
        [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
        [$flop findITerm SI] connect $previous_net
        lappend eco_touched [[[$nearest findITerm CLK] getNet] getName] [[[$anchor findITerm SE] getNet] getName]
        set previous_net [[$flop findITerm QN] getNet]
        puts "ECO: [$flop getName] clocked by [[[$nearest findITerm CLK] getNet] getName], scan after [$anchor getName]"
    }
    $successor disconnect
    $successor connect $previous_net
    lappend eco_touched [$chain_net getName] [$previous_net getName]
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again; the
# rest keep theirs.
set signal_top [lindex [split $signal_layers -] end]
set_routing_layers -signal $route_bottom_layer-$signal_top -clock $clock_bottom_layer-$signal_top
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set rerouted [dict create]
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set rerouted [$net getName] $net
}
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
# Nets left without pins by the sweep go.
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset rerouted [$net getName]
        odb::dbNet_destroy $net
    }
}
global_route -start_incremental
foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_iterations \
    -or_seed $route_seed -verbose 1
set violations [count_route_violations $build_dir/eco_drc.rpt]
for {set retry 0} {$violations && $retry < $eco_route_retries} {incr retry} {
    set report [open $build_dir/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
    close $report
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set rerouted [$net getName] $net
        }
    }
    puts "routing again [llength $names] nets with markers"
    detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_iterations \
        -or_seed $route_seed -verbose 1
    set violations [count_route_violations $build_dir/eco_drc.rpt]
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/eco_route.spef
}
set misses [read_constraints func]
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/eco_route.spef
}
report_corner_slack $build_dir/eco_route_slack.rpt
report_timing_summary $build_dir/eco_route_timing.rpt

# REPAIR OF THE NEW PATHS
# Every cell and net that the patch did not touch is held, and every cell of
# the start stays locked, so the repair can only size new cells and buffer
# the changed nets, and its legalization moves nothing else.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before_repair [llength [$block getInsts]]
if {[info commands repair_routed_design] eq ""} {
    error "ECO: the repair on routed wires needs the layout tool's hook (tools/)"
}
set violations [repair_routed_design $eco_setup_margin $eco_hold_margin $eco_rounds $build_dir/eco_drc.rpt]
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set repair_cells [expr {[llength [$block getInsts]] - $before_repair}]
puts "ECO: the repair added $repair_cells cells, $violations routing violations"

# FILL
# Fillers go back where no new cell stands, and new fill closes the gaps.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master location orient status
    set filler_master [$db findMaster $master]
    lassign $location x y
    set x_end [expr {$x + [$filler_master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span x0 x1
            if {$x < $x1 && $x_end > $x0} {
                set clash 1
                break
            }
        }
    }
    if {$clash} continue
    set inst [odb::dbInst_create $block $filler_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts "ECO: $restored of [llength $fillers] fillers back in place"
check_placement -verbose
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

set open_supplies [count_open_supplies]
set illegal [count_illegal_macros]
set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
save_stage $stage
write_verilog $build_dir/final.v
report_utilization $build_dir/final_utilization.rpt

# CHANGES
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {$start_count - ([llength [$block getInsts]] - $added)}]
set out [open $build_dir/eco_changes.rpt w]
puts $out "cells at the start   $start_count"
puts $out "cells added          $added"
puts $out "cells removed        $removed"
puts $out "cells moved          $moved"
puts $out "cells resized        $resized"
puts $out "nets rerouted        [dict size $rerouted]"
puts $out "repair cells         $repair_cells"
close $out

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $loaded_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_corner_slack $build_dir/eco_slack.rpt
report_timing_summary $build_dir/eco_timing.rpt

# NEW REGISTER CLOCKS
set out [open $build_dir/eco_clocks.rpt w]
set arrivals {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $out [format "top clk registers: %d, late arrival %.1f to %.1f ps" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
foreach flop $eco_flops {
    puts $out [format "%-44s %8.1f ps" [$flop getName] [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]]
}
close $out

if {$misses || $violations || $antennas || $open_supplies || $illegal} {
    error "ECO: $misses SDC misses, $violations violations, $antennas antenna faults, $open_supplies open supply pins, $illegal macro faults"
}

# GDS
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef] [lmap block $block_views { string cat $block .lef }]]
exec klayout -zz -r $flow_dir/merge_gds.py -rd tech=$klayout_tech \
    -rd def_file=$build_dir/final.def -rd lefs=$lefs -rd gds=[concat $cell_gds $block_gds] \
    -rd top=$design -rd allow_empty=$gds_allow_empty -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
