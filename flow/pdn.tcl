source [file join [file dirname [info script]] open.tcl]

open_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
if {[llength $pdn_pin_layer]} {
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_connect -grid core -layers $rail_layers
set below [lindex $rail_layers end]
foreach strap $core_straps {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {2 * $width}] \
        -pitch $pitch -offset $offset -extend_to_core_ring
    set options [expr {[dict exists $cut_pitches "$below $layer"] ? [dict get $cut_pitches "$below $layer"] : {}}]
    add_pdn_connect -grid core -layers [list $below $layer] {*}$options
    set below $layer
}

# MACRO GRIDS
foreach grid $macro_grids {
    lassign $grid name cells halo straps
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo -grid_over_boundary
    foreach strap $straps {
        lassign $strap layer width pitch offset
        add_pdn_stripe -grid $name -layer $layer -width $width -spacing [expr {2 * $width}] \
            -pitch $pitch -offset $offset
    }
    foreach connect [dict get $macro_connects $name] {
        lassign $connect lower upper options
        add_pdn_connect -grid $name -layers [list $lower $upper] {*}$options
    }
}

pdngen

# CHECKS
global_connect
set faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "power grid fault on $net: $message"
        incr faults
    }
}
set unconnected [count_open_supplies]
puts "supply pins left open: $unconnected"

save_stage pdn
if {$faults || $unconnected} {
    error "power grid: $faults faulty nets, $unconnected open supply pins"
}
