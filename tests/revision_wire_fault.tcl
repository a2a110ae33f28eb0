# The revision wires must stop a via move on the routed top before the
# drawing, and the drawing on an M2 obstruction planted over a partner's
# pin. Without the obstruction the drawing must pass, and every bit's via
# must then move.
source [file join [file dirname [info script]] .. flow open.tcl]

open_stage eco
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set in [open $build_dir/revision.lst r]
set bits [split [string trim [read $in]] \n]
close $in
proc bit_cells {line} {
    set block [ord::get_db_block]
    lassign [split $line] bit tie_name tie_master partner_name partner_master orient \
        tie_x tie_y partner_x partner_y net_name
    return [list $bit [$block findInst $tie_name] [$block findInst $partner_name] [$block findNet $net_name]]
}

set stopped 0

# MOVE BEFORE THE DRAWING
# A move that goes through is undone, so the drawing below starts from the
# routed wires.
set short ""
foreach line $bits {
    lassign [bit_cells $line] bit tie partner net
    set saved [revision_wire_paths $net]
    if {[catch {move_revision_via $net $tie $partner} message]} {
        puts "stopped on bit $bit's move before the drawing: $message"
        set short $bit
        break
    }
    revision_write_paths $net $saved
}
if {$short ne ""} {
    incr stopped
} else {
    puts "FAIL: every bit's via moved before the drawing"
}

# OBSTRUCTION OVER A PARTNER
lassign [bit_cells [lindex $bits 0]] bit tie partner net
set paths [revision_wire_paths $net]
lassign [lindex $paths [revision_pin_via $paths $tie] 2 0] kind x y
set bar [revision_bar_x $partner $y]
set obstruction [odb::dbObstruction_create $block [$tech findLayer M2] \
    [expr {$bar - 9}] [expr {$y - 9}] [expr {$bar + 9}] [expr {$y + 9}]]
if {[catch {draw_revision_wires} message]} {
    puts "stopped on an M2 obstruction over bit $bit's partner: $message"
    incr stopped
} else {
    puts "FAIL: not stopped on an M2 obstruction over bit $bit's partner"
}
odb::dbObstruction_destroy $obstruction

# ROUTED TOP
if {[catch {draw_revision_wires} message]} {
    error "the drawing fails on the routed top: $message"
}
foreach line $bits {
    lassign [bit_cells $line] bit tie partner net
    if {[catch {move_revision_via $net $tie $partner} message]} {
        error "bit $bit's via does not move after the drawing: $message"
    }
}

if {$stopped != 2} {
    error "the revision wires missed [expr {2 - $stopped}] of 2 planted faults"
}
puts "REVISION WIRE FAULTS PASS"
