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
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/views_$corner.spef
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
