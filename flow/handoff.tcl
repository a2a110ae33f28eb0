source [file join [file dirname [info script]] open.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, the fast model would take the slow clock-to-output and hide hold
# misses at the chip.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# The top links in the partitions' hand-off models of the same corner, so
# its model describes the whole block as the chip places it.
set block_views [lmap block $block_views { file join $handoff_dir [file tail $block] }]
open_stage final $corner

# PARASITICS
# The model is timed on the final layout's own extraction, the SPEF that is
# handed off with it. It is read first, so the port budgets count from the
# clock arrivals on the extracted wires.
read_spef $build_dir/final.spef

# CONSTRAINTS
# The driving cell is left out, because the model would count it into every
# arc and the chip times its own driver.
set source [open [file dirname $flow_dir]/constraints/${design}_func.sdc]
set copy [open $build_dir/handoff_func_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
set ::sdc_misses {}
read_sdc $build_dir/handoff_func_$corner.sdc
if {[llength $::sdc_misses]} {
    error "SDC queries match nothing: [join $::sdc_misses {; }]"
}

# SRAM MODEL
# The SRAM has a typical Liberty model only, which every corner reads. A
# model of another corner that holds an SRAM, directly or in a partition,
# is therefore an estimate, and says so in its first line.
set estimate {}
if {$corner ne "typical"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set estimate "SRAM $sram_master timed with its typical model"
            break
        }
    }
    foreach block $block_views {
        set model [open ${block}_$corner.lib]
        set first [gets $model]
        close $model
        if {[string match "/\* estimate:*" $first]} {
            set estimate "partition [file tail $block] is an estimate"
        }
    }
}

# VIEWS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
set library $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library
if {$estimate ne ""} {
    set model [open $library]
    set text [read $model]
    close $model
    set model [open $library w]
    puts $model "/* estimate: $estimate at the $corner corner */"
    puts -nonewline $model $text
    close $model
}
report_corner_slack $build_dir/handoff_$corner.slack
