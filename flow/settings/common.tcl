# PDK
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $lib_dir/fakeram_256x128.lib

set vt_flavors {L R SL}
set cell_lefs {}
set cell_gds {}
foreach flavor $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set klayout_tech $platform_dir/KLayout/asap7.lyt

# The SRAM has one Liberty file, read at every corner.
set corners {slow SS typical TT fast FF}

proc corner_libs {corner} {
    global lib_dir vt_flavors corners
    set tag [dict get $corners $corner]
    set libs {}
    foreach flavor $vt_flavors {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind stamp
            lappend libs $lib_dir/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_$stamp.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    }
    return $libs
}
set slow_libs [corner_libs slow]

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}

# The fractional sizes are barred for pin access, and DFFHQx4 because it has
# no scan twin. Synthesis also leaves the scan flops to the swap, and the
# layout adds no clock gates of its own.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# SCAN
set scan_flops {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
}
set scan_inverter INVx2_ASAP7_75t_R
set scan_max_length 256

# PLACEMENT
set pin_min_distance 0.144
set macro_halo 1.0
set tap_distance 25
set place_threads 4
set place_seed 1

# EXTRACTION
# Resistance of one cut (ohm): the platform's via values, with V9 as V8.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# TIMING REPAIR
set setup_margin 0

# CLOCK TREE
set closing_threads 8
set port_buffer BUFx2_ASAP7_75t_R
set sram_master fakeram_256x128
set sram_clock_pin clk

# Large buffers and wide leaf clusters keep the tree shallow. Every port's
# hold check pays the derates on the whole latency, because the launch is
# counted from a reference register whose clock path the timer does not
# credit as shared. The tree builder gets no bound on skew: bounded at 30
# ps it built the slice's tree with its mean 53 ps later (362.9 against
# 309.9 ps at the slow corner, placement estimates), with the registers
# within 27 ps of each other either way (run record "Hold delay cells").
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_max_skew {}
# The upper half of the tree's levels route under the tree builder's
# non-default rule, the kit's width at twice its spacing; the nets at the
# registers keep the default rule. It routed clean at every level.
set clock_ndr half
set cts_max_slew 60
set cts_cluster_size 64
set cts_cluster_diameter 40

# Hold is repaired with a margin for the few ps that sign-off reads worse
# than the flow: 3.3 ps at the slice in Release 1.2 (flow 10.4, sign-off 7.1
# ps at the fast corner), 0.6 at the peak partition and none at the top.
set cts_setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Stages whose repair takes on hold: the clock tree's (on placement
# estimates), the global route's and the routed repair (eco), which always
# does.
set hold_repair_stages {cts route}
# A hold delay cell is taken out on global routes where its ends keep the
# hold margin and this much more without it (ps).
set hold_recovery_guard 2

# Clock gates stay where global placement put them unless a level moves them
# to the middle of their registers before the tree.
set clock_gates_at_sinks 0
set pin_stretches {}

# ROUTING
# Signals route from M2 up and clocks from M4 up, as the platform does. M1
# wires beside the cells' contacts break the kit's rule V0.M1.AUX.3.
set route_bottom_layer M2
set clock_bottom_layer M4
set route_iterations 64
set route_seed 1
set route_setup_margin 5
set route_repair_rounds 2

# Detailed routing starts only if setup and hold miss by less than this at
# global route (ps).
set route_slack_limit 20

# ECO
# The routed repair times on the layout tool's own extraction, which reads
# hold better than sign-off's by extraction_hold_gap on average at a level's
# 50 worst ends (fast corner). It aims at the margin on sign-off's
# parasitics plus that gap, and the repair on the open extraction after it
# takes every end left under signoff_hold_margin up to it. With sign-off's
# parasitics the flow read the 50 worst ends within 0.6 ps of sign-off at
# every level (run record "Release 1.8"); the margin covers that and the
# hold inside a partition placed at the top, which flat timing reads.
set signoff_hold_margin 3
set signoff_hold_rounds 2
set extraction_hold_gap 1
set eco_setup_margin 0
set eco_hold_margin [expr {$signoff_hold_margin + $extraction_hold_gap}]
set eco_rounds 3
set eco_slew_margin 0
set eco_load_margin 0
set eco_route_retries 2

# FINISH
# The kit's SRAM model has no drawn layout and stays a black box in the GDS.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set gds_allow_empty {fakeram.*}

# CLOCK LEADS
# A sink clocked ahead of the rest steps at most this many tree levels up.
set clock_lead_levels 3

# SPARE CELLS
# A spare module: two abutting rows of 2.97 um, 14 cells (1.589 um2). The
# first row's inputs are tied low and the second's high, which splits the
# load between the ties. The two buffers in series are the delay for a hold
# miss that a change makes. A spare hold delay cell (HB2, HB3 or HB4) made
# the hold repair pick other, smaller cells: the peak took 1,611 to 1,939
# hold cells against 1,137 without one (run record "Spare cells and the
# Release 1.5 base").
set spare_rows {
    {SDFHx1 TIELOx1 INVx2 BUFx2 BUFx2 NAND2x1 NOR2x1}
    {XOR2x1 XNOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 TIEHIx1}
}
set spare_flavor R
# Every free row area lies within this Manhattan distance (um) of a module's
# box; the specification's bound for every standard cell is 25 um.
set spare_reach 24.0
set spare_snap 3.0
set spare_search 20.0
# Free rows that the modules leave beyond reach are blocked for placement.
set spare_max_modules 1000
set spare_dense {}
# Spare flops hang on a leaf of this clock's tree.
set spare_clock clk
set spare_keep_clear {}
# In Release 1.5 the router took the tie nets of every module up to M3 and
# about half of them to M4, and the change of Release 1.6 had to cut M4 and
# V3 for one spare flop's tie. M4 is blocked over each module. Blocked over
# the module alone, one slice tie net still stepped out below it to M4, so
# the blockage reaches 0.5 um above and below. Reaching 1 um beyond on every
# side, it came within spacing of the wires to the SRAM pins beside the
# slice's strips (39 violations).
set spare_blocked_layers {M4}
set spare_blocked_halo 0.5
