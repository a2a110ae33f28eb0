# CLOCKS
set period 941
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is timed in its own mode, so the scan enable is held off here.
set_case_analysis 0 [get_ports scan_en] ;# scan held off here

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides. The first budgets gave the top 60%
# of the period on every port; each group's share was then revised once from
# flat timing across the hierarchy, and four groups that still missed once
# the top's registers stood beside the pins were derived again from flat
# timing with propagated clocks (the budget table gives every figure).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

# group      ports                         top side (ps)
set input_budgets {
    rst        {rst_n}                       215
    enable     {enable}                      130
    frame      {frame_words frame_start}     155
    holdoff    {holdoff_words}               135
    threshold  {threshold}                   150
    tmpl       {tmpl_*}                      180
    cand       {cand_*}                      480
    hist       {hist_*}                      395
    scan       {scan_en scan_in}             564.6
}
set output_budgets {
    rd         {rd_req rd_addr}              625
    seed       {seed_*}                      560
    frame      {frame_skipped}               355
    scan       {scan_out}                    564.6
}

foreach {group ports budget} $input_budgets {
    set_input_delay {*}$outside -max $budget [get_ports $ports]
}
set_input_delay {*}$outside -min 0 $inputs
foreach {group ports budget} $output_budgets {
    set_output_delay {*}$outside -max $budget [get_ports $ports]
}
set_output_delay {*}$outside -min 0 [all_outputs]
