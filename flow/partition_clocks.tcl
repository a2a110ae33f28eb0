# PARTITION CLOCK BALANCE
# The tree builder balances a partition's clock pin by the latest register
# inside it (the model's max_clock_tree_path), while the partition's port
# budgets count from the mean clock arrival at its registers. The slices'
# registers were therefore clocked about 85 ps before the top registers that
# meet their ports, and that skew came on top of every budget (the run
# record "Release 1.1" gives the figures). Here, after the tree is built and
# before any repair, delay cells in front of each partition's clock pin
# bring the mean arrival at its registers, the pin's arrival plus the mean
# latency inside that its views give, up to the mean arrival at the top
# registers beside its ports. A partition that is clocked late already gets
# nothing, and the report says so. The mean latency inside is read by
# read_partition_latency of partition_budgets.tcl.

# The partition registers that exchange data with the top stand this far
# from the mean over all its registers (the views' .ports file, in ps), and
# the balance counts from them rather than from the mean, which moved 9.5
# ps at the fast corner between two slice layouts while the read data
# registers' clock to output did not.
proc read_port_offsets {file} {
    set channel [open $file]
    set offsets [dict create]
    foreach line [split [read $channel] \n] {
        if {[regexp {^offset ([-0-9.]+) } $line -> value]} {
            dict set offsets all $value
        } elseif {[regexp {^group (\S+) (input|output) (\d+) ([-0-9.]+)$} $line -> bus direction count value]} {
            dict set offsets "$bus $direction" $value
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "$file: unparsed line: $line"
        }
    }
    close $channel
    if {![dict exists $offsets all]} {
        error "$file holds no offset"
    }
    return $offsets
}

# Arrival of the rising clock edge at a pin, given by name, at the slow
# corner unless told, and midway between early and late, as the port budgets
# count it.
proc mid_clock_arrival {pin {corner slow}} {
    set scene {}
    if {[llength $::loaded_corners] > 1} {
        set scene [list -scene $corner]
    }
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# The clock pin names of the top registers that a partition's ports meet: those
# that its outputs reach and those that reach its inputs.
proc port_register_clocks {instance} {
    set cell [get_cells $instance]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clocks {}
    foreach pin [concat [get_fanout -from $outputs -endpoints_only] [get_fanin -to $inputs -startpoints_only]] {
        set register [get_cells -quiet -of_objects $pin]
        if {$register eq "" || [get_full_name $register] eq $instance} continue
        set clock [get_pins -quiet -of_objects $register -filter "name == CLK"]
        if {$clock eq ""} continue
        dict set clocks [get_full_name $clock] $clock
    }
    if {![dict size $clocks]} {
        error "no top register meets the ports of $instance"
    }
    return [dict keys $clocks]
}

# Returns the report lines, one for each partition instance.
proc balance_partition_clocks {} {
    global partition_clock_levels partition_clock_cell partition_clock_tolerance partition_clock_lag \
        partition_clock_limit build_dir
    set views [file dirname $build_dir]/views
    set lines {}
    foreach {instance level} $partition_clock_levels {
        set offsets [read_port_offsets $views/fsc_${level}_slow.ports]
        set inside [expr {[read_partition_latency $views/fsc_${level}_slow.latency] + [dict get $offsets all]}]
        set side 0.0
        set registers [port_register_clocks $instance]
        foreach clock $registers {
            set side [expr {$side + [mid_clock_arrival $clock]}]
        }
        set side [expr {$side / [llength $registers]}]
        set pin $instance/clk
        set before [expr {[mid_clock_arrival $pin] + $inside}]
        # Cells go in while the registers are early by more than half the
        # last cell's delay (at first, by more than the tolerance).
        set cells {}
        set half $partition_clock_tolerance
        set gap [expr {$side - $before}]
        while {$gap > $half} {
            if {[llength $cells] >= $partition_clock_limit} {
                error "$instance: $partition_clock_limit delay cells leave its registers\
                    [format %.1f $gap] ps early"
            }
            set index [llength $cells]
            lappend cells [insert_buffer -buffer_cell $partition_clock_cell -load_pins $pin \
                -buffer_name ${instance}_clock_delay$index -net_name ${instance}_clock_delay$index]
            estimate_parasitics -placement
            set last $gap
            set gap [expr {$side - [mid_clock_arrival $pin] - $inside}]
            set half [expr {($last - $gap) / 2.0}]
        }
        # FAST CORNER
        # The partition's tree and the top's scale apart between corners, so
        # a balance at the slow corner can leave the top registers late at
        # the fast one, where the read data outputs then need hold cells.
        # Cells go on while they lower the port groups' hold exposure there
        # and keep the partition within partition_clock_lag of the top
        # registers at the slow corner.
        set exposure [port_group_exposure $instance $level]
        set exposure_before $exposure
        while {[llength $cells] < $partition_clock_limit} {
            set index [llength $cells]
            set cell [insert_buffer -buffer_cell $partition_clock_cell -load_pins $pin \
                -buffer_name ${instance}_clock_delay$index -net_name ${instance}_clock_delay$index]
            estimate_parasitics -placement
            set lag [expr {[mid_clock_arrival $pin] + $inside - $side}]
            set trial [port_group_exposure $instance $level]
            if {$trial >= $exposure || $lag > $partition_clock_lag} {
                remove_clock_delay $cell $pin
                estimate_parasitics -placement
                break
            }
            lappend cells $cell
            set exposure $trial
        }
        set after [expr {[mid_clock_arrival $pin] + $inside}]
        lappend lines [format "%-9s fast-corner hold exposure %.0f -> %.0f bit ps" $instance $exposure_before $exposure]
        foreach cell $cells {
            set_dont_touch $cell
        }
        lappend lines [format "%-9s top registers %4d at %6.1f ps; port registers inside %6.1f ps; partition registers %6.1f -> %6.1f ps; %d delay cells" \
            $instance [llength $registers] $side $inside $before $after [llength $cells]]
    }
    return $lines
}

# Hold exposure of a partition's port groups at the fast corner, in bit ps:
# the top registers' lateness against the partition's registers on output
# groups and their earliness on input groups, each by its bit count.
proc port_group_exposure {instance level} {
    set exposure 0.0
    foreach line [port_group_offsets $instance $level fast] {
        lassign $line bus direction count top partition
        set lag [expr {$top - $partition}]
        if {$direction eq "output"} {
            set exposure [expr {$exposure + $count * max(0.0, $lag)}]
        } else {
            set exposure [expr {$exposure + $count * max(0.0, -$lag)}]
        }
    }
    return $exposure
}

# Takes out the last delay cell in front of a partition's clock pin.
proc remove_clock_delay {cell pin} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set block [ord::get_db_block]
    set load [$block findITerm $pin]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# {bus direction registers top partition} for each port group of a
# partition at one corner: the mean arrival at the top registers across the
# group and at the partition's registers on it.
proc port_group_offsets {instance level corner} {
    global build_dir
    set views [file dirname $build_dir]/views
    set offsets [read_port_offsets $views/fsc_${level}_$corner.ports]
    set inside [read_partition_latency $views/fsc_${level}_$corner.latency]
    set pin_arrival [mid_clock_arrival $instance/clk $corner]
    set found {}
    dict for {key offset} $offsets {
        if {$key eq "all"} continue
        lassign $key bus direction
        set pins [get_pins -quiet $instance/$bus]
        if {$pins eq ""} {
            set pins [get_pins -quiet $instance/$bus\[*\]]
        }
        if {$pins eq ""} continue
        if {$direction eq "output"} {
            set ends [get_fanout -from $pins -endpoints_only]
        } else {
            set ends [get_fanin -to $pins -startpoints_only]
        }
        set arrivals {}
        foreach end $ends {
            set register [get_cells -quiet -of_objects $end]
            if {$register eq "" || [get_full_name $register] eq $instance} continue
            set clock [get_pins -quiet -of_objects $register -filter "name == CLK"]
            if {$clock eq ""} continue
            lappend arrivals [mid_clock_arrival [get_full_name $clock] $corner]
        }
        if {![llength $arrivals]} continue
        lappend found [list $bus $direction [llength $arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$pin_arrival + $inside + $offset}]]
    }
    return $found
}

# After the balance: for each port group of each partition and each corner,
# the top registers' mean arrival less that of the partition registers
# across the group (ps), where the hold of a group's paths starts.
proc report_port_groups {} {
    global partition_clock_levels
    set lines {}
    foreach {instance level} $partition_clock_levels {
        foreach corner {slow fast} {
            foreach line [port_group_offsets $instance $level $corner] {
                lassign $line bus direction count top partition
                lappend lines [format "%-9s %-4s %-16s %-6s top %4d at %6.1f ps; partition %6.1f ps; top less partition %+6.1f ps" \
                    $instance $corner $bus $direction $count $top $partition [expr {$top - $partition}]]
            }
        }
    }
    return $lines
}
