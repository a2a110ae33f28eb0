set build_root [file dirname $build_dir]
set block_views [list $build_root/views/fsc_slice $build_root/views/fsc_peak]
set block_gds [list $build_root/fsc_slice/final.gds $build_root/fsc_peak/final.gds]

set unconstrained_waived {}

# FLOORPLAN
set die_size {324.0 225.0}
set core_margin 1.08

# Partitions by lower-left corner, all R0, so every slice has the same pins.
# Each corner lies on the top's M3 and M4 tracks (the peak's on M5 and M4),
# so every partition pin has access points. The lower row stands on the
# 12 um south band. The channel between the rows is 11.964 um, the widest
# within 12 um that keeps the upper row on the M4 tracks, and the others are
# 11.988 um.
set partitions {
    u_slice2 {6.048 12.0}
    u_slice3 {144.108 12.0}
    u_slice0 {24.12 121.344}
    u_slice1 {144.108 121.344}
    u_peak   {264.096 56.544}
}
set partition_halo 1.0

# The thermal and process monitor sits under this keep-out, centred 40% in
# from the west and south edges. It stands 3 um from the lower slices, whose
# bank pins face it, so their top registers and wires fit beside it.
set keep_out {117.1 77.5 142.1 102.5}
set keep_out_layers {M1 M2 M3 M4 M5}

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set south_ports {stream_* clk rst_n}
set east_ports {seed_* ring_*}
set west_ports {scan_*}

# stream_valid enables the clock gates of stage 1 and of every stage 2, which
# stand by their registers along the south band and in the channel between
# the rows, so its pin sits near the middle of the south edge. The seed ports
# face the peak's seed pins at its north-east corner.
set pin_stretches {
    stream_valid {bottom 150 170}
    seed_* {right 170 200}
}

# POWER
# Straps are {layer width pitch offset} in um, from the lowest up.
set pdn_pin_layer M9
set rail_layers {M1 M2}
# A via stack from M5 to M8 leaves M6 and M7 pads as wide as the M8 strap,
# and neither layer may be wider than 0.64 um, so M8 is 0.6 um wide, on the
# smallest pitch the grid builder takes. The partitions' current crosses the
# top's mesh to their pins, and with M9 pairs on 20 um and M8 on 5 um the
# drop read 4.2%.
set core_straps {
    {M5 0.12 10.8 0.3}
    {M8 0.6 3.6 1.0}
    {M9 1.6 10.0 4.0}
}
# The V6 and V8 cuts need a wider pitch than the grid builder's default to
# pass the spacing rules of the kit.
set cut_pitches {{M5 M8} {-cut_pitch 0.078} {M8 M9} {-cut_pitch 0.114}}

# Slice supply pins are M5 straps, met by the M8 mesh. The peak's are M6,
# met by M7 straps over the peak alone, which the M8 mesh crosses; a stack
# from M6 to M9 would leave M7 pads 1.6 um wide.
set macro_grids {
    {slices fsc_slice {1.0 1.0 1.0 1.0} {}}
    {peak fsc_peak {1.0 1.0 1.0 1.0} {{M7 0.544 10.8 2.0}}}
}
set macro_connects {
    slices {{M5 M8 {-cut_pitch 0.078}}}
    peak {{M6 M7 {-cut_pitch 0.078}} {M7 M8}}
}

# PLACEMENT
set place_options {}
set place_density 0.55
set registers_at_partition_pins 1

# SCAN
# Chains by clock: first scan port and chain count. The ports below 88
# belong to the partitions' own chains and pass straight through.
set scan_chains {clk {88 32} ring_clk {120 1}}
set scan_end_barred {u_ring_port.u_ring_sync.* u_ring_node.u_core_sync.* u_core_reset_sync.* u_ring_reset_sync.*}
set scan_band_direction horizontal

# CLOCK TREE
# Built without BUFx24: the one that the tree builder placed in the channel
# between u_slice0 and u_slice1 drew the static drop there to 2.05% of VDD,
# over the top's 2.0%.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The placer put every clock gate of the stream stages in one place, up to
# 250 um from its registers, so each gate's subtree was deep and its clock
# came about 330 ps before the registers', which left too little time for an
# enable from a port. The gates move to their registers before the tree.
set clock_gates_at_sinks 1
# The platform's estimate for clock wires has 2.5 times the resistance of
# the upper layers that carry the trunks.
set clock_layer M7

# ROUTING
set signal_layers M1-M7
set route_adjustments {M1-M7 0.25}
# Timing-driven detours crowd the channel between u_slice3 and the peak
# partition, so the global route leaves timing to the repair after it.
set route_options {-critical_nets_percentage 0}
# The stream-valid fan-out to the clock gates of both stream stages has read
# from -73 to +15 ps at global route as the partitions' views changed, and
# the repair on extracted wires recovers what the global route leaves.
set route_slack_limit 80

# ECO
# Buffers that the ECO adds on long top nets are placed on estimated wires,
# and after routing five of them still broke the slew limit, so the ECO
# repairs slew and load with 20% to spare.
set eco_slew_margin 20
set eco_load_margin 20
# At sign-off's worst hold ends, which the repair on sign-off's parasitics
# leaves at its margin, the layout tool's extraction read the top's hold
# 6.5 ps better than sign-off on average (up to 2.5 ps over all ends). Three
# rounds ended with pins still at their limits, so the top gets five.
set extraction_hold_gap 7
set eco_hold_margin [expr {$signoff_hold_margin + $extraction_hold_gap}]
set eco_rounds 5
set eco_setup_margin 5

# BUDGETS
# The top side of every partition port group is bounded by its budget, less
# a margin for what separates the layout flow's timing from sign-off's.
set partition_budget_levels {
    slice {u_slice0 u_slice1 u_slice2 u_slice3}
    peak {u_peak}
}
set partition_budget_margin 10

# PARTITION CLOCKS
# Delay cells in front of each partition's clock pin bring the mean latency
# of its registers, which its port budgets count from, up to that of the top
# registers beside its ports, to within half a cell's delay. The cells are
# of the tree's own threshold voltage, so that the balance, made at the slow
# corner, holds at the fast one too: with the regular-threshold cell the
# slices' registers came out 7 to 26 ps before the top registers there.
set partition_clock_levels {
    u_slice0 slice
    u_slice1 slice
    u_slice2 slice
    u_slice3 slice
    u_peak   peak
}
set partition_clock_cell BUFx2_ASAP7_75t_L
set partition_clock_tolerance 8
set partition_clock_limit 24
set partition_clock_lag 15

# HOLD REPAIR
# On placement estimates the tree stage read the top registers' clocks about
# 50 ps later than the routed tree gives them (fast corner), and its hold
# repair padded the partition outputs by as much, so the top repairs hold
# from the global route on.
set hold_repair_stages {route}

# SPARE CELLS
set spare_grid {36.0 108.0 3.5 6.5}
# 2% of Release 1.4's 4,359.2 um2 of cells allows 54 modules; 52 leave room
# for a smaller cell area after layout.
set spare_max_modules 52
set spare_dense {
    {250.0 146.0 322.0 194.0 24.0 16.0}
}

# REVISION TIE CELLS
# The eight pairs stand in one row by the configuration registers, with
# room between them for the bits' wires to climb beside the blocked M3.
set revision_ties {u_revision\.g_minor\\?\[(\d+)\\?\]\.g_tie\.u_tie$}
set revision_place {282.0 184.0}
set revision_pitch 0.756
set revision_blocked_layers {M3}

# METAL-ONLY CHANGE
# A change on the spares is routed in the lowest layers that carry it, as
# each layer it touches costs a mask.
set metal_eco_top_layer M3
