source [file join [file dirname [info script]] open.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, every view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views_dir $::env(VIEWS_DIR)
open_stage $stage $corner

# CONSTRAINTS
# The driving cell is left out, because the model would count it into every
# arc and the top already times its own driver.
set source [open [file dirname $flow_dir]/constraints/${design}_func.sdc]
set copy [open $build_dir/views_func_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $build_dir/views_func_$corner.sdc

# PARASITICS
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
} elseif {$stage eq "route"} {
    extract_like_signoff $build_dir/route.def $build_dir/views_$corner.spef
    read_spef $build_dir/views_$corner.spef
} else {
    estimate_parasitics -placement
}

# MEAN CLOCK LATENCY
# The port budgets count from the mean clock arrival at the partition's
# registers. The top's clock tree reads it from here (in ps), to bring those
# registers level with the top registers beside the ports.
set latency [open $views_dir/${design}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# PORT REGISTERS
# The top balances its registers beside the ports against the partition
# registers that exchange data with them, which can stand apart from the
# mean over every register. Per port (bus) name: the registers that the
# inputs reach and those that reach the outputs, their mean arrival midway
# between early and late, and the offset of all of them from the mean over
# every register, by the same measure.
proc register_mid_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
proc mean_of_arrivals {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [register_mid_arrival $pin]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [list $count [expr {$count ? $sum / $count : 0.0}]]
}
set register_clocks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    dict set register_clocks [get_full_name $cell] $pin
}
set groups [dict create]
set port_registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} bus
    if {$bus in {clk scan_en} || [string match scan_* $bus]} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only]
    } else {
        set ends [get_fanin -to $port -startpoints_only]
    }
    foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell eq "" || ![dict exists $register_clocks [get_full_name $cell]]} continue
        dict set groups "$bus $direction" [get_full_name $cell] 1
        dict set port_registers [get_full_name $cell] 1
    }
}
lassign [mean_of_arrivals [dict values $register_clocks]] all_count all_mean
lassign [mean_of_arrivals [lmap cell [dict keys $port_registers] { dict get $register_clocks $cell }]] port_count port_mean
if {!$port_count || !$all_count} {
    error "no registers on the port paths of $design at the $corner corner"
}
set ports [open $views_dir/${design}_$corner.ports w]
puts $ports [format "offset %.1f registers %d of %d" [expr {$port_mean - $all_mean}] $port_count $all_count]
dict for {key cells} $groups {
    lassign [mean_of_arrivals [lmap cell [dict keys $cells] { dict get $register_clocks $cell }]] count mean
    puts $ports [format "group %s %d %.1f" $key $count [expr {$mean - $all_mean}]]
}
close $ports

# The registers that the mean counts, for the top's own mean over the whole
# block: clock gates and SRAMs are no sinks of it.
if {$corner eq "slow"} {
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        incr count
    }
    set registers [open $views_dir/$design.registers w]
    puts $registers $count
    close $registers
}

# VIEWS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
