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
    ["M9", 5.88, 21.00], ["M9", 5.88, 23.00], ["M9", 5.88, 25.00], ["M9", 5.88, 61.00],
    ["M9", 5.88, 63.00], ["M9", 5.88, 65.00], ["M9", 5.88, 101.00], ["M9", 5.88, 103.00],
    ["M9", 5.88, 105.00], ["M9", 5.88, 141.00], ["M9", 5.88, 143.00], ["M9", 5.88, 145.00],
    ["M9", 5.88, 181.00], ["M9", 5.88, 183.00], ["M9", 5.88, 185.00], ["M9", 5.88, 221.00],
    ["M9", 5.88, 223.00], ["M9", 5.88, 225.00], ["M9", 45.88, 21.00], ["M9", 45.88, 23.00],
    ["M9", 45.88, 25.00], ["M9", 45.88, 61.00], ["M9", 45.88, 63.00], ["M9", 45.88, 65.00],
    ["M9", 45.88, 101.00], ["M9", 45.88, 103.00], ["M9", 45.88, 105.00], ["M9", 45.88, 141.00],
    ["M9", 45.88, 143.00], ["M9", 45.88, 145.00], ["M9", 45.88, 181.00], ["M9", 45.88, 183.00],
    ["M9", 45.88, 185.00], ["M9", 45.88, 221.00], ["M9", 45.88, 223.00], ["M9", 45.88, 225.00],
    ["M9", 85.88, 21.00], ["M9", 85.88, 23.00], ["M9", 85.88, 25.00], ["M9", 85.88, 61.00],
    ["M9", 85.88, 63.00], ["M9", 85.88, 65.00], ["M9", 85.88, 101.00], ["M9", 85.88, 103.00],
    ["M9", 85.88, 105.00], ["M9", 85.88, 141.00], ["M9", 85.88, 143.00], ["M9", 85.88, 145.00],
    ["M9", 85.88, 181.00], ["M9", 85.88, 183.00], ["M9", 85.88, 185.00], ["M9", 85.88, 221.00],
    ["M9", 85.88, 223.00], ["M9", 85.88, 225.00], ["M9", 125.88, 21.00], ["M9", 125.88, 23.00],
    ["M9", 125.88, 25.00], ["M9", 125.88, 61.00], ["M9", 125.88, 63.00], ["M9", 125.88, 65.00],
    ["M9", 125.88, 101.00], ["M9", 125.88, 103.00], ["M9", 125.88, 105.00], ["M9", 125.88, 141.00],
    ["M9", 125.88, 143.00], ["M9", 125.88, 145.00], ["M9", 125.88, 181.00], ["M9", 125.88, 183.00],
    ["M9", 125.88, 185.00], ["M9", 125.88, 221.00], ["M9", 125.88, 223.00], ["M9", 125.88, 225.00],
    ["M9", 165.88, 21.00], ["M9", 165.88, 23.00], ["M9", 165.88, 25.00], ["M9", 165.88, 61.00],
    ["M9", 165.88, 63.00], ["M9", 165.88, 65.00], ["M9", 165.88, 101.00], ["M9", 165.88, 103.00],
    ["M9", 165.88, 105.00], ["M9", 165.88, 141.00], ["M9", 165.88, 143.00], ["M9", 165.88, 145.00],
    ["M9", 165.88, 181.00], ["M9", 165.88, 183.00], ["M9", 165.88, 185.00], ["M9", 165.88, 221.00],
    ["M9", 165.88, 223.00], ["M9", 165.88, 225.00], ["M9", 205.88, 21.00], ["M9", 205.88, 23.00],
    ["M9", 205.88, 25.00], ["M9", 205.88, 61.00], ["M9", 205.88, 63.00], ["M9", 205.88, 65.00],
    ["M9", 205.88, 101.00], ["M9", 205.88, 103.00], ["M9", 205.88, 105.00], ["M9", 205.88, 141.00],
    ["M9", 205.88, 143.00], ["M9", 205.88, 145.00], ["M9", 205.88, 181.00], ["M9", 205.88, 183.00],
    ["M9", 205.88, 185.00], ["M9", 205.88, 221.00], ["M9", 205.88, 223.00], ["M9", 205.88, 225.00],
    ["M9", 245.88, 21.00], ["M9", 245.88, 23.00], ["M9", 245.88, 25.00], ["M9", 245.88, 61.00],
    ["M9", 245.88, 63.00], ["M9", 245.88, 65.00], ["M9", 245.88, 101.00], ["M9", 245.88, 103.00],
    ["M9", 245.88, 105.00], ["M9", 245.88, 141.00], ["M9", 245.88, 143.00], ["M9", 245.88, 145.00],
    ["M9", 245.88, 181.00], ["M9", 245.88, 183.00], ["M9", 245.88, 185.00], ["M9", 245.88, 221.00],
    ["M9", 245.88, 223.00], ["M9", 245.88, 225.00], ["M9", 285.88, 21.00], ["M9", 285.88, 23.00],
    ["M9", 285.88, 25.00], ["M9", 285.88, 61.00], ["M9", 285.88, 63.00], ["M9", 285.88, 65.00],
    ["M9", 285.88, 101.00], ["M9", 285.88, 103.00], ["M9", 285.88, 105.00], ["M9", 285.88, 141.00],
    ["M9", 285.88, 143.00], ["M9", 285.88, 145.00], ["M9", 285.88, 181.00], ["M9", 285.88, 183.00],
    ["M9", 285.88, 185.00], ["M9", 285.88, 221.00], ["M9", 285.88, 223.00], ["M9", 285.88, 225.00],
    ["M9", 325.88, 21.00], ["M9", 325.88, 23.00], ["M9", 325.88, 25.00], ["M9", 325.88, 61.00],
    ["M9", 325.88, 63.00], ["M9", 325.88, 65.00], ["M9", 325.88, 101.00], ["M9", 325.88, 103.00],
    ["M9", 325.88, 105.00], ["M9", 325.88, 141.00], ["M9", 325.88, 143.00], ["M9", 325.88, 145.00],
    ["M9", 325.88, 181.00], ["M9", 325.88, 183.00], ["M9", 325.88, 185.00], ["M9", 325.88, 221.00],
    ["M9", 325.88, 223.00], ["M9", 325.88, 225.00],
]
sources.VSS = [
    ["M9", 30.68, 41.00], ["M9", 30.68, 43.00], ["M9", 30.68, 45.00], ["M9", 30.68, 81.00],
    ["M9", 30.68, 83.00], ["M9", 30.68, 85.00], ["M9", 30.68, 121.00], ["M9", 30.68, 123.00],
    ["M9", 30.68, 125.00], ["M9", 30.68, 161.00], ["M9", 30.68, 163.00], ["M9", 30.68, 165.00],
    ["M9", 30.68, 201.00], ["M9", 30.68, 203.00], ["M9", 30.68, 205.00], ["M9", 30.68, 241.00],
    ["M9", 30.68, 243.00], ["M9", 30.68, 245.00], ["M9", 70.68, 41.00], ["M9", 70.68, 43.00],
    ["M9", 70.68, 45.00], ["M9", 70.68, 81.00], ["M9", 70.68, 83.00], ["M9", 70.68, 85.00],
    ["M9", 70.68, 121.00], ["M9", 70.68, 123.00], ["M9", 70.68, 125.00], ["M9", 70.68, 161.00],
    ["M9", 70.68, 163.00], ["M9", 70.68, 165.00], ["M9", 70.68, 201.00], ["M9", 70.68, 203.00],
    ["M9", 70.68, 205.00], ["M9", 70.68, 241.00], ["M9", 70.68, 243.00], ["M9", 70.68, 245.00],
    ["M9", 110.68, 41.00], ["M9", 110.68, 43.00], ["M9", 110.68, 45.00], ["M9", 110.68, 81.00],
    ["M9", 110.68, 83.00], ["M9", 110.68, 85.00], ["M9", 110.68, 121.00], ["M9", 110.68, 123.00],
    ["M9", 110.68, 125.00], ["M9", 110.68, 161.00], ["M9", 110.68, 163.00], ["M9", 110.68, 165.00],
    ["M9", 110.68, 201.00], ["M9", 110.68, 203.00], ["M9", 110.68, 205.00], ["M9", 110.68, 241.00],
    ["M9", 110.68, 243.00], ["M9", 110.68, 245.00], ["M9", 150.68, 41.00], ["M9", 150.68, 43.00],
    ["M9", 150.68, 45.00], ["M9", 150.68, 81.00], ["M9", 150.68, 83.00], ["M9", 150.68, 85.00],
    ["M9", 150.68, 121.00], ["M9", 150.68, 123.00], ["M9", 150.68, 125.00], ["M9", 150.68, 161.00],
    ["M9", 150.68, 163.00], ["M9", 150.68, 165.00], ["M9", 150.68, 201.00], ["M9", 150.68, 203.00],
    ["M9", 150.68, 205.00], ["M9", 150.68, 241.00], ["M9", 150.68, 243.00], ["M9", 150.68, 245.00],
    ["M9", 190.68, 41.00], ["M9", 190.68, 43.00], ["M9", 190.68, 45.00], ["M9", 190.68, 81.00],
    ["M9", 190.68, 83.00], ["M9", 190.68, 85.00], ["M9", 190.68, 121.00], ["M9", 190.68, 123.00],
    ["M9", 190.68, 125.00], ["M9", 190.68, 161.00], ["M9", 190.68, 163.00], ["M9", 190.68, 165.00],
    ["M9", 190.68, 201.00], ["M9", 190.68, 203.00], ["M9", 190.68, 205.00], ["M9", 190.68, 241.00],
    ["M9", 190.68, 243.00], ["M9", 190.68, 245.00], ["M9", 230.68, 41.00], ["M9", 230.68, 43.00],
    ["M9", 230.68, 45.00], ["M9", 230.68, 81.00], ["M9", 230.68, 83.00], ["M9", 230.68, 85.00],
    ["M9", 230.68, 121.00], ["M9", 230.68, 123.00], ["M9", 230.68, 125.00], ["M9", 230.68, 161.00],
    ["M9", 230.68, 163.00], ["M9", 230.68, 165.00], ["M9", 230.68, 201.00], ["M9", 230.68, 203.00],
    ["M9", 230.68, 205.00], ["M9", 230.68, 241.00], ["M9", 230.68, 243.00], ["M9", 230.68, 245.00],
    ["M9", 270.68, 41.00], ["M9", 270.68, 43.00], ["M9", 270.68, 45.00], ["M9", 270.68, 81.00],
    ["M9", 270.68, 83.00], ["M9", 270.68, 85.00], ["M9", 270.68, 121.00], ["M9", 270.68, 123.00],
    ["M9", 270.68, 125.00], ["M9", 270.68, 161.00], ["M9", 270.68, 163.00], ["M9", 270.68, 165.00],
    ["M9", 270.68, 201.00], ["M9", 270.68, 203.00], ["M9", 270.68, 205.00], ["M9", 270.68, 241.00],
    ["M9", 270.68, 243.00], ["M9", 270.68, 245.00], ["M9", 310.68, 41.00], ["M9", 310.68, 43.00],
    ["M9", 310.68, 45.00], ["M9", 310.68, 81.00], ["M9", 310.68, 83.00], ["M9", 310.68, 85.00],
    ["M9", 310.68, 121.00], ["M9", 310.68, 123.00], ["M9", 310.68, 125.00], ["M9", 310.68, 161.00],
    ["M9", 310.68, 163.00], ["M9", 310.68, 165.00], ["M9", 310.68, 201.00], ["M9", 310.68, 203.00],
    ["M9", 310.68, 205.00], ["M9", 310.68, 241.00], ["M9", 310.68, 243.00], ["M9", 310.68, 245.00],
]
