# REGISTER CLOCK ARRIVAL BY BRANCH
# Reads a level's final database at one corner (CLOCK_CORNER), extracts its
# wires and prints, for each branch of the clock tree, the registers' late
# clock arrival (derates applied, rising edge, ps): the registers behind each
# clock gate, those on the ungated tree (with the gates' own clock pins), and
# the SRAMs. Written to CLOCK_REPORT.
source [file join [file dirname [info script]] open.tcl]

set corner $::env(CLOCK_CORNER)
open_stage final $corner
set ::clock_tree_built 1
extract_like_signoff $build_dir/final.def [file rootname $::env(CLOCK_REPORT)].spef
read_spef [file rootname $::env(CLOCK_REPORT)].spef
set misses [read_constraints func]
if {$misses} {
    error "$misses SDC queries match nothing"
}
read_spef [file rootname $::env(CLOCK_REPORT)].spef

# The clock gate above a clock pin, through tree buffers, or "ungated".
proc gate_above {iterm} {
    set net [$iterm getNet]
    while 1 {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ungated
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "after [[$inst getMaster] getName]"
        }
        set net [$input getNet]
    }
}

set groups {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    # Spare flops have their clock tied (flow/spares.tcl).
    if {[string match spare_m* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm clk]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set group [gate_above $clock]
    if {[$master isBlock]} {
        set group "SRAMs ($group)"
    }
    set arrival [get_property [get_pins [$inst getName]/[[$clock getMTerm] getName]] arrival_max_rise]
    dict lappend groups $group $arrival
}
set out [open $::env(CLOCK_REPORT) w]
puts $out "# fsc_$level, $corner corner: late clock arrival (ps) at the clock pins of each branch."
puts $out [format "%-42s %6s %8s %8s %8s" branch pins min mean max]
foreach group [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $group]]
    puts $out [format "%-42s %6d %8.1f %8.1f %8.1f" $group [llength $times] [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
close $out
