source [file join [file dirname [info script]] open.tcl]

# NETLIST
read_libraries
read_verilog $build_dir/synth.v
link_design $design
set_wire_values
set misses [read_constraints func]

# OUTLINE
lassign $die_size die_width die_height
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
set block [ord::get_db_block]
foreach {name origin} $partitions {
    place_macro -macro_name $name -location $origin -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUT
# The keep-out blocks placement and the routing layers below M6, and no
# rail may cross it.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keep_out { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
set tech [[ord::get_db] getTech]
foreach layer $keep_out_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# A rail along a row edge within spacing of the keep-out's M1 and M2
# blockage is dropped, and the cells under it are cut off from the grid, so
# the rows stop one row height short of the keep-out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
cut_rows_at [expr {$x0 - $row_height}] [expr {$y0 - $row_height}] [expr {$x1 + $row_height}] [expr {$y1 + $row_height}]
set illegal [count_illegal_macros]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# SPARE CELLS
# Fixed before the placer runs (flow/spares.tcl).
insert_spares
place_revision_ties

# PINS
# A pin with a stretch of its own is left out of its side's list.
proc anchored {name} {
    foreach pattern [dict keys $::pin_stretches] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
foreach side {south east west} region {bottom right left} {
    set ports {}
    foreach pattern [set ${side}_ports] {
        foreach port [get_ports $pattern] {
            if {![anchored [get_name $port]]} {
                lappend ports $port
            }
        }
    }
    set_io_pin_constraint -pin_names $ports -region $region:*
}
dict for {name stretch} $pin_stretches {
    lassign $stretch region low high
    set_io_pin_constraint -pin_names [get_ports $name] -region $region:$low-$high
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_min_distance -corner_avoidance 2.0 -exclude top:*

save_stage floorplan
report_utilization $build_dir/floorplan_utilization.rpt
if {$misses || $illegal} {
    error "floorplan: $misses SDC queries match nothing, $illegal macro faults"
}
