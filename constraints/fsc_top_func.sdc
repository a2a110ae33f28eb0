# CLOCKS
# clk and ring_clk are asynchronous. Their crossings are bounded one by one
# below, so no clock group or false path stands between them.
set period 941
set ring_period 4000
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Scan shift is timed in its own mode, so the scan enable is held off here.
set_case_analysis 0 [get_ports scan_en] ;# scan held off here

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cells get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 2 [get_ports stream_*]
set_load 10 [get_ports seed_*]
set_load 5 [get_ports {ring_* scan_*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# STREAM INPUT
set_input_delay {*}$core_outside -max 330 [get_ports stream_*]
set_input_delay {*}$core_outside -min 0 [get_ports stream_*]

# SEED OUTPUT
set_output_delay {*}$core_outside -max 470 [get_ports seed_*]
set_output_delay {*}$core_outside -min 0 [get_ports seed_*]

# REGISTER RING
set ring_inputs [get_ports {ring_in_data* ring_in_strobe}]
set ring_outputs [get_ports {ring_out_data* ring_out_strobe}]
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# The ports carry their shift budget of 3.0 ns here too. The last scan bit is
# the ring_clk chain, all others shift on clk.
set ring_bit [expr {[llength [get_ports scan_out*]] - 1}]
set ring_chain_in [get_ports "scan_in\[$ring_bit\]"]
set ring_chain_out [get_ports "scan_out\[$ring_bit\]"]
set core_chain_in {}
set core_chain_out {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[$ring_bit\]"} {
        lappend core_chain_in $port
    }
}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[$ring_bit\]"} {
        lappend core_chain_out $port
    }
}
set_input_delay {*}$core_outside -max 3000 $core_chain_in
set_input_delay {*}$core_outside -min 0 $core_chain_in
set_output_delay {*}$core_outside -max 3000 $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out
set_input_delay {*}$ring_outside -max 3000 $ring_chain_in
set_input_delay {*}$ring_outside -min 0 $ring_chain_in
set_output_delay {*}$ring_outside -max 3000 $ring_chain_out
set_output_delay {*}$ring_outside -min 0 $ring_chain_out

# Nothing samples scan data while scan_en is low: scan_in reaches only
# deselected scan inputs and the tester reads scan_out only in shift mode,
# which times these ports. So setup through them is void here, and their
# hold checks stay.
set_false_path -setup -from [concat $core_chain_in $ring_chain_in] ;# scan data idle in this mode
set_false_path -setup -to [concat $core_chain_out $ring_chain_out] ;# scan data idle in this mode

# ASYNCHRONOUS RESETS
# Each reset enters a two-flop synchronizer. Half a period keeps the first
# stage near its pin, and the hold check is void for an asynchronous edge.
# The bound ignores clock latency, so the launch takes no reference register
# either, whose latency would otherwise count against the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports rst_n] ;# reset synchronizer input
set_max_delay -ignore_clock_latency [expr {0.5 * $ring_period}] -from [get_ports ring_rst_n] ;# reset synchronizer input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] ;# launched by another clock

# CLOCK DOMAIN CROSSINGS
# Request, acknowledge and the reset flags cross through two-flop
# synchronizers. One period of the capturing clock bounds the wire into the
# first stage, and hold is void because the launch is asynchronous.
set into_core [get_pins u_ring_port.u_ring_sync.stage1*/D]
set into_ring [get_pins u_ring_node.u_core_sync.stage1*/D]
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to $into_core ;# into a synchronizer
set_false_path -hold -from [get_clocks ring_clk] -to $into_core ;# launched by another clock
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk] -to $into_ring ;# into a synchronizer
set_false_path -hold -from [get_clocks clk] -to $into_ring ;# launched by another clock

# The access fields are held from before the request rises until the
# acknowledge returns, and the reply is held from before the acknowledge
# rises until the next access, so each is read at least two capturing
# periods after it settles. One capturing period bounds them.
set ring_fields [get_cells {u_ring_node.access_write* u_ring_node.access_addr* u_ring_node.access_wdata*}]
set core_replies [get_cells {u_ring_port.reply_data* u_ring_port.reply_status*}]
set_max_delay -ignore_clock_latency $period -from $ring_fields -to [get_clocks clk] ;# access fields held stable
set_false_path -hold -from $ring_fields -to [get_clocks clk] ;# launched by another clock
set_max_delay -ignore_clock_latency $ring_period -from $core_replies -to [get_clocks ring_clk] ;# reply held stable
set_false_path -hold -from $core_replies -to [get_clocks ring_clk] ;# launched by another clock
