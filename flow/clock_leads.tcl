# CLOCK LEADS
# After the tree is built and before any repair, each SRAM is clocked ahead
# of the mean arrival at the registers: its inputs ask 50 ps of hold, and its
# own clock buffer had put it 40 to 65 ps after the registers that feed it.
# The buffer's input steps up the tree one level at a time, never past a
# clock gate or the clock port, and stays where the SRAM's clock comes
# nearest the lead. Arrivals are read at the slow corner, midway between
# early and late, as the port budgets count them. Times in ps.

# Arrival of the rising clock edge at a pin at the slow corner, midway
# between early and late.
proc lead_arrival {pin} {
    set scene {}
    if {[llength $::loaded_corners] > 1} {
        set scene {-scene slow}
    }
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

proc lead_reference {} {
    if {[llength $::loaded_corners] > 1} {
        return [mean_clock_arrival clk slow]
    }
    return [mean_clock_arrival clk]
}

# The net one level up the tree from a clock net: the input of the tree
# buffer that drives it, or "" at the top of the tree or behind a gate.
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set input [[$inst findITerm A] getNet]
        return [expr {$input eq "NULL" ? "" : $input}]
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The ancestors of a clock net up its tree, nearest first, at most limit.
proc tree_ancestors {net limit} {
    set found {}
    while {[llength $found] < $limit} {
        set net [tree_parent $net]
        if {$net eq ""} break
        lappend found $net
    }
    return $found
}

# Connects a buffer's input to each net in turn and keeps the one whose
# arrival at the given pins comes nearest the target, stopping once one
# comes before it. Returns the mean arrival kept and the levels stepped.
proc step_up {buffer nets pins target} {
    set best ""
    set best_gap Inf
    set best_arrival ""
    set index 0
    foreach net $nets {
        incr index
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [mean_of [lmap pin $pins { lead_arrival $pin }]]
        if {abs($arrival - $target) < $best_gap} {
            set best $net
            set best_gap [expr {abs($arrival - $target)}]
            set best_arrival $arrival
            set best_index $index
        }
        if {$arrival <= $target} break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    return [list $best_arrival $best_index]
}

# Steps each SRAM's own clock buffer up the tree (at most max_levels) towards
# the lead ahead of the mean over all registers.
proc lead_srams {sram_buffers lead max_levels} {
    set reference [lead_reference]
    set target [expr {$reference - $lead}]
    set lines {}
    foreach buffer $sram_buffers {
        set output [[$buffer findITerm Y] getNet]
        set sram_pin ""
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set sram_pin [sta_pin $iterm]
            }
        }
        set before [lead_arrival $sram_pin]
        set input [[$buffer findITerm A] getNet]
        lassign [step_up $buffer [concat [list $input] [tree_ancestors $input $max_levels]] [list $sram_pin] $target] after level
        lappend lines [format "%-36s %d levels up: %7.1f -> %7.1f ps; mean over registers %7.1f ps; lead %.1f ps (asked %.1f)" \
            [get_full_name $sram_pin] [expr {$level - 1}] $before $after $reference [expr {$reference - $after}] $lead]
    }
    return $lines
}

