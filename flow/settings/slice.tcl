set block_views {}
set block_gds {}
set unconstrained_waived {}

# FLOORPLAN
set die_size {108.0 97.38}
set core_margin 1.08
set pin_layer_vertical M3
set pin_layer_edge M4

# Banks 0 and 1 stand back to back, so bank 0 faces a strip of its own at
# the west edge and bank 1 faces the logic in the middle. Bank 2 faces a
# strip of its own at the east edge. No SRAM net crosses a macro, and only
# the sign bits and the SRAM controls cross the bands above and below them.
# Every y is a multiple of the M4 pitch (0.048 um), which puts each SRAM pin
# on a track. Abutted, the pair broke the M4 spacing between the macros'
# edge shapes, so bank 0 stands 0.29 um off. Moving bank 1 instead put the
# end of its band on a gcell whose crossing nets then overflowed by one.
set sram_places {
    0 {6.75 6.144 R0}
    1 {23.76 6.144 MY}
    2 {84.24 6.144 MY}
}
# The bands above and below the SRAMs carry the nets between the strips and
# the middle. Cells that the placer spread into them took those tracks, and
# soft blockages keep global placement out of them.
set soft_blockages {
    {6.75 1.08 40.48 6.144}
    {6.75 90.144 40.48 96.3}
    {84.24 1.08 100.96 6.144}
    {84.24 90.144 100.96 96.3}
}

# The word and read data of banks 0 and 2 sit on the west and east edges,
# each pin on the track of the SRAM pin it meets. Bank 1 takes its words in
# on the south edge and returns them on the north edge, in front of its pin
# face. The other inputs enter from the south and the templates and outputs
# use the north edge. The clock pin stands in the middle of the south edge:
# placed by wire length at x 90.9 um, it left the tree 185 um to the far
# corner of the west strip, and the slice's insertion delay rose to 364 ps,
# which the top's tree then matched at every register of its own.
set edge_banks {0 west 2 east}
set pin_groups {
    {bottom:52-56 {clk}}
    {bottom:40-72 {word_data[128:255]}}
    {top:40-72 {rd_data[128:255]}}
    {top:* {tmpl_* cand_* rd_lost_* scan_out*}}
    {bottom:* {*}}
}
set pin_excludes {-exclude left:* -exclude right:*}

# POWER
# Straps are {layer width pitch offset} in um, from the lowest up.
set pdn_pin_layer M5
set rail_layers {M1 M2}
# The top reaches the slice's supply through these straps, which are its
# pins. The drop at the top was 19 of its 20 mV along 0.12 um straps into the
# middle of each strap, where the slice's current is drawn, so they are
# 0.312 um wide (a width of the kit's M5 table), which also gives the top's
# stacks several cuts across them.
set core_straps {
    {M5 0.312 5.4 0.3}
}
set cut_pitches {}

# The SRAM supply pins are M4 bars across the macro, met by the core M5 straps.
set macro_grids {
    {sram fakeram_256x128 {1.0 1.0 1.0 1.0}}
}
# Where a strap crosses an SRAM's edge, the grid builder's wider vias took
# the M4 bar's whole height (0.096 um) as their M4, which breaks M4.W.3 and
# M4.S.2 once the SRAM is a black box without its bars; one column of cuts
# keeps the M4 at the via's own size.
set macro_connects {sram {{M4 M5 {-max_columns 1}}}}

# CLOCK TREE
# The platform's estimate for clock wires has 2.5 times the resistance of
# the upper layers that carry the trunks.
set clock_layer M5
# Banks 0 and 1 hung on one register leaf with their clock pins 34 um
# apart, and the routed leaf read 73.4 ps of slew at the typical corner
# against 60 ps. Each SRAM now has a clock buffer of its own at its pin.
set sram_clock_buffer BUFx4_ASAP7_75t_L

# ROUTING
set signal_layers M1-M5
# Every track of M2 to M5 is open, and the global route spends no tracks on
# timing-driven detours. With the SRAMs arranged from the data flow the
# slice routes from M2 up, as the other levels do, so no M1 wire breaks
# V0.M1.AUX.3 beside a cell's contact (one marker at M1).
set route_adjustments {M2-M5 0.0}
set route_bottom_layer M2
set route_options {-critical_nets_percentage 0}
# With the common margin of 5 ps, hold buffers at the inputs took the setup
# slack that the next global route then showed missing.
set route_setup_margin 20

# ECO
# The ECO left two to four pins at up to 0.387 ns of slew against 0.32 ns,
# on long nets that the hold buffers drove once rerouted; more margin (50%)
# put buffers on the SRAM address nets at a cost of 38 ps of setup, and
# plain buffers for hold cost 97 ps at the clock tree. The ECO repairs slew
# and load once more on its own extraction, rerouting only those nets.
set eco_slew_margin 35
set eco_load_margin 20
set eco_design_rounds 1
# The timing model of a route whose worst internal path had +0.3 ps asked
# for a period 0.078 ps over the clock's at the top, so the slice keeps 10 ps
# of setup inside.
set eco_setup_margin 10
# The layout tool's extraction read the slice's hold 2.7 ps better than
# sign-off on average, and 5 to 7 ps better at the SRAM inputs.
set extraction_hold_gap 3
set eco_hold_margin [expr {$signoff_hold_margin + $extraction_hold_gap}]

# PLACEMENT
set place_options {-routability_driven}
# The bypass entries of the history read raised the cells to about 59% of
# the free core, so the placer's target sits above that.
set place_density 0.75

# SCAN
# Chains by clock: first scan port and chain count.
set scan_chains {clk {0 16}}
set scan_end_barred {}
# Only M5 crosses the SRAMs, and it runs north to south, so a chain steps
# across them in columns.
set scan_band_direction vertical

# CLOCK LEADS
# The SRAMs are clocked ahead of the mean arrival at the registers
# (clock_leads.tcl), in ps at the slow corner: their inputs ask 50 ps of hold.
set sram_clock_lead 60

# SPARE CELLS
# Three columns across the middle, seven rows. The strips get the modules
# that the reach asks for and no more: with a column of seven in each, the
# word inputs' hold delay cells, which crowd the strips, grew from 663 to 854.
set spare_grid {14.0 13.5 45.4 6.5}
set spare_columns {45.4 59.4 73.4}
