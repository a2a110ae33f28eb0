# SPARE MODULES
# Modules go in before the placer runs, so that placement flows around them.
# A grid point with no free slot of two rows within $spare_snap um is
# dropped, and free rows still beyond $spare_reach um of every module then
# get modules of their own up to $spare_max_modules, beyond which they are
# blocked for placement. Every later stage checks the spares against
# spares.lst before it saves.

proc spare_master {kind} {
    global spare_flavor
    return ${kind}_ASAP7_75t_$spare_flavor
}

# Free row spans at each row height, in database units: {y {orient spans}}.
# Modules keep out of soft blockages too, but cells can still be placed there
# (the tree builder puts buffers in them), so the reach is measured over
# them.
proc spare_free_rows {{soft 1}} {
    global macro_halo spare_keep_clear
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set levels [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {![dict exists $levels $y]} {
            dict set levels $y [list [$row getOrient] {}]
        }
        lassign [dict get $levels $y] orient spans
        lappend spans [list [$box xMin] [$box xMax]]
        dict set levels $y [list $orient [lsort -integer -index 0 $spans]]
    }
    # Obstacles: every placed instance (macros with their halo), hard and
    # soft blockages, and the boxes of $spare_keep_clear.
    set obstacles {}
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        if {!$soft && [$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $spare_keep_clear {
        lappend obstacles [lmap value $box { expr {round($value * $dbu)} }]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        dict for {y level} $levels {
            if {$y + $height <= $y0 || $y >= $y1} continue
            lassign $level orient spans
            dict set levels $y [list $orient [spare_cut $spans $x0 $x1]]
        }
    }
    return $levels
}

proc spare_cut {spans x0 x1} {
    set out {}
    foreach span $spans {
        lassign $span a b
        if {$b <= $x0 || $a >= $x1} {
            lappend out $span
            continue
        }
        if {$a < $x0} { lappend out [list $a $x0] }
        if {$b > $x1} { lappend out [list $x1 $b] }
    }
    return $out
}

proc spare_intersect {left right} {
    set out {}
    foreach l $left {
        foreach r $right {
            set a [expr {max([lindex $l 0], [lindex $r 0])}]
            set b [expr {min([lindex $l 1], [lindex $r 1])}]
            if {$b > $a} { lappend out [list $a $b] }
        }
    }
    return $out
}

# The module's row widths in database units.
proc spare_row_widths {} {
    global spare_rows
    set db [ord::get_db]
    set widths {}
    foreach kinds $spare_rows {
        set width 0
        foreach kind $kinds {
            incr width [[$db findMaster [spare_master $kind]] getWidth]
        }
        lappend widths $width
    }
    return $widths
}

# The best free slot for a module centred near (x, y), in database units:
# {cost x ys} or {} when none lies within $search um.
proc spare_slot {levels x y search} {
    global spare_rows
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set origin [[[lindex [$block getRows] 0] getBBox] xMin]
    set width [tcl::mathfunc::max {*}[spare_row_widths]]
    set count [llength $spare_rows]
    set search [expr {round($search * $dbu)}]
    set best {}
    foreach y0 [lsort -integer [dict keys $levels]] {
        set middle [expr {$y0 + $count * $height / 2}]
        if {abs($middle - $y) > $search} continue
        set spans [lindex [dict get $levels $y0] 1]
        set ys [list $y0]
        for {set k 1} {$k < $count} {incr k} {
            set next [expr {$y0 + $k * $height}]
            if {![dict exists $levels $next]} {
                set spans {}
                break
            }
            set spans [spare_intersect $spans [lindex [dict get $levels $next] 1]]
            lappend ys $next
        }
        foreach span $spans {
            lassign $span a b
            # Site-aligned starts that keep the module inside the span.
            set low [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$origin + (($b - $width - $origin) / $site_width) * $site_width}]
            if {$high < $low} continue
            set want [expr {$x - $width / 2}]
            set start [expr {$origin + round(double($want - $origin) / $site_width) * $site_width}]
            set start [expr {min(max($start, $low), $high)}]
            set cost [expr {abs($start + $width / 2 - $x) + abs($middle - $y)}]
            if {$cost <= $search && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $start $ys]
            }
        }
    }
    return $best
}

# Places module number $index at the slot, takes its span from the free
# rows, and returns its box {x0 y0 x1 y1} in database units.
proc spare_place_module {levels_name index slot} {
    global spare_rows spare_clock
    upvar 1 $levels_name levels
    set block [ord::get_db_block]
    set clock [[$block findBTerm $spare_clock] getNet]
    set db [ord::get_db]
    lassign $slot cost start ys
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set module [format "spare_m%02d" $index]
    set low [odb::dbNet_create $block ${module}_lo]
    set high [odb::dbNet_create $block ${module}_hi]
    foreach net [list $low $high] {
        $net setSigType SIGNAL
    }
    set number 0
    set width_max 0
    set row_index -1
    foreach kinds $spare_rows y $ys {
        incr row_index
        set orient [lindex [dict get $levels $y] 0]
        set tie [expr {$row_index == 1 ? $high : $low}]
        set x $start
        foreach kind $kinds {
            set name [format "%s_%02d_%s" $module $number $kind]
            set inst [odb::dbInst_create $block [$db findMaster [spare_master $kind]] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                    continue
                }
                if {$kind eq "TIELOx1"} {
                    $iterm connect $low
                } elseif {$kind eq "TIEHIx1"} {
                    $iterm connect $high
                } elseif {[$iterm getIoType] eq "INPUT"} {
                    $iterm connect $tie
                }
            }
            # The tree builder must reach a flop's clock pin, so a flop
            # becomes dont_touch only once the tree is built (cts.tcl).
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            incr x [[$inst getMaster] getWidth]
            incr number
        }
        set width_max [expr {max($width_max, $x - $start)}]
        lassign [dict get $levels $y] orient spans
        dict set levels $y [list $orient [spare_cut $spans $start $x]]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    set box [list $start [lindex $ys 0] [expr {$start + $width_max}] [expr {[lindex $ys end] + $height}]]

    # Tie wiring stays below these layers, so that taking a spare input
    # changes only the lowest masks.
    set tech [$db getTech]
    set halo [expr {round($::spare_blocked_halo * [$block getDbUnitsPerMicron])}]
    lassign $box x0 y0 x1 y1
    foreach layer $::spare_blocked_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            $x0 [expr {$y0 - $halo}] $x1 [expr {$y1 + $halo}]
    }
    return $box
}

# Manhattan distance from a point to a box, all in database units.
proc spare_box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# Sample points of the free row area: every $step um along every $every-th
# row.
proc spare_samples {levels step {every 4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set stride [expr {round($step * $dbu)}]
    set points {}
    set k 0
    foreach y [lsort -integer [dict keys $levels]] {
        if {[incr k] % $every} continue
        foreach span [lindex [dict get $levels $y] 1] {
            lassign $span a b
            for {set x [expr {$a + $stride / 2}]} {$x < $b} {incr x $stride} {
                lappend points [list $x [expr {$y + $height / 2}]]
            }
        }
    }
    return $points
}

proc insert_spares {} {
    global spare_grid spare_dense spare_reach spare_snap spare_search spare_max_modules build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set levels [spare_free_rows]
    set reach_levels [spare_free_rows 0]
    set core [$block getCoreArea]

    # Grid points: the level's grid, then the finer grids of the dense boxes
    # (points of the coarse grid inside a dense box give way to it).
    set points {}
    lassign $spare_grid pitch_x pitch_y first_x first_y
    # A level may name its columns instead of a pitch.
    if {[info exists ::spare_columns]} {
        set columns $::spare_columns
    } else {
        set columns {}
        for {set x $first_x} {$x * $dbu < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
            lappend columns $x
        }
    }
    for {set y $first_y} {$y * $dbu < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
        foreach x $columns {
            set inside 0
            foreach dense $spare_dense {
                lassign $dense x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
            }
            if {!$inside} { lappend points [list $x $y grid] }
        }
    }
    foreach dense $spare_dense {
        lassign $dense x0 y0 x1 y1 dense_x dense_y
        for {set y [expr {$y0 + $dense_y / 2.0}]} {$y < $y1} {set y [expr {$y + $dense_y}]} {
            for {set x [expr {$x0 + $dense_x / 2.0}]} {$x < $x1} {set x [expr {$x + $dense_x}]} {
                lappend points [list $x $y dense]
            }
        }
    }
    set boxes {}
    set index 0
    set kinds [dict create grid 0 dense 0 reach 0]
    foreach point $points {
        lassign $point x y kind
        # A point off the free area by more than $spare_snap is dropped.
        set slot [spare_slot $levels [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $spare_snap]
        if {$slot eq ""} continue
        lappend boxes [spare_place_module levels $index $slot]
        dict incr kinds $kind
        incr index
    }

    # Free area further than the reach from every module gets a module: of
    # the points within the reach of the furthest sample, the one whose
    # reach takes in the most uncovered samples.
    set reach [expr {round($spare_reach * $dbu)}]
    set coarse [spare_samples $reach_levels 2.0 8]
    for {set round 0} {$round < 200} {incr round} {
        set worst -1
        set worst_point {}
        set uncovered {}
        foreach point $coarse {
            lassign $point x y
            set near Inf
            foreach box $boxes {
                set near [expr {min($near, [spare_box_distance $x $y $box])}]
                if {$near <= $reach} break
            }
            if {$near > $reach} {
                lappend uncovered $point
            }
            if {$near > $worst} {
                set worst $near
                set worst_point $point
            }
        }
        if {$worst <= $reach || $index >= $spare_max_modules} break
        lassign $worst_point wx wy
        set best_count -1
        set best_point $worst_point
        foreach candidate $uncovered {
            lassign $candidate cx cy
            if {abs($cx - $wx) + abs($cy - $wy) > $reach} continue
            set count 0
            foreach point $uncovered {
                lassign $point x y
                if {abs($x - $cx) + abs($y - $cy) <= $reach} { incr count }
            }
            if {$count > $best_count} {
                set best_count $count
                set best_point $candidate
            }
        }
        lassign $best_point x y
        set slot [spare_slot $levels $x $y $spare_search]
        if {$slot eq ""} {
            error [format "spares: no free slot near %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        lappend boxes [spare_place_module levels $index $slot]
        dict incr kinds reach
        incr index
    }
    # What free row area is still beyond the reach, found exactly row by
    # row, becomes a placement blockage, so that no cell is placed there.
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set blocked 0.0
    set blockages 0
    dict for {y level} $reach_levels {
        set covered {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set dy [expr {$y + $height <= $y0 ? $y0 - ($y + $height) : ($y >= $y1 ? $y - $y1 : 0)}]
            if {$dy > $reach} continue
            lappend covered [list [expr {$x0 - ($reach - $dy)}] [expr {$x1 + ($reach - $dy)}]]
        }
        set open [lindex $level 1]
        foreach span $covered {
            set open [spare_cut $open {*}$span]
        }
        foreach span $open {
            lassign $span a b
            odb::dbBlockage_create $block $a $y $b [expr {$y + $height}]
            set blocked [expr {$blocked + double($b - $a) * $height / $dbu / $dbu}]
            incr blockages
        }
    }
    puts [format "spares: %d modules (grid %d, dense %d, reach %d), %.1f um2 of free rows beyond reach blocked in %d boxes" \
        $index [dict get $kinds grid] [dict get $kinds dense] [dict get $kinds reach] $blocked $blockages]
    spare_write_list $build_dir/spares.lst
}

# One line a spare cell: name master x y orient, then pin=net for each
# signal pin.
proc spare_write_list {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    foreach inst [lsort -command spare_compare [$block getInsts]] {
        if {![string match spare_m* [$inst getName]]} continue
        set line [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend line CLK=@clock
                continue
            }
            lappend line [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        puts $out $line
    }
    close $out
}

proc spare_compare {a b} {
    string compare [$a getName] [$b getName]
}

# A spare flop's clock pin stays on the clock port's net or on an ungated
# leaf of its tree, whose driver is a tree buffer.
proc spare_on_clock {net} {
    global spare_clock cts_buffers
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $spare_clock} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $cts_buffers} {
            return 1
        }
    }
    return 0
}

# Stops the stage when a spare is missing, moved, resized, not fixed, not
# dont_touch or connected to anything but its module's tie cells, or when a
# spare net carries another cell or a port.
proc check_spares {stage} {
    global build_dir
    set list_file $build_dir/spares.lst
    if {[info exists ::env(SPARE_LIST)]} {
        set list_file $::env(SPARE_LIST)
    }
    if {![file exists $list_file]} {
        error "spares: $list_file is missing"
    }
    # A change that uses spares lists them in SPARE_USED. They keep their
    # place and master, and their pins may take the change's nets.
    set used [dict create]
    if {[info exists ::env(SPARE_USED)]} {
        set in [open $::env(SPARE_USED) r]
        foreach name [split [read $in]] {
            dict set used $name 1
        }
        close $in
    }
    set block [ord::get_db_block]
    set faults {}
    set count 0
    set listed [dict create]
    set in [open $list_file r]
    while {[gets $in line] >= 0} {
        set pins [lassign $line name master x y orient]
        dict set listed $name 1
        incr count
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is now [[$inst getMaster] getName]"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend faults "$name moved to [$inst getLocation] [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is no longer fixed"
        }
        set flop [[$inst getMaster] isSequential]
        if {![$inst isDoNotTouch] && (!$flop || $stage ni {scan pdn global place})} {
            lappend faults "$name is not dont_touch"
        }
        if {[dict exists $used $name]} continue
        foreach pin $pins {
            lassign [split $pin =] pin_name net_name
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            if {$net_name eq "@clock"} {
                if {![spare_on_clock $net]} {
                    lappend faults "$name/$pin_name is off the clock"
                }
                continue
            }
            set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {$now ne $net_name} {
                lappend faults "$name/$pin_name is on $now, not $net_name"
            }
        }
    }
    close $in
    foreach inst [$block getInsts] {
        if {[string match spare_m* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            lappend faults "[$inst getName] is not a listed spare"
        }
    }
    foreach net [$block getNets] {
        if {![string match spare_m* [$net getName]]} continue
        regexp {^(spare_m\d+)_} [$net getName] -> module
        foreach iterm [$net getITerms] {
            if {[dict exists $used [[$iterm getInst] getName]]} continue
            if {![string match ${module}_* [[$iterm getInst] getName]]} {
                lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend faults "[$net getName] reaches a port"
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "spares: $fault"
        }
        error "spares: [llength $faults] faults after stage $stage"
    }
    puts "spares: $count spare cells unchanged after stage $stage"
}

# REVISION TIE CELLS
# Each bit of REVISION's minor number comes from a tie cell that the RTL
# instantiates. A partner of the other value stands beside it with its
# output open, so a metal-only release moves the bit's net from one to the
# other. M3 is blocked over each pair, so the bit's wire leaves the pair on
# M2, and the finish stage draws that wire over both pins, so the move
# changes V1 alone.
proc place_revision_ties {} {
    global revision_ties revision_place revision_pitch revision_blocked_layers build_dir
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tech [$db getTech]
    set dbu [$block getDbUnitsPerMicron]

    set ties [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $revision_ties [$inst getName] -> bit]} {
            dict set ties $bit $inst
        }
    }
    if {[lsort -integer [dict keys $ties]] ne {0 1 2 3 4 5 6 7}} {
        error "revision: tie cells for bits [lsort -integer [dict keys $ties]], 0 to 7 wanted"
    }

    # PLACE
    # One row, bit 0 to the west, nearest the configuration registers.
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set origin [[$row getBBox] xMin]
    set pitch [expr {round($revision_pitch * $dbu)}]
    set pair 0
    dict for {bit inst} $ties {
        set pair [expr {max($pair, 2 * [[$inst getMaster] getWidth])}]
    }
    set width [expr {7 * $pitch + $pair}]
    lassign [lmap value $revision_place { expr {round($value * $dbu)} }] target_x target_y
    set best {}
    dict for {y level} [spare_free_rows] {
        lassign $level orient spans
        foreach span $spans {
            lassign $span a b
            set low [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$origin + (($b - $width - $origin) / $site_width) * $site_width}]
            if {$high < $low} continue
            set start [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site_width) * $site_width}]
            set start [expr {min(max($start, $low), $high)}]
            set cost [expr {abs($start + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $start $y $orient]
            }
        }
    }
    if {$best eq ""} {
        error "revision: no free row span of [expr {$width / double($dbu)}] um"
    }
    lassign $best cost start y orient
    set half_width [expr {[[$tech findLayer M2] getWidth] / 2}]

    set out [open $build_dir/revision.lst w]
    foreach bit {0 1 2 3 4 5 6 7} {
        set tie [dict get $ties $bit]
        set master [[$tie getMaster] getName]
        if {[string match TIEHI* $master]} {
            set other [string map {TIEHI TIELO} $master]
        } else {
            set other [string map {TIELO TIEHI} $master]
        }
        set partner [odb::dbInst_create $block [$db findMaster $other] revision_partner_$bit]
        set x [expr {$start + $bit * $pitch}]
        foreach inst [list $tie $partner] {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        foreach layer $revision_blocked_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$start + $bit * $pitch}] $y $x [expr {$y + $height}]
        }
        # Each pin reaches an M2 track that the other does not. Over the
        # pair those tracks are blocked, so the bit's wire runs on a track
        # that both pins reach and the move keeps it.
        foreach track [revision_unshared_tracks $tie $partner $y $height $orient] {
            odb::dbObstruction_create $block [$tech findLayer M2] \
                [expr {$start + $bit * $pitch}] [expr {$track - $half_width}] $x [expr {$track + $half_width}]
        }
        set net [revision_output_net $tie]
        if {$net eq "NULL"} {
            error "revision: [$tie getName] drives no net"
        }
        $net setDoNotTouch 1
        puts $out [join [list $bit [$tie getName] $master [$partner getName] $other $orient \
            {*}[$tie getLocation] {*}[$partner getLocation] [$net getName] [revision_value $master]]]
    }
    close $out
    puts [format "revision: 8 tie pairs at %.3f %.3f um" [expr {$start / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The M2 tracks of the row at y that one output pin of the pair reaches and
# the other does not, leaving out those beside the rails.
proc revision_unshared_tracks {tie partner y height orient} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block findTrackGrid [$tech findLayer M2]]
    set half_width [expr {[[$tech findLayer M2] getWidth] / 2}]
    set spans {}
    foreach inst [list $tie $partner] {
        set low Inf
        set high -Inf
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M1"} continue
                    if {$orient eq "R0"} {
                        set box_low [$box yMin]
                        set box_high [$box yMax]
                    } elseif {$orient eq "MX"} {
                        set box_low [expr {$height - [$box yMax]}]
                        set box_high [expr {$height - [$box yMin]}]
                    } else {
                        error "revision: row orientation $orient"
                    }
                    set low [expr {min($low, $y + $box_low)}]
                    set high [expr {max($high, $y + $box_high)}]
                }
            }
        }
        lappend spans [list $low $high]
    }
    set tracks {}
    foreach track [$grid getGridY] {
        if {$track - $half_width < $y + 2 * $half_width || $track + $half_width > $y + $height - 2 * $half_width} continue
        set reached 0
        foreach span $spans {
            lassign $span low high
            if {$track - $half_width >= $low && $track + $half_width <= $high} {
                incr reached
            }
        }
        if {$reached == 1} {
            lappend tracks $track
        }
    }
    return $tracks
}

proc revision_value {master} {
    return [expr {[string match TIEHI* $master] ? 1 : 0}]
}

# The net on a tie cell's output that reaches another pin, or NULL.
proc revision_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return $net
        }
    }
    return NULL
}

# Stops the stage when a revision cell is missing, moved, turned, resized,
# no longer fixed or dont_touch, when a bit's net is not driven by exactly
# one cell of its pair, and when the bits do not read the minor number: the
# floorplan's, or REVISION_EXPECT where a change sets another.
proc check_revision_ties {stage} {
    global build_dir
    set list_file $build_dir/revision.lst
    if {[info exists ::env(REVISION_LIST)]} {
        set list_file $::env(REVISION_LIST)
    }
    if {![file exists $list_file]} {
        error "revision: $list_file is missing"
    }
    set block [ord::get_db_block]
    set faults {}
    set minor 0
    set wanted {}
    set in [open $list_file r]
    while {[gets $in line] >= 0} {
        lassign [split $line] bit tie_name tie_master partner_name partner_master orient \
            tie_x tie_y partner_x partner_y net_name value
        set minor [expr {$minor | $value << $bit}]
        dict set wanted $bit [list $tie_name $tie_master $tie_x $tie_y $partner_name $partner_master \
            $partner_x $partner_y $orient $net_name]
    }
    close $in
    if {[dict size $wanted] != 8} {
        error "revision: $list_file lists [dict size $wanted] bits, 8 wanted"
    }
    if {[info exists ::env(REVISION_EXPECT)]} {
        set minor [expr {$::env(REVISION_EXPECT)}]
    }
    dict for {bit entry} $wanted {
        lassign $entry tie_name tie_master tie_x tie_y partner_name partner_master partner_x partner_y orient net_name
        set drivers {}
        foreach name [list $tie_name $partner_name] master [list $tie_master $partner_master] \
            x [list $tie_x $partner_x] y [list $tie_y $partner_y] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is missing"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend faults "$name is now [[$inst getMaster] getName]"
            }
            if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
                lappend faults "$name is no longer fixed and dont_touch"
            }
            if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
                lappend faults "$name moved to [$inst getLocation] [$inst getOrient]"
            }
            set net [revision_output_net $inst]
            if {$net eq "NULL"} continue
            if {[$net getName] ne $net_name} {
                lappend faults "$name drives [$net getName], not bit $bit's net $net_name"
            }
            lappend drivers [revision_value $master]
        }
        if {[llength $drivers] != 1} {
            lappend faults "bit $bit is driven by [llength $drivers] cells of its pair"
        } elseif {[lindex $drivers 0] != ($minor >> $bit & 1)} {
            lappend faults "bit $bit reads [lindex $drivers 0], the minor number [format 0x%02x $minor] wants [expr {$minor >> $bit & 1}]"
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "revision: $fault"
        }
        error "revision: [llength $faults] faults after stage $stage"
    }
    puts "revision: the tie pairs hold minor number [format 0x%02x $minor] after stage $stage"
}

# REVISION WIRES
# Each bit's M2 wire is drawn over both pins of its pair on the track of the
# bit's VIA12, so a later move takes that via to the partner's pin and
# leaves every wire as it is. The router reaches a pin only at the access
# points that it chose for the cell, so it cannot be left to make the move.

# A net's wire as paths {layer type items}, each item being {point x y},
# {point x y ext}, {via name} or {rect dx0 dy0 dx1 dy1}.
proc revision_wire_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne ""} {
                lappend paths $path
            }
            set path [list [[$decoder getLayer] getName] [$decoder getWireType] {}]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lset path 2 end+1 [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lset path 2 end+1 [list point {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset path 2 end+1 [list via [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lset path 2 end+1 [list rect {*}[$decoder getRect]]
        } else {
            error "revision: [$net getName] has a wire item of kind $op, which the drawing does not take"
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }
    return $paths
}

proc revision_write_paths {net paths} {
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $paths {
        lassign $path layer type items
        $encoder newPath [$tech findLayer $layer] $type
        foreach item $items {
            set values [lassign $item kind]
            switch $kind {
                point { $encoder addPoint {*}$values }
                via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
                rect { $encoder addRect {*}$values }
            }
        }
    }
    $encoder end
}

# The M2 boxes of a net's wire {x0 y0 x1 y1}.
proc revision_m2_boxes {net} {
    set tech [[ord::get_db] getTech]
    set half [expr {[[$tech findLayer M2] getWidth] / 2}]
    set boxes {}
    foreach path [revision_wire_paths $net] {
        lassign $path layer type items
        set points {}
        set last {}
        foreach item $items {
            set values [lassign $item kind]
            if {$kind eq "point"} {
                lassign $values x y ext
                if {$ext eq ""} {
                    set ext $half
                }
                lappend points [list $x $y $ext]
                set last [list $x $y]
            } elseif {$kind eq "via"} {
                lassign $last x y
                foreach box [[$tech findVia [lindex $values 0]] getBoxes] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {$kind eq "rect" && $layer eq "M2"} {
                lassign $last x y
                lassign $values dx0 dy0 dx1 dy1
                lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
        if {$layer ne "M2"} continue
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            lassign $a ax ay aext
            lassign $b bx by bext
            if {$ay == $by} {
                lappend boxes [list [expr {min($ax, $bx) - ($ax < $bx ? $aext : $bext)}] [expr {$ay - $half}] \
                    [expr {max($ax, $bx) + ($ax < $bx ? $bext : $aext)}] [expr {$ay + $half}]]
            } else {
                lappend boxes [list [expr {$ax - $half}] [expr {min($ay, $by) - ($ay < $by ? $aext : $bext)}] \
                    [expr {$ax + $half}] [expr {max($ay, $by) + ($ay < $by ? $bext : $aext)}]]
            }
        }
    }
    return $boxes
}

# The output pin's M1 boxes of a revision cell, placed.
proc revision_pin_boxes {inst} {
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M1"} continue
                switch [$inst getOrient] {
                    R0 { set low [$box yMin]; set high [$box yMax] }
                    MX { set low [expr {$height - [$box yMax]}]; set high [expr {$height - [$box yMin]}] }
                    default { error "revision: [$inst getName] is turned [$inst getOrient]" }
                }
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $low}] [expr {$x + [$box xMax]}] [expr {$y + $high}]]
            }
        }
    }
    return $boxes
}

# The x centre of the pin's upright bar that takes a VIA12 on the track at
# y, or "" when none does.
proc revision_bar_x {inst y} {
    set via [[[ord::get_db] getTech] findVia VIA12]
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M1"} {
            set pad_x [expr {[$box xMax] - [$box xMin]}]
            set pad_low [$box yMin]
            set pad_high [$box yMax]
        }
    }
    foreach box [revision_pin_boxes $inst] {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 >= $pad_x && $y0 <= $y + $pad_low && $y1 >= $y + $pad_high && $y1 - $y0 > $x1 - $x0} {
            return [expr {($x0 + $x1) / 2}]
        }
    }
    return ""
}

# The index of the VIA12 path that lands on a cell's output pin.
proc revision_pin_via {paths inst} {
    set index -1
    foreach path $paths {
        incr index
        lassign $path layer type items
        if {$layer ne "M1" || [llength $items] != 2} continue
        lassign $items point via
        if {[lindex $via 0] ne "via" || [lindex $via 1] ne "VIA12"} continue
        lassign $point kind x y
        foreach box [revision_pin_boxes $inst] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return $index
            }
        }
    }
    return -1
}

# The half width of VIA12's M2 pad, which every drawn wire covers at both
# pins.
proc revision_pad_half {} {
    foreach box [[[[ord::get_db] getTech] findVia VIA12] getBoxes] {
        if {[[$box getTechLayer] getName] eq "M2"} {
            return [expr {[$box xMax]}]
        }
    }
}

# Whether the net's own M2 covers the box.
proc revision_covered {net x0 y0 x1 y1} {
    set spans {}
    foreach box [revision_m2_boxes $net] {
        lassign $box a0 b0 a1 b1
        if {$b0 <= $y0 && $b1 >= $y1 && $a1 > $x0 && $a0 < $x1} {
            lappend spans [list $a0 $a1]
        }
    }
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {$a > $reach} break
        set reach [expr {max($reach, $b)}]
    }
    return [expr {$reach >= $x1}]
}

# Other nets' M2 and M2 obstructions that touch the box.
proc revision_m2_neighbours {net x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set found {}
    foreach other [$block getNets] {
        if {$other eq $net} continue
        set wire [$other getWire]
        if {$wire ne "NULL"} {
            set bbox [$wire getBBox]
            if {$bbox ne "NULL" && [$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
                foreach box [revision_m2_boxes $other] {
                    lassign $box a0 b0 a1 b1
                    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                        lappend found [$other getName]
                    }
                }
            }
        }
        foreach swire [$other getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M2"} continue
                if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
                    lappend found [$other getName]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M2"} continue
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found obstruction
        }
    }
    return [lsort -unique $found]
}

# Runs at the end of the top's layout, after the last routing. Every bit's
# M2 wire gets a segment over both pins on the track of its VIA12, reaching
# past each pin by the via's M2 pad. The stage stops when a partner's pin
# does not take a via on that track, or when another net or an obstruction
# lies on the track or within spacing of the new segment.
proc draw_revision_wires {} {
    global build_dir
    set list_file $build_dir/revision.lst
    if {[info exists ::env(REVISION_LIST)]} {
        set list_file $::env(REVISION_LIST)
    }
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set m2 [$tech findLayer M2]
    set half [expr {[$m2 getWidth] / 2}]
    set spacing [$m2 getSpacing]
    # End-to-end spacing of M2 in the kit's rules, beyond the LEF's plain
    # spacing, keeps another wire's end clear of the new segment's.
    set end_spacing 31
    set pad [revision_pad_half]
    set in [open $list_file r]
    set drawn 0
    while {[gets $in line] >= 0} {
        lassign [split $line] bit tie_name tie_master partner_name partner_master orient \
            tie_x tie_y partner_x partner_y net_name value
        set net [$block findNet $net_name]
        set cells [list [$block findInst $tie_name] [$block findInst $partner_name]]
        set driver [lindex $cells [expr {[revision_output_net [lindex $cells 0]] eq "NULL"}]]
        set other [lindex $cells [expr {[lindex $cells 0] eq $driver}]]
        set paths [revision_wire_paths $net]
        set index [revision_pin_via $paths $driver]
        if {$index < 0} {
            error "revision: bit $bit has no VIA12 on [$driver getName]"
        }
        lassign [lindex $paths $index 2 0] kind x y
        set other_x [revision_bar_x $other $y]
        if {$other_x eq ""} {
            error "revision: bit $bit's track [expr {$y / 1000.0}] um takes no via on [$other getName]"
        }
        set x0 [expr {min($x, $other_x) - $pad}]
        set x1 [expr {max($x, $other_x) + $pad}]
        set near [revision_m2_neighbours $net [expr {$x0 - $end_spacing}] [expr {$y - $half - $spacing + 1}] \
            [expr {$x1 + $end_spacing}] [expr {$y + $half + $spacing - 1}]]
        if {[llength $near]} {
            error "revision: bit $bit's segment at [expr {$y / 1000.0}] um meets [join $near {, }]"
        }
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $m2 ROUTED
        $encoder addPoint [expr {$x0 + $half}] $y
        $encoder addPoint [expr {$x1 - $half}] $y
        $encoder end
        if {![revision_covered $net $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]} {
            error "revision: bit $bit's drawn segment does not cover both pins"
        }
        incr drawn
    }
    close $in
    puts "revision: $drawn bit wires drawn over both pins of their pairs"
}

# Moves a bit's VIA12 from one cell's pin to the other's on the same track,
# after the pins have changed net. The bit's M2 must already cover the new
# via's pad, so that no wire changes.
proc move_revision_via {net from to} {
    set paths [revision_wire_paths $net]
    set index [revision_pin_via $paths $from]
    if {$index < 0} {
        error "revision: [$net getName] has no VIA12 on [$from getName]"
    }
    lassign [lindex $paths $index 2 0] kind x y
    set new_x [revision_bar_x $to $y]
    if {$new_x eq ""} {
        error "revision: [$to getName] takes no via on the track at [expr {$y / 1000.0}] um"
    }
    set pad [revision_pad_half]
    set half [expr {[[[[ord::get_db] getTech] findLayer M2] getWidth] / 2}]
    if {![revision_covered $net [expr {$new_x - $pad}] [expr {$y - $half}] [expr {$new_x + $pad}] [expr {$y + $half}]]} {
        error "revision: [$net getName] has no M2 over [$to getName], so the move would change M2"
    }
    lset paths $index 2 0 [list point $new_x $y]
    revision_write_paths $net $paths
}
