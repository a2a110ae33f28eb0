set block_views {}
set block_gds {}
set unconstrained_waived {}

# FLOORPLAN
set die_size {108.0 112.0}
set core_margin 1.08
set pin_layer_south M3
set pin_layer_east M4
set east_pin_gap {73.5 102.5}

# Three SRAMs stand along the west side, each mirrored so that its pin edge
# faces east into a channel or, for the last one, the logic. Bands above and
# below them carry the SRAM nets east, since only M5 crosses the macros.
# Bands of about 7 um held too few M2 and M4 tracks for the 534 nets of the
# two western SRAMs, so the outline is 12 um taller and the SRAMs stand in
# its middle. Their y is a multiple of the M4 pitch (0.048 um), which puts
# every pin on a track. Wider channels starve the logic east of the SRAMs and
# route worse.
set sram_origin {1.08 13.92}
set sram_channel 4.32
set sram_orient MY

# POWER
# Straps are {layer width pitch offset} in um, from the lowest up.
set pdn_pin_layer M5
set rail_layers {M1 M2}
set core_straps {
    {M5 0.12 5.4 0.3}
}
set cut_pitches {}

# The SRAM supply pins are M4 bars across the macro, met by the core M5 straps.
set macro_grids {
    {sram fakeram_256x128 {1.0 1.0 1.0 1.0}}
}
set macro_connects {sram {{M4 M5}}}

# CLOCK TREE
# The platform's estimate for clock wires has 2.5 times the resistance of
# the upper layers that carry the trunks.
set clock_layer M5

# ROUTING
set signal_layers M1-M5
# The bands above and below the SRAMs carry every net between the SRAM
# column and the logic, so they get every track from M1 up, and the global
# route spends no tracks on timing-driven detours.
set route_adjustments {M1-M5 0.0}
set route_bottom_layer M1
set route_options {-critical_nets_percentage 0}
# With the common margin of 5 ps, hold buffers at the inputs took the setup
# slack that the next global route then showed missing.
set route_setup_margin 20

# PLACEMENT
set place_options {-routability_driven}
# At 0.60 the revised budgets' netlist left nine SRAM pin nets without a
# track at the mouths of the second channel; 0.55 spreads the cells beside
# the SRAM column.
set place_density 0.55

# SCAN
# Chains by clock: first scan port and chain count.
set scan_chains {clk {0 16}}
set scan_end_barred {}
# Only M5 crosses the SRAMs, and it runs north to south, so a chain steps
# across them in columns.
set scan_band_direction vertical
