# REGISTERS AT PARTITION OUTPUTS
# A register that takes a partition output through at most one gate is
# moved, with that gate, in front of the pin before legalization. Timing
# alone let the placer pull such registers towards their far loads, and the
# top side of the output group grew past its budget. Pins that reach more
# than one register keep their registers where they are. The buffers that
# global placement put on such a net are taken out first, since the net is
# then a short one.
proc buffers_behind {net} {
    set chain {}
    while {1} {
        set sinks [lmap sink [$net getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]
        if {[llength $sinks] != 1} break
        set inst [[lindex $sinks 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        lappend chain [$inst getName]
        set next {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set next [$output getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    return $chain
}

proc flops_behind {net depth} {
    set found {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend found [list $inst {}]
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach item [flops_behind [$output getNet] [expr {$depth - 1}]] {
                    lassign $item flop gates
                    lappend found [list $flop [concat $gates [list $inst]]]
                }
            }
        }
    }
    return $found
}

proc place_at_partition_pins {} {
    set block [ord::get_db_block]
    set buffers {}
    foreach partition [$block getInsts] {
        if {![[$partition getMaster] isBlock] || [[$partition getMaster] getName] eq $::sram_master} continue
        foreach pin [$partition getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend buffers {*}[buffers_behind [$pin getNet]]
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers [get_cells $buffers]
    }
    puts "buffers taken off partition outputs: [llength $buffers]"

    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round(1.5 * $dbu)}]
    set moved 0
    foreach partition [$block getInsts] {
        if {![[$partition getMaster] isBlock] || [[$partition getMaster] getName] eq $::sram_master} continue
        set box [$partition getBBox]
        foreach pin [$partition getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            set flops [flops_behind [$pin getNet] 1]
            if {[llength $flops] != 1} continue
            lassign [$pin getAvgXY] found x y
            if {!$found} continue
            # One step out of the partition, beyond its halo, from the edge the pin is on.
            set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
            switch $edge {
                west  { set x [expr {[$box xMin] - $step}] }
                east  { set x [expr {[$box xMax] + $step}] }
                south { set y [expr {[$box yMin] - $step}] }
                north { set y [expr {[$box yMax] + $step}] }
            }
            lassign [lindex $flops 0] flop gates
            foreach inst [concat $gates [list $flop]] {
                $inst setLocation $x $y
            }
            incr moved
        }
    }
    detailed_placement
    puts "registers moved to partition output pins: $moved"
}

place_at_partition_pins
