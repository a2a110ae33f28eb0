source $::env(FLOW_DIR)/settings/common.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The SRAM comes last, because the first file sets the time unit.
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $sram_lib
set_dont_use $synth_dont_use

foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] {
    read_lef $lef
}

# DESIGN
# Register names must survive for the later rtl and equivalence checks, so
# equal or constant registers are kept and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_tie_cells -low $tie_low

synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
write_verilog -noattr $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 > $out_dir/synth_paths.rpt
