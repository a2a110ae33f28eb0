set block_views {}
set unconstrained_waived {}

# FLOORPLAN
set die_size {108.0 100.0}
set core_margin 1.08
set pin_layer_south M3
set pin_layer_east M4
set east_pin_gap {64.0 93.0}

# Three SRAMs stand along the west side, each mirrored so that its pin edge
# faces east into a channel or, for the last one, the logic. Bands above and
# below them carry the SRAM nets east, since only M5 crosses the macros.
# Wider channels starve the logic east of the SRAMs and route worse.
set sram_origin {1.08 8.1}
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

# ROUTING
set signal_layers M1-M5

# PLACEMENT
set place_options {-routability_driven}
set place_density 0.60
