# The stage check of the revision tie cells must stop on a moved partner, a
# bit driven by both cells of its pair, a bit moved to its partner while the
# minor number stays, and two bits' nets swapped, and pass on the placed top.
source [file join [file dirname [info script]] .. flow open.tcl]

open_stage place
set block [ord::get_db_block]

proc expect_stop {fault} {
    if {[catch {check_revision_ties place} message]} {
        puts "stopped on $fault: $message"
        return 1
    }
    puts "FAIL: not stopped on $fault"
    return 0
}

proc tie_of {bit} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[regexp $::revision_ties [$inst getName] -> found] && $found == $bit} {
            return $inst
        }
    }
    error "no tie cell for bit $bit"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# Moves an output pin to a net with dont_touch lifted.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst]
    foreach object [list $net $old] {
        if {$object ne "NULL"} {
            lappend held $object
        }
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

if {[catch {check_revision_ties place} message]} {
    error "the stage check fails on the placed top: $message"
}

set stopped 0
set partner [$block findInst revision_partner_2]
lassign [$partner getLocation] x y
$partner setPlacementStatus PLACED
$partner setLocation [expr {$x + 54}] $y
$partner setPlacementStatus FIRM
incr stopped [expect_stop "a moved partner"]
$partner setPlacementStatus PLACED
$partner setLocation $x $y
$partner setPlacementStatus FIRM

set tie [tie_of 1]
set net [[output_of $tie] getNet]
set partner [$block findInst revision_partner_1]
move_pin [output_of $partner] $net
incr stopped [expect_stop "a bit driven by both cells"]

move_pin [output_of $tie] NULL
incr stopped [expect_stop "a bit moved to its partner"]
move_pin [output_of $partner] NULL
move_pin [output_of $tie] $net

set low [[output_of [tie_of 3]] getNet]
set other [[output_of [tie_of 4]] getNet]
move_pin [output_of [tie_of 3]] $other
move_pin [output_of [tie_of 4]] $low
incr stopped [expect_stop "two bits' nets swapped"]

if {$stopped != 4} {
    error "the stage check missed [expr {4 - $stopped}] of 4 planted faults"
}
puts "REVISION STAGE CHECK FAULTS PASS"
