include = "signoff/fsc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fsc_top/synth.v"
def = "build/fsc_top/final.def"
gds = "build/fsc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fsc_slice"
lef = "build/views/fsc_slice.lef"
gds = "build/fsc_slice/final.gds"
lib = { slow = "build/views/fsc_slice_slow.lib", typical = "build/views/fsc_slice_typical.lib", fast = "build/views/fsc_slice_fast.lib" }
report = "build/signoff/fsc_slice/report.json"

[[macro]]
name = "fsc_peak"
lef = "build/views/fsc_peak.lef"
gds = "build/fsc_peak/final.gds"
lib = { slow = "build/views/fsc_peak_slow.lib", typical = "build/views/fsc_peak_typical.lib", fast = "build/views/fsc_peak_fast.lib" }
report = "build/signoff/fsc_peak/report.json"

# SCAN PORTS IN FUNCTION MODE
# The limits give scan ports a budget in shift mode only; in func mode they
# keep the same 3.0 ns, as scan_en is held low and the ports are idle.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# RING AND CORE HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_ring_node.reset_ack", "u_ring_port.ack", "u_ring_port.reset_flag"]
reason = "four-phase request and acknowledge, and the core reset flag with its acknowledge, each through a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_wdata", "u_ring_node.access_addr"]
reason = "held by the ring node from the request until the acknowledge falls; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.reply_status", "u_ring_port.reply_data"]
reason = "held by the core from the acknowledge until the request falls; the ring node takes them only on the synchronized acknowledge"

# SCAN PORTS IN FUNCTION MODE
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is idle in function mode, where scan_en holds every scan flop on its functional input; shift mode times it on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own domain"

# FEED POINTS
# Written by scripts/bump_sources.py 350 250 from the specification's bump
# pattern. Run it again when the die or the M9 mesh changes.
[power]
sources.VDD = [
    ["M9", 9.88, 21.00], ["M9", 9.88, 23.00], ["M9", 9.88, 25.00], ["M9", 9.88, 61.00],
    ["M9", 9.88, 63.00], ["M9", 9.88, 65.00], ["M9", 9.88, 101.00], ["M9", 9.88, 103.00],
    ["M9", 9.88, 105.00], ["M9", 9.88, 141.00], ["M9", 9.88, 143.00], ["M9", 9.88, 145.00],
    ["M9", 9.88, 181.00], ["M9", 9.88, 183.00], ["M9", 9.88, 185.00], ["M9", 9.88, 221.00],
    ["M9", 9.88, 223.00], ["M9", 9.88, 225.00], ["M9", 49.88, 21.00], ["M9", 49.88, 23.00],
    ["M9", 49.88, 25.00], ["M9", 49.88, 61.00], ["M9", 49.88, 63.00], ["M9", 49.88, 65.00],
    ["M9", 49.88, 101.00], ["M9", 49.88, 103.00], ["M9", 49.88, 105.00], ["M9", 49.88, 141.00],
    ["M9", 49.88, 143.00], ["M9", 49.88, 145.00], ["M9", 49.88, 181.00], ["M9", 49.88, 183.00],
    ["M9", 49.88, 185.00], ["M9", 49.88, 221.00], ["M9", 49.88, 223.00], ["M9", 49.88, 225.00],
    ["M9", 89.88, 21.00], ["M9", 89.88, 23.00], ["M9", 89.88, 25.00], ["M9", 89.88, 61.00],
    ["M9", 89.88, 63.00], ["M9", 89.88, 65.00], ["M9", 89.88, 101.00], ["M9", 89.88, 103.00],
    ["M9", 89.88, 105.00], ["M9", 89.88, 141.00], ["M9", 89.88, 143.00], ["M9", 89.88, 145.00],
    ["M9", 89.88, 181.00], ["M9", 89.88, 183.00], ["M9", 89.88, 185.00], ["M9", 89.88, 221.00],
    ["M9", 89.88, 223.00], ["M9", 89.88, 225.00], ["M9", 129.88, 21.00], ["M9", 129.88, 23.00],
    ["M9", 129.88, 25.00], ["M9", 129.88, 61.00], ["M9", 129.88, 63.00], ["M9", 129.88, 65.00],
    ["M9", 129.88, 101.00], ["M9", 129.88, 103.00], ["M9", 129.88, 105.00], ["M9", 129.88, 141.00],
    ["M9", 129.88, 143.00], ["M9", 129.88, 145.00], ["M9", 129.88, 181.00], ["M9", 129.88, 183.00],
    ["M9", 129.88, 185.00], ["M9", 129.88, 221.00], ["M9", 129.88, 223.00], ["M9", 129.88, 225.00],
    ["M9", 169.88, 21.00], ["M9", 169.88, 23.00], ["M9", 169.88, 25.00], ["M9", 169.88, 61.00],
    ["M9", 169.88, 63.00], ["M9", 169.88, 65.00], ["M9", 169.88, 101.00], ["M9", 169.88, 103.00],
    ["M9", 169.88, 105.00], ["M9", 169.88, 141.00], ["M9", 169.88, 143.00], ["M9", 169.88, 145.00],
    ["M9", 169.88, 181.00], ["M9", 169.88, 183.00], ["M9", 169.88, 185.00], ["M9", 169.88, 221.00],
    ["M9", 169.88, 223.00], ["M9", 169.88, 225.00], ["M9", 209.88, 21.00], ["M9", 209.88, 23.00],
    ["M9", 209.88, 25.00], ["M9", 209.88, 61.00], ["M9", 209.88, 63.00], ["M9", 209.88, 65.00],
    ["M9", 209.88, 101.00], ["M9", 209.88, 103.00], ["M9", 209.88, 105.00], ["M9", 209.88, 141.00],
    ["M9", 209.88, 143.00], ["M9", 209.88, 145.00], ["M9", 209.88, 181.00], ["M9", 209.88, 183.00],
    ["M9", 209.88, 185.00], ["M9", 209.88, 221.00], ["M9", 209.88, 223.00], ["M9", 209.88, 225.00],
    ["M9", 249.88, 21.00], ["M9", 249.88, 23.00], ["M9", 249.88, 25.00], ["M9", 249.88, 61.00],
    ["M9", 249.88, 63.00], ["M9", 249.88, 65.00], ["M9", 249.88, 101.00], ["M9", 249.88, 103.00],
    ["M9", 249.88, 105.00], ["M9", 249.88, 141.00], ["M9", 249.88, 143.00], ["M9", 249.88, 145.00],
    ["M9", 249.88, 181.00], ["M9", 249.88, 183.00], ["M9", 249.88, 185.00], ["M9", 249.88, 221.00],
    ["M9", 249.88, 223.00], ["M9", 249.88, 225.00], ["M9", 289.88, 21.00], ["M9", 289.88, 23.00],
    ["M9", 289.88, 25.00], ["M9", 289.88, 61.00], ["M9", 289.88, 63.00], ["M9", 289.88, 65.00],
    ["M9", 289.88, 101.00], ["M9", 289.88, 103.00], ["M9", 289.88, 105.00], ["M9", 289.88, 141.00],
    ["M9", 289.88, 143.00], ["M9", 289.88, 145.00], ["M9", 289.88, 181.00], ["M9", 289.88, 183.00],
    ["M9", 289.88, 185.00], ["M9", 289.88, 221.00], ["M9", 289.88, 223.00], ["M9", 289.88, 225.00],
    ["M9", 329.88, 21.00], ["M9", 329.88, 23.00], ["M9", 329.88, 25.00], ["M9", 329.88, 61.00],
    ["M9", 329.88, 63.00], ["M9", 329.88, 65.00], ["M9", 329.88, 101.00], ["M9", 329.88, 103.00],
    ["M9", 329.88, 105.00], ["M9", 329.88, 141.00], ["M9", 329.88, 143.00], ["M9", 329.88, 145.00],
    ["M9", 329.88, 181.00], ["M9", 329.88, 183.00], ["M9", 329.88, 185.00], ["M9", 329.88, 221.00],
    ["M9", 329.88, 223.00], ["M9", 329.88, 225.00],
]
sources.VSS = [
    ["M9", 25.08, 41.00], ["M9", 25.08, 43.00], ["M9", 25.08, 45.00], ["M9", 25.08, 81.00],
    ["M9", 25.08, 83.00], ["M9", 25.08, 85.00], ["M9", 25.08, 121.00], ["M9", 25.08, 123.00],
    ["M9", 25.08, 125.00], ["M9", 25.08, 161.00], ["M9", 25.08, 163.00], ["M9", 25.08, 165.00],
    ["M9", 25.08, 201.00], ["M9", 25.08, 203.00], ["M9", 25.08, 205.00], ["M9", 25.08, 241.00],
    ["M9", 25.08, 243.00], ["M9", 25.08, 245.00], ["M9", 65.08, 41.00], ["M9", 65.08, 43.00],
    ["M9", 65.08, 45.00], ["M9", 65.08, 81.00], ["M9", 65.08, 83.00], ["M9", 65.08, 85.00],
    ["M9", 65.08, 121.00], ["M9", 65.08, 123.00], ["M9", 65.08, 125.00], ["M9", 65.08, 161.00],
    ["M9", 65.08, 163.00], ["M9", 65.08, 165.00], ["M9", 65.08, 201.00], ["M9", 65.08, 203.00],
    ["M9", 65.08, 205.00], ["M9", 65.08, 241.00], ["M9", 65.08, 243.00], ["M9", 65.08, 245.00],
    ["M9", 105.08, 41.00], ["M9", 105.08, 43.00], ["M9", 105.08, 45.00], ["M9", 105.08, 81.00],
    ["M9", 105.08, 83.00], ["M9", 105.08, 85.00], ["M9", 105.08, 121.00], ["M9", 105.08, 123.00],
    ["M9", 105.08, 125.00], ["M9", 105.08, 161.00], ["M9", 105.08, 163.00], ["M9", 105.08, 165.00],
    ["M9", 105.08, 201.00], ["M9", 105.08, 203.00], ["M9", 105.08, 205.00], ["M9", 105.08, 241.00],
    ["M9", 105.08, 243.00], ["M9", 105.08, 245.00], ["M9", 145.08, 41.00], ["M9", 145.08, 43.00],
    ["M9", 145.08, 45.00], ["M9", 145.08, 81.00], ["M9", 145.08, 83.00], ["M9", 145.08, 85.00],
    ["M9", 145.08, 121.00], ["M9", 145.08, 123.00], ["M9", 145.08, 125.00], ["M9", 145.08, 161.00],
    ["M9", 145.08, 163.00], ["M9", 145.08, 165.00], ["M9", 145.08, 201.00], ["M9", 145.08, 203.00],
    ["M9", 145.08, 205.00], ["M9", 145.08, 241.00], ["M9", 145.08, 243.00], ["M9", 145.08, 245.00],
    ["M9", 185.08, 41.00], ["M9", 185.08, 43.00], ["M9", 185.08, 45.00], ["M9", 185.08, 81.00],
    ["M9", 185.08, 83.00], ["M9", 185.08, 85.00], ["M9", 185.08, 121.00], ["M9", 185.08, 123.00],
    ["M9", 185.08, 125.00], ["M9", 185.08, 161.00], ["M9", 185.08, 163.00], ["M9", 185.08, 165.00],
    ["M9", 185.08, 201.00], ["M9", 185.08, 203.00], ["M9", 185.08, 205.00], ["M9", 185.08, 241.00],
    ["M9", 185.08, 243.00], ["M9", 185.08, 245.00], ["M9", 225.08, 41.00], ["M9", 225.08, 43.00],
    ["M9", 225.08, 45.00], ["M9", 225.08, 81.00], ["M9", 225.08, 83.00], ["M9", 225.08, 85.00],
    ["M9", 225.08, 121.00], ["M9", 225.08, 123.00], ["M9", 225.08, 125.00], ["M9", 225.08, 161.00],
    ["M9", 225.08, 163.00], ["M9", 225.08, 165.00], ["M9", 225.08, 201.00], ["M9", 225.08, 203.00],
    ["M9", 225.08, 205.00], ["M9", 225.08, 241.00], ["M9", 225.08, 243.00], ["M9", 225.08, 245.00],
    ["M9", 265.08, 41.00], ["M9", 265.08, 43.00], ["M9", 265.08, 45.00], ["M9", 265.08, 81.00],
    ["M9", 265.08, 83.00], ["M9", 265.08, 85.00], ["M9", 265.08, 121.00], ["M9", 265.08, 123.00],
    ["M9", 265.08, 125.00], ["M9", 265.08, 161.00], ["M9", 265.08, 163.00], ["M9", 265.08, 165.00],
    ["M9", 265.08, 201.00], ["M9", 265.08, 203.00], ["M9", 265.08, 205.00], ["M9", 265.08, 241.00],
    ["M9", 265.08, 243.00], ["M9", 265.08, 245.00], ["M9", 305.08, 41.00], ["M9", 305.08, 43.00],
    ["M9", 305.08, 45.00], ["M9", 305.08, 81.00], ["M9", 305.08, 83.00], ["M9", 305.08, 85.00],
    ["M9", 305.08, 121.00], ["M9", 305.08, 123.00], ["M9", 305.08, 125.00], ["M9", 305.08, 161.00],
    ["M9", 305.08, 163.00], ["M9", 305.08, 165.00], ["M9", 305.08, 201.00], ["M9", 305.08, 203.00],
    ["M9", 305.08, 205.00], ["M9", 305.08, 241.00], ["M9", 305.08, 243.00], ["M9", 305.08, 245.00],
    ["M9", 345.08, 41.00], ["M9", 345.08, 43.00], ["M9", 345.08, 45.00], ["M9", 345.08, 81.00],
    ["M9", 345.08, 83.00], ["M9", 345.08, 85.00], ["M9", 345.08, 121.00], ["M9", 345.08, 123.00],
    ["M9", 345.08, 125.00], ["M9", 345.08, 161.00], ["M9", 345.08, 163.00], ["M9", 345.08, 165.00],
    ["M9", 345.08, 201.00], ["M9", 345.08, 203.00], ["M9", 345.08, 205.00], ["M9", 345.08, 241.00],
    ["M9", 345.08, 243.00], ["M9", 345.08, 245.00],
]
