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

# SRAMS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
lassign $sram_origin sram_x sram_y
set srams [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
foreach name $srams {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation $sram_orient -exact
    $inst setPlacementStatus FIRM
    set sram_x [expr {$core_margin + ceil(($sram_x + $width + $sram_channel - $core_margin) / $site_width) * $site_width}]
}
puts "placed [llength $srams] SRAMs: $srams"

# CHANNEL BLOCKAGES
# Logic that the placer puts in a channel sends its nets along it, on the
# tracks that the SRAM nets need to reach the bands. Soft blockages keep
# global placement out, and buffers can still be legalized there.
set boxes [lsort -integer -index 0 [lmap name $srams {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set blockage [odb::dbBlockage_create $block [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    $blockage setSoft
}

set illegal [count_illegal_macros]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Inputs enter from the south edge and outputs leave on the east edge. The
# east stretch in the gap faces the top's keep-out in one placement.
lassign $east_pin_gap gap_low gap_high
set inputs [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
set_io_pin_constraint -pin_names $inputs -region bottom:*
set_io_pin_constraint -pin_names $outputs -region right:*
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_south \
    -min_distance $pin_min_distance -corner_avoidance 1.0 \
    -exclude left:* -exclude top:* -exclude right:$gap_low-$gap_high

save_stage floorplan
report_utilization $build_dir/floorplan_utilization.rpt
if {$misses || $illegal} {
    error "floorplan: $misses SDC queries match nothing, $illegal macro faults"
}
