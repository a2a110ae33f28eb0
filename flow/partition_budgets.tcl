# PARTITION PORT BUDGETS
# The top side of every partition port group is held to the group's budget
# from the partition's constraints. A budget counts from the mean clock
# arrival at the partition's registers: an input's top side runs from there
# to the arrival at the partition pin, an output's from the pin to the
# capturing register's setup, both as flat timing reads them. Scan ports are
# idle in this mode and keep no bound.
#
# Each bound is a set_max_delay to an input pin or through an output pin,
# and its value takes in what the timer adds on a partition's model:
#   - the setup time of the model's check at an input pin, which the timer
#     takes off the required time. It is the partition's own path less its
#     clock latency, -150 to +100 ps, and a bound of the budget alone let
#     the top side run up to 130 ps past it;
#   - the model's arc from the clock to an output pin, which starts every
#     path through it.
# On the extracted wires of the routed repair, the bounds count clock
# latency, as flat timing does: the partition's registers then stand at its
# clock pin's arrival plus the mean latency inside (the views' .latency
# file), and a top register clocked late or early against them moves the
# bound with it. Before, the bounds leave latency out, which takes the
# partition's registers as level with the top's, as the clock tree stage
# makes them (partition_clocks.tcl). Counted on global-route estimates, the
# latency put u_slice2's read request 105 ps over its bound, where flat
# timing on a like layout found it within budget, and with latency left out
# to the end, flat timing found u_slice2's candidate outputs 2.7 ps over
# their budget with every bound met (run record "Partition clock balance").
#
# Every bound keeps partition_budget_margin back for what separates the
# layout flow's timing from sign-off's.
proc read_budgets {sdc table} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp "set $table \\{(\[^\}\]*(\\{\[^\}\]*\\}\[^\}\]*)*)\\}" $text -> body]} {
        error "$sdc holds no $table table"
    }
    return $body
}

# The mean clock latency inside a partition, in ps, from its views.
proc read_partition_latency {file} {
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {![string is double -strict $text]} {
        error "$file holds no latency: $text"
    }
    return $text
}

# On extracted wires, the mean clock latency inside a partition level, at
# the slow corner; 0 before, where the bounds leave latency out.
proc partition_latency {level} {
    if {![info exists ::bounds_count_latency] || !$::bounds_count_latency} {
        return 0.0
    }
    return [read_partition_latency [file dirname $::build_dir]/views/fsc_${level}_slow.latency]
}

proc latency_option {} {
    if {![info exists ::bounds_count_latency] || !$::bounds_count_latency} {
        return -ignore_clock_latency
    }
    return {}
}

# The setup time of the check at a pin as the timer applies it, at the slow
# corner; empty where no clocked path ends at the pin.
proc pin_setup_time {pin} {
    set scene {}
    if {[llength $::loaded_corners] > 1} {
        set scene {-scenes slow}
    }
    with_output_to_variable text [list report_checks {*}$scene -to $pin -path_delay max -digits 3]
    if {[regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> added]} {
        return [expr {-$added}]
    }
    if {[regexp {No paths found} $text]} {
        return {}
    }
    error "no setup time read at [get_full_name $pin]: $text"
}

proc bound_partition_ports {mode} {
    global flow_dir partition_budget_levels
    if {$mode ne "func"} {
        return
    }
    set root [file dirname $flow_dir]
    set bounds {}
    foreach {level instances} $partition_budget_levels {
        set sdc $root/constraints/fsc_${level}_func.sdc
        set inside [partition_latency $level]
        foreach {group ports budget} [read_budgets $sdc input_budgets] {
            if {$group eq "scan"} continue
            foreach instance $instances {
                foreach port $ports {
                    foreach pin [get_pins $instance/$port*] {
                        lappend bounds $pin [expr {$budget + $inside}]
                    }
                }
            }
        }
    }
    # Every setup time is read before the first bound, since each new
    # exception sends the timer back over the whole design.
    set unclocked 0
    set setups {}
    foreach {pin bound} $bounds {
        set setup [pin_setup_time $pin]
        if {$setup eq ""} {
            incr unclocked
            set setup 0.0
        }
        lappend setups $setup
    }
    foreach {pin bound} $bounds setup $setups {
        set_max_delay {*}[latency_option] [expr {$bound - $::partition_budget_margin + $setup}] -to $pin
    }
    set setups [lsort -real $setups]
    puts [format "partition input bounds: %d pins, setup time %.1f to %.1f ps, %d without a clocked path" \
        [llength $setups] [lindex $setups 0] [lindex $setups end] $unclocked]
    bound_partition_outputs
}

# The delay of the model's arc from the clock to an output pin, as the timer
# applies it on the worst path through the pin at the slow corner; empty
# where no clocked path passes the pin.
proc pin_output_delay {pin} {
    set scene {}
    if {[llength $::loaded_corners] > 1} {
        set scene {-scenes slow}
    }
    set name [get_full_name $pin]
    with_output_to_variable text [list report_checks {*}$scene -through $pin -path_delay max -digits 3]
    foreach line [split $text \n] {
        if {[string first " $name (" $line] >= 0 && [regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]} $line -> delay]} {
            return $delay
        }
    }
    if {[regexp {No paths found} $text]} {
        return {}
    }
    error "no arc delay read at $name: $text"
}

# The output groups are held alike, by a bound through each output pin. With
# them left to the budget check alone, a new layout put 275 ps of hold
# buffers behind the candidate enable multiplexers, and u_slice0's candidate
# outputs took 772 ps of their 695 (run record "Partition clock balance").
proc bound_partition_outputs {} {
    global flow_dir partition_budget_levels
    set root [file dirname $flow_dir]
    set bounds {}
    foreach {level instances} $partition_budget_levels {
        set sdc $root/constraints/fsc_${level}_func.sdc
        set inside [partition_latency $level]
        foreach {group ports budget} [read_budgets $sdc output_budgets] {
            if {$group eq "scan"} continue
            foreach instance $instances {
                foreach port $ports {
                    foreach pin [get_pins $instance/$port*] {
                        lappend bounds $pin [expr {$budget - $inside}]
                    }
                }
            }
        }
    }
    set unclocked 0
    set arcs {}
    foreach {pin bound} $bounds {
        set arc [pin_output_delay $pin]
        if {$arc eq ""} {
            incr unclocked
        }
        lappend arcs $arc
    }
    set found {}
    foreach {pin bound} $bounds arc $arcs {
        if {$arc eq ""} continue
        set_max_delay {*}[latency_option] [expr {$bound - $::partition_budget_margin + $arc}] -through $pin
        lappend found $arc
    }
    set found [lsort -real $found]
    puts [format "partition output bounds: %d pins, arc %.1f to %.1f ps, %d without a clocked path" \
        [llength $found] [lindex $found 0] [lindex $found end] $unclocked]
}
