// Sizes shared by every level of the correlator.
`ifndef FSC_DEFINES_VH
`define FSC_DEFINES_VH

// CORRELATOR
`define FSC_CORR_TAPS 32
`define FSC_LOOK (`FSC_CORR_TAPS - 2)
`define FSC_METRIC_W 13

// HISTORY AND FRAMES
`define FSC_ADDR_W 8
`define FSC_FRAME_W 16
`define FSC_HOLDOFF_W 6
`define FSC_SEED_LATENCY 8

// SCAN
`define FSC_SLICE_CHAINS 16
`define FSC_PEAK_CHAINS 24
`define FSC_TOP_CHAINS 32
`define FSC_RING_CHAINS 1
`define FSC_SCAN_W (4 * `FSC_SLICE_CHAINS + `FSC_PEAK_CHAINS + `FSC_TOP_CHAINS + `FSC_RING_CHAINS)

// REGISTER RING
`define FSC_NODE_ID 4'h3

`endif
