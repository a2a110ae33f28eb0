source [file join [file dirname [info script]] open.tcl]

# The constraints are read on the final database and written out again, so
# the hand-off copy stands alone. The port budgets then name the reference
# register that the sign-off helper picked, and every variable is resolved.
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

set block_views [lmap block $block_views { file join $handoff_dir [file tail $block] }]
open_stage final
read_spef $build_dir/final.spef

# The file is read as written, as sign-off reads it, so nothing that the
# layout stages add to the constraints reaches the hand-off copy.
set ::clock_tree_built 1
set ::sdc_misses {}
read_sdc [file dirname $flow_dir]/constraints/${design}_$mode.sdc
if {[llength $::sdc_misses]} {
    error "SDC queries of the $mode mode match nothing: [join $::sdc_misses {; }]"
}
write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc
