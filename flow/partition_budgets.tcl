# PARTITION PORT BUDGETS
# The top side of every partition input group is held to the group's budget
# from the partition's constraints, from the launching register to the
# partition pin. Clock latency is left out, as in the partition's own view
# of the budget, which counts from the mean arrival at its registers. The
# bound is tighter than the period on every group, so it only keeps the
# top's registers beside the pins. Scan ports are idle in this mode and keep
# no bound. A bound from an output pin would start the path inside the
# partition's model and leave the capturing registers without a clocked
# path, so the output groups are held by the budget check on flat timing.
proc read_budgets {sdc table} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp "set $table \\{(\[^\}\]*(\\{\[^\}\]*\\}\[^\}\]*)*)\\}" $text -> body]} {
        error "$sdc holds no $table table"
    }
    return $body
}

proc bound_partition_ports {mode} {
    global flow_dir partition_budget_levels
    if {$mode ne "func"} {
        return
    }
    set root [file dirname $flow_dir]
    foreach {level instances} $partition_budget_levels {
        set sdc $root/constraints/fsc_${level}_func.sdc
        foreach {group ports budget} [read_budgets $sdc input_budgets] {
            if {$group eq "scan"} continue
            foreach instance $instances {
                set pins {}
                foreach port $ports {
                    lappend pins {*}[get_pins $instance/$port*]
                }
                set_max_delay -ignore_clock_latency $budget -to $pins
            }
        }
    }
}
