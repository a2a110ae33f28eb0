set block_views {}
set block_gds {}
set unconstrained_waived {}

# FLOORPLAN
set die_size {54.0 115.68}
set core_margin 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Seed, configuration and templates meet the top's east column above the
# block, and every other port faces slice 3 across the west channel.
set north_ports {seed_* frame_skipped frame_words* holdoff_words* threshold* tmpl_* enable}

# POWER
# Straps are {layer width pitch offset} in um, from the lowest up.
set pdn_pin_layer M6
set rail_layers {M1 M2}
set core_straps {
    {M5 0.12 5.4 0.3}
    {M6 0.288 5.4 0.513}
}
set cut_pitches {}
set macro_grids {}
set macro_connects {}

# PLACEMENT
set place_options {}
set place_density 0.65

# SCAN
# Chains by clock: first scan port and chain count.
set scan_chains {clk {0 24}}
set scan_end_barred {}
set scan_band_direction horizontal

# CLOCK TREE
# The platform's estimate for clock wires has 2.5 times the resistance of
# the upper layers that carry the trunks.
set clock_layer M5

# ROUTING
set signal_layers M1-M6
set route_adjustments {M1-M6 0.25}
set route_options {}

# SPARE CELLS
# Four columns and five rows, and a finer grid over the history read
# control in the south-west corner (its 12 registers lie within x 1.9 to
# 17.9 and y 16.5 to 28.9 um in Release 1.4). The frame maximum's registers
# spread over the west three quarters of the partition, which the grid
# covers.
set spare_grid {10.4 18.0 5.2 12.0}
set spare_dense {
    {1.08 14.0 19.0 30.0 9.0 8.0}
}
