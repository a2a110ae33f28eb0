# OPTIONS BEYOND OPENROAD
# The tree builder takes bounds on skew and on the slew at the registers.
set cts_bounds [list -max_skew $cts_max_skew -max_slew $cts_max_slew]

# Repair leaves the loads of ports under case analysis alone unless told.
set repair_design_options {-case_ports}
