include = "signoff/fsc_top.limits.toml"
design = "eco/design.json"
patience = 3

# A trial of the revision procedure, not a release: REVISION's minor number
# set from 0x08 to 0x17 in metal on the Release 1.8 top (make
# revision-trial). The RTL of eco/revision_trial.patch, which reads the new
# value, is the reference of the equivalence checks.
[files]
synth = "build/eco/fsc_top/synth.v"
def = "build/fsc_top_revision/final.def"
gds = "build/fsc_top_revision/final.gds"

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
# Written by scripts/bump_sources.py 324 225 from the specification's bump
# pattern. Run it again when the die or the M9 mesh changes.
[power]
sources.VDD = [
    ["M9", 9.88, 15.00], ["M9", 9.88, 17.00], ["M9", 9.88, 19.00], ["M9", 9.88, 21.00],
    ["M9", 9.88, 23.00], ["M9", 9.88, 25.00], ["M9", 9.88, 27.00], ["M9", 9.88, 29.00],
    ["M9", 9.88, 31.00], ["M9", 9.88, 55.00], ["M9", 9.88, 57.00], ["M9", 9.88, 59.00],
    ["M9", 9.88, 61.00], ["M9", 9.88, 63.00], ["M9", 9.88, 65.00], ["M9", 9.88, 67.00],
    ["M9", 9.88, 69.00], ["M9", 9.88, 71.00], ["M9", 9.88, 95.00], ["M9", 9.88, 97.00],
    ["M9", 9.88, 99.00], ["M9", 9.88, 101.00], ["M9", 9.88, 103.00], ["M9", 9.88, 105.00],
    ["M9", 9.88, 107.00], ["M9", 9.88, 109.00], ["M9", 9.88, 111.00], ["M9", 9.88, 135.00],
    ["M9", 9.88, 137.00], ["M9", 9.88, 139.00], ["M9", 9.88, 141.00], ["M9", 9.88, 143.00],
    ["M9", 9.88, 145.00], ["M9", 9.88, 147.00], ["M9", 9.88, 149.00], ["M9", 9.88, 151.00],
    ["M9", 9.88, 175.00], ["M9", 9.88, 177.00], ["M9", 9.88, 179.00], ["M9", 9.88, 181.00],
    ["M9", 9.88, 183.00], ["M9", 9.88, 185.00], ["M9", 9.88, 187.00], ["M9", 9.88, 189.00],
    ["M9", 9.88, 191.00], ["M9", 49.88, 15.00], ["M9", 49.88, 17.00], ["M9", 49.88, 19.00],
    ["M9", 49.88, 21.00], ["M9", 49.88, 23.00], ["M9", 49.88, 25.00], ["M9", 49.88, 27.00],
    ["M9", 49.88, 29.00], ["M9", 49.88, 31.00], ["M9", 49.88, 55.00], ["M9", 49.88, 57.00],
    ["M9", 49.88, 59.00], ["M9", 49.88, 61.00], ["M9", 49.88, 63.00], ["M9", 49.88, 65.00],
    ["M9", 49.88, 67.00], ["M9", 49.88, 69.00], ["M9", 49.88, 71.00], ["M9", 49.88, 95.00],
    ["M9", 49.88, 97.00], ["M9", 49.88, 99.00], ["M9", 49.88, 101.00], ["M9", 49.88, 103.00],
    ["M9", 49.88, 105.00], ["M9", 49.88, 107.00], ["M9", 49.88, 109.00], ["M9", 49.88, 111.00],
    ["M9", 49.88, 135.00], ["M9", 49.88, 137.00], ["M9", 49.88, 139.00], ["M9", 49.88, 141.00],
    ["M9", 49.88, 143.00], ["M9", 49.88, 145.00], ["M9", 49.88, 147.00], ["M9", 49.88, 149.00],
    ["M9", 49.88, 151.00], ["M9", 49.88, 175.00], ["M9", 49.88, 177.00], ["M9", 49.88, 179.00],
    ["M9", 49.88, 181.00], ["M9", 49.88, 183.00], ["M9", 49.88, 185.00], ["M9", 49.88, 187.00],
    ["M9", 49.88, 189.00], ["M9", 49.88, 191.00], ["M9", 89.88, 15.00], ["M9", 89.88, 17.00],
    ["M9", 89.88, 19.00], ["M9", 89.88, 21.00], ["M9", 89.88, 23.00], ["M9", 89.88, 25.00],
    ["M9", 89.88, 27.00], ["M9", 89.88, 29.00], ["M9", 89.88, 31.00], ["M9", 89.88, 55.00],
    ["M9", 89.88, 57.00], ["M9", 89.88, 59.00], ["M9", 89.88, 61.00], ["M9", 89.88, 63.00],
    ["M9", 89.88, 65.00], ["M9", 89.88, 67.00], ["M9", 89.88, 69.00], ["M9", 89.88, 71.00],
    ["M9", 89.88, 95.00], ["M9", 89.88, 97.00], ["M9", 89.88, 99.00], ["M9", 89.88, 101.00],
    ["M9", 89.88, 103.00], ["M9", 89.88, 105.00], ["M9", 89.88, 107.00], ["M9", 89.88, 109.00],
    ["M9", 89.88, 111.00], ["M9", 89.88, 135.00], ["M9", 89.88, 137.00], ["M9", 89.88, 139.00],
    ["M9", 89.88, 141.00], ["M9", 89.88, 143.00], ["M9", 89.88, 145.00], ["M9", 89.88, 147.00],
    ["M9", 89.88, 149.00], ["M9", 89.88, 151.00], ["M9", 89.88, 175.00], ["M9", 89.88, 177.00],
    ["M9", 89.88, 179.00], ["M9", 89.88, 181.00], ["M9", 89.88, 183.00], ["M9", 89.88, 185.00],
    ["M9", 89.88, 187.00], ["M9", 89.88, 189.00], ["M9", 89.88, 191.00], ["M9", 129.88, 15.00],
    ["M9", 129.88, 17.00], ["M9", 129.88, 19.00], ["M9", 129.88, 21.00], ["M9", 129.88, 23.00],
    ["M9", 129.88, 25.00], ["M9", 129.88, 27.00], ["M9", 129.88, 29.00], ["M9", 129.88, 31.00],
    ["M9", 129.88, 55.00], ["M9", 129.88, 57.00], ["M9", 129.88, 59.00], ["M9", 129.88, 61.00],
    ["M9", 129.88, 63.00], ["M9", 129.88, 65.00], ["M9", 129.88, 67.00], ["M9", 129.88, 69.00],
    ["M9", 129.88, 71.00], ["M9", 129.88, 95.00], ["M9", 129.88, 97.00], ["M9", 129.88, 99.00],
    ["M9", 129.88, 101.00], ["M9", 129.88, 103.00], ["M9", 129.88, 105.00], ["M9", 129.88, 107.00],
    ["M9", 129.88, 109.00], ["M9", 129.88, 111.00], ["M9", 129.88, 135.00], ["M9", 129.88, 137.00],
    ["M9", 129.88, 139.00], ["M9", 129.88, 141.00], ["M9", 129.88, 143.00], ["M9", 129.88, 145.00],
    ["M9", 129.88, 147.00], ["M9", 129.88, 149.00], ["M9", 129.88, 151.00], ["M9", 129.88, 175.00],
    ["M9", 129.88, 177.00], ["M9", 129.88, 179.00], ["M9", 129.88, 181.00], ["M9", 129.88, 183.00],
    ["M9", 129.88, 185.00], ["M9", 129.88, 187.00], ["M9", 129.88, 189.00], ["M9", 129.88, 191.00],
    ["M9", 169.88, 15.00], ["M9", 169.88, 17.00], ["M9", 169.88, 19.00], ["M9", 169.88, 21.00],
    ["M9", 169.88, 23.00], ["M9", 169.88, 25.00], ["M9", 169.88, 27.00], ["M9", 169.88, 29.00],
    ["M9", 169.88, 31.00], ["M9", 169.88, 55.00], ["M9", 169.88, 57.00], ["M9", 169.88, 59.00],
    ["M9", 169.88, 61.00], ["M9", 169.88, 63.00], ["M9", 169.88, 65.00], ["M9", 169.88, 67.00],
    ["M9", 169.88, 69.00], ["M9", 169.88, 71.00], ["M9", 169.88, 95.00], ["M9", 169.88, 97.00],
    ["M9", 169.88, 99.00], ["M9", 169.88, 101.00], ["M9", 169.88, 103.00], ["M9", 169.88, 105.00],
    ["M9", 169.88, 107.00], ["M9", 169.88, 109.00], ["M9", 169.88, 111.00], ["M9", 169.88, 135.00],
    ["M9", 169.88, 137.00], ["M9", 169.88, 139.00], ["M9", 169.88, 141.00], ["M9", 169.88, 143.00],
    ["M9", 169.88, 145.00], ["M9", 169.88, 147.00], ["M9", 169.88, 149.00], ["M9", 169.88, 151.00],
    ["M9", 169.88, 175.00], ["M9", 169.88, 177.00], ["M9", 169.88, 179.00], ["M9", 169.88, 181.00],
    ["M9", 169.88, 183.00], ["M9", 169.88, 185.00], ["M9", 169.88, 187.00], ["M9", 169.88, 189.00],
    ["M9", 169.88, 191.00], ["M9", 209.88, 15.00], ["M9", 209.88, 17.00], ["M9", 209.88, 19.00],
    ["M9", 209.88, 21.00], ["M9", 209.88, 23.00], ["M9", 209.88, 25.00], ["M9", 209.88, 27.00],
    ["M9", 209.88, 29.00], ["M9", 209.88, 31.00], ["M9", 209.88, 55.00], ["M9", 209.88, 57.00],
    ["M9", 209.88, 59.00], ["M9", 209.88, 61.00], ["M9", 209.88, 63.00], ["M9", 209.88, 65.00],
    ["M9", 209.88, 67.00], ["M9", 209.88, 69.00], ["M9", 209.88, 71.00], ["M9", 209.88, 95.00],
    ["M9", 209.88, 97.00], ["M9", 209.88, 99.00], ["M9", 209.88, 101.00], ["M9", 209.88, 103.00],
    ["M9", 209.88, 105.00], ["M9", 209.88, 107.00], ["M9", 209.88, 109.00], ["M9", 209.88, 111.00],
    ["M9", 209.88, 135.00], ["M9", 209.88, 137.00], ["M9", 209.88, 139.00], ["M9", 209.88, 141.00],
    ["M9", 209.88, 143.00], ["M9", 209.88, 145.00], ["M9", 209.88, 147.00], ["M9", 209.88, 149.00],
    ["M9", 209.88, 151.00], ["M9", 209.88, 175.00], ["M9", 209.88, 177.00], ["M9", 209.88, 179.00],
    ["M9", 209.88, 181.00], ["M9", 209.88, 183.00], ["M9", 209.88, 185.00], ["M9", 209.88, 187.00],
    ["M9", 209.88, 189.00], ["M9", 209.88, 191.00], ["M9", 249.88, 15.00], ["M9", 249.88, 17.00],
    ["M9", 249.88, 19.00], ["M9", 249.88, 21.00], ["M9", 249.88, 23.00], ["M9", 249.88, 25.00],
    ["M9", 249.88, 27.00], ["M9", 249.88, 29.00], ["M9", 249.88, 31.00], ["M9", 249.88, 55.00],
    ["M9", 249.88, 57.00], ["M9", 249.88, 59.00], ["M9", 249.88, 61.00], ["M9", 249.88, 63.00],
    ["M9", 249.88, 65.00], ["M9", 249.88, 67.00], ["M9", 249.88, 69.00], ["M9", 249.88, 71.00],
    ["M9", 249.88, 95.00], ["M9", 249.88, 97.00], ["M9", 249.88, 99.00], ["M9", 249.88, 101.00],
    ["M9", 249.88, 103.00], ["M9", 249.88, 105.00], ["M9", 249.88, 107.00], ["M9", 249.88, 109.00],
    ["M9", 249.88, 111.00], ["M9", 249.88, 135.00], ["M9", 249.88, 137.00], ["M9", 249.88, 139.00],
    ["M9", 249.88, 141.00], ["M9", 249.88, 143.00], ["M9", 249.88, 145.00], ["M9", 249.88, 147.00],
    ["M9", 249.88, 149.00], ["M9", 249.88, 151.00], ["M9", 249.88, 175.00], ["M9", 249.88, 177.00],
    ["M9", 249.88, 179.00], ["M9", 249.88, 181.00], ["M9", 249.88, 183.00], ["M9", 249.88, 185.00],
    ["M9", 249.88, 187.00], ["M9", 249.88, 189.00], ["M9", 249.88, 191.00], ["M9", 289.88, 15.00],
    ["M9", 289.88, 17.00], ["M9", 289.88, 19.00], ["M9", 289.88, 21.00], ["M9", 289.88, 23.00],
    ["M9", 289.88, 25.00], ["M9", 289.88, 27.00], ["M9", 289.88, 29.00], ["M9", 289.88, 31.00],
    ["M9", 289.88, 55.00], ["M9", 289.88, 57.00], ["M9", 289.88, 59.00], ["M9", 289.88, 61.00],
    ["M9", 289.88, 63.00], ["M9", 289.88, 65.00], ["M9", 289.88, 67.00], ["M9", 289.88, 69.00],
    ["M9", 289.88, 71.00], ["M9", 289.88, 95.00], ["M9", 289.88, 97.00], ["M9", 289.88, 99.00],
    ["M9", 289.88, 101.00], ["M9", 289.88, 103.00], ["M9", 289.88, 105.00], ["M9", 289.88, 107.00],
    ["M9", 289.88, 109.00], ["M9", 289.88, 111.00], ["M9", 289.88, 135.00], ["M9", 289.88, 137.00],
    ["M9", 289.88, 139.00], ["M9", 289.88, 141.00], ["M9", 289.88, 143.00], ["M9", 289.88, 145.00],
    ["M9", 289.88, 147.00], ["M9", 289.88, 149.00], ["M9", 289.88, 151.00], ["M9", 289.88, 175.00],
    ["M9", 289.88, 177.00], ["M9", 289.88, 179.00], ["M9", 289.88, 181.00], ["M9", 289.88, 183.00],
    ["M9", 289.88, 185.00], ["M9", 289.88, 187.00], ["M9", 289.88, 189.00], ["M9", 289.88, 191.00],
]
sources.VSS = [
    ["M9", 25.08, 35.00], ["M9", 25.08, 37.00], ["M9", 25.08, 39.00], ["M9", 25.08, 41.00],
    ["M9", 25.08, 43.00], ["M9", 25.08, 45.00], ["M9", 25.08, 47.00], ["M9", 25.08, 49.00],
    ["M9", 25.08, 51.00], ["M9", 25.08, 75.00], ["M9", 25.08, 77.00], ["M9", 25.08, 79.00],
    ["M9", 25.08, 81.00], ["M9", 25.08, 83.00], ["M9", 25.08, 85.00], ["M9", 25.08, 87.00],
    ["M9", 25.08, 89.00], ["M9", 25.08, 91.00], ["M9", 25.08, 115.00], ["M9", 25.08, 117.00],
    ["M9", 25.08, 119.00], ["M9", 25.08, 121.00], ["M9", 25.08, 123.00], ["M9", 25.08, 125.00],
    ["M9", 25.08, 127.00], ["M9", 25.08, 129.00], ["M9", 25.08, 131.00], ["M9", 25.08, 155.00],
    ["M9", 25.08, 157.00], ["M9", 25.08, 159.00], ["M9", 25.08, 161.00], ["M9", 25.08, 163.00],
    ["M9", 25.08, 165.00], ["M9", 25.08, 167.00], ["M9", 25.08, 169.00], ["M9", 25.08, 171.00],
    ["M9", 25.08, 195.00], ["M9", 25.08, 197.00], ["M9", 25.08, 199.00], ["M9", 25.08, 201.00],
    ["M9", 25.08, 203.00], ["M9", 25.08, 205.00], ["M9", 25.08, 207.00], ["M9", 25.08, 209.00],
    ["M9", 25.08, 211.00], ["M9", 65.08, 35.00], ["M9", 65.08, 37.00], ["M9", 65.08, 39.00],
    ["M9", 65.08, 41.00], ["M9", 65.08, 43.00], ["M9", 65.08, 45.00], ["M9", 65.08, 47.00],
    ["M9", 65.08, 49.00], ["M9", 65.08, 51.00], ["M9", 65.08, 75.00], ["M9", 65.08, 77.00],
    ["M9", 65.08, 79.00], ["M9", 65.08, 81.00], ["M9", 65.08, 83.00], ["M9", 65.08, 85.00],
    ["M9", 65.08, 87.00], ["M9", 65.08, 89.00], ["M9", 65.08, 91.00], ["M9", 65.08, 115.00],
    ["M9", 65.08, 117.00], ["M9", 65.08, 119.00], ["M9", 65.08, 121.00], ["M9", 65.08, 123.00],
    ["M9", 65.08, 125.00], ["M9", 65.08, 127.00], ["M9", 65.08, 129.00], ["M9", 65.08, 131.00],
    ["M9", 65.08, 155.00], ["M9", 65.08, 157.00], ["M9", 65.08, 159.00], ["M9", 65.08, 161.00],
    ["M9", 65.08, 163.00], ["M9", 65.08, 165.00], ["M9", 65.08, 167.00], ["M9", 65.08, 169.00],
    ["M9", 65.08, 171.00], ["M9", 65.08, 195.00], ["M9", 65.08, 197.00], ["M9", 65.08, 199.00],
    ["M9", 65.08, 201.00], ["M9", 65.08, 203.00], ["M9", 65.08, 205.00], ["M9", 65.08, 207.00],
    ["M9", 65.08, 209.00], ["M9", 65.08, 211.00], ["M9", 105.08, 35.00], ["M9", 105.08, 37.00],
    ["M9", 105.08, 39.00], ["M9", 105.08, 41.00], ["M9", 105.08, 43.00], ["M9", 105.08, 45.00],
    ["M9", 105.08, 47.00], ["M9", 105.08, 49.00], ["M9", 105.08, 51.00], ["M9", 105.08, 75.00],
    ["M9", 105.08, 77.00], ["M9", 105.08, 79.00], ["M9", 105.08, 81.00], ["M9", 105.08, 83.00],
    ["M9", 105.08, 85.00], ["M9", 105.08, 87.00], ["M9", 105.08, 89.00], ["M9", 105.08, 91.00],
    ["M9", 105.08, 115.00], ["M9", 105.08, 117.00], ["M9", 105.08, 119.00], ["M9", 105.08, 121.00],
    ["M9", 105.08, 123.00], ["M9", 105.08, 125.00], ["M9", 105.08, 127.00], ["M9", 105.08, 129.00],
    ["M9", 105.08, 131.00], ["M9", 105.08, 155.00], ["M9", 105.08, 157.00], ["M9", 105.08, 159.00],
    ["M9", 105.08, 161.00], ["M9", 105.08, 163.00], ["M9", 105.08, 165.00], ["M9", 105.08, 167.00],
    ["M9", 105.08, 169.00], ["M9", 105.08, 171.00], ["M9", 105.08, 195.00], ["M9", 105.08, 197.00],
    ["M9", 105.08, 199.00], ["M9", 105.08, 201.00], ["M9", 105.08, 203.00], ["M9", 105.08, 205.00],
    ["M9", 105.08, 207.00], ["M9", 105.08, 209.00], ["M9", 105.08, 211.00], ["M9", 145.08, 35.00],
    ["M9", 145.08, 37.00], ["M9", 145.08, 39.00], ["M9", 145.08, 41.00], ["M9", 145.08, 43.00],
    ["M9", 145.08, 45.00], ["M9", 145.08, 47.00], ["M9", 145.08, 49.00], ["M9", 145.08, 51.00],
    ["M9", 145.08, 75.00], ["M9", 145.08, 77.00], ["M9", 145.08, 79.00], ["M9", 145.08, 81.00],
    ["M9", 145.08, 83.00], ["M9", 145.08, 85.00], ["M9", 145.08, 87.00], ["M9", 145.08, 89.00],
    ["M9", 145.08, 91.00], ["M9", 145.08, 115.00], ["M9", 145.08, 117.00], ["M9", 145.08, 119.00],
    ["M9", 145.08, 121.00], ["M9", 145.08, 123.00], ["M9", 145.08, 125.00], ["M9", 145.08, 127.00],
    ["M9", 145.08, 129.00], ["M9", 145.08, 131.00], ["M9", 145.08, 155.00], ["M9", 145.08, 157.00],
    ["M9", 145.08, 159.00], ["M9", 145.08, 161.00], ["M9", 145.08, 163.00], ["M9", 145.08, 165.00],
    ["M9", 145.08, 167.00], ["M9", 145.08, 169.00], ["M9", 145.08, 171.00], ["M9", 145.08, 195.00],
    ["M9", 145.08, 197.00], ["M9", 145.08, 199.00], ["M9", 145.08, 201.00], ["M9", 145.08, 203.00],
    ["M9", 145.08, 205.00], ["M9", 145.08, 207.00], ["M9", 145.08, 209.00], ["M9", 145.08, 211.00],
    ["M9", 185.08, 35.00], ["M9", 185.08, 37.00], ["M9", 185.08, 39.00], ["M9", 185.08, 41.00],
    ["M9", 185.08, 43.00], ["M9", 185.08, 45.00], ["M9", 185.08, 47.00], ["M9", 185.08, 49.00],
    ["M9", 185.08, 51.00], ["M9", 185.08, 75.00], ["M9", 185.08, 77.00], ["M9", 185.08, 79.00],
    ["M9", 185.08, 81.00], ["M9", 185.08, 83.00], ["M9", 185.08, 85.00], ["M9", 185.08, 87.00],
    ["M9", 185.08, 89.00], ["M9", 185.08, 91.00], ["M9", 185.08, 115.00], ["M9", 185.08, 117.00],
    ["M9", 185.08, 119.00], ["M9", 185.08, 121.00], ["M9", 185.08, 123.00], ["M9", 185.08, 125.00],
    ["M9", 185.08, 127.00], ["M9", 185.08, 129.00], ["M9", 185.08, 131.00], ["M9", 185.08, 155.00],
    ["M9", 185.08, 157.00], ["M9", 185.08, 159.00], ["M9", 185.08, 161.00], ["M9", 185.08, 163.00],
    ["M9", 185.08, 165.00], ["M9", 185.08, 167.00], ["M9", 185.08, 169.00], ["M9", 185.08, 171.00],
    ["M9", 185.08, 195.00], ["M9", 185.08, 197.00], ["M9", 185.08, 199.00], ["M9", 185.08, 201.00],
    ["M9", 185.08, 203.00], ["M9", 185.08, 205.00], ["M9", 185.08, 207.00], ["M9", 185.08, 209.00],
    ["M9", 185.08, 211.00], ["M9", 225.08, 35.00], ["M9", 225.08, 37.00], ["M9", 225.08, 39.00],
    ["M9", 225.08, 41.00], ["M9", 225.08, 43.00], ["M9", 225.08, 45.00], ["M9", 225.08, 47.00],
    ["M9", 225.08, 49.00], ["M9", 225.08, 51.00], ["M9", 225.08, 75.00], ["M9", 225.08, 77.00],
    ["M9", 225.08, 79.00], ["M9", 225.08, 81.00], ["M9", 225.08, 83.00], ["M9", 225.08, 85.00],
    ["M9", 225.08, 87.00], ["M9", 225.08, 89.00], ["M9", 225.08, 91.00], ["M9", 225.08, 115.00],
    ["M9", 225.08, 117.00], ["M9", 225.08, 119.00], ["M9", 225.08, 121.00], ["M9", 225.08, 123.00],
    ["M9", 225.08, 125.00], ["M9", 225.08, 127.00], ["M9", 225.08, 129.00], ["M9", 225.08, 131.00],
    ["M9", 225.08, 155.00], ["M9", 225.08, 157.00], ["M9", 225.08, 159.00], ["M9", 225.08, 161.00],
    ["M9", 225.08, 163.00], ["M9", 225.08, 165.00], ["M9", 225.08, 167.00], ["M9", 225.08, 169.00],
    ["M9", 225.08, 171.00], ["M9", 225.08, 195.00], ["M9", 225.08, 197.00], ["M9", 225.08, 199.00],
    ["M9", 225.08, 201.00], ["M9", 225.08, 203.00], ["M9", 225.08, 205.00], ["M9", 225.08, 207.00],
    ["M9", 225.08, 209.00], ["M9", 225.08, 211.00], ["M9", 265.08, 35.00], ["M9", 265.08, 37.00],
    ["M9", 265.08, 39.00], ["M9", 265.08, 41.00], ["M9", 265.08, 43.00], ["M9", 265.08, 45.00],
    ["M9", 265.08, 47.00], ["M9", 265.08, 49.00], ["M9", 265.08, 51.00], ["M9", 265.08, 75.00],
    ["M9", 265.08, 77.00], ["M9", 265.08, 79.00], ["M9", 265.08, 81.00], ["M9", 265.08, 83.00],
    ["M9", 265.08, 85.00], ["M9", 265.08, 87.00], ["M9", 265.08, 89.00], ["M9", 265.08, 91.00],
    ["M9", 265.08, 115.00], ["M9", 265.08, 117.00], ["M9", 265.08, 119.00], ["M9", 265.08, 121.00],
    ["M9", 265.08, 123.00], ["M9", 265.08, 125.00], ["M9", 265.08, 127.00], ["M9", 265.08, 129.00],
    ["M9", 265.08, 131.00], ["M9", 265.08, 155.00], ["M9", 265.08, 157.00], ["M9", 265.08, 159.00],
    ["M9", 265.08, 161.00], ["M9", 265.08, 163.00], ["M9", 265.08, 165.00], ["M9", 265.08, 167.00],
    ["M9", 265.08, 169.00], ["M9", 265.08, 171.00], ["M9", 265.08, 195.00], ["M9", 265.08, 197.00],
    ["M9", 265.08, 199.00], ["M9", 265.08, 201.00], ["M9", 265.08, 203.00], ["M9", 265.08, 205.00],
    ["M9", 265.08, 207.00], ["M9", 265.08, 209.00], ["M9", 265.08, 211.00], ["M9", 305.08, 35.00],
    ["M9", 305.08, 37.00], ["M9", 305.08, 39.00], ["M9", 305.08, 41.00], ["M9", 305.08, 43.00],
    ["M9", 305.08, 45.00], ["M9", 305.08, 47.00], ["M9", 305.08, 49.00], ["M9", 305.08, 51.00],
    ["M9", 305.08, 75.00], ["M9", 305.08, 77.00], ["M9", 305.08, 79.00], ["M9", 305.08, 81.00],
    ["M9", 305.08, 83.00], ["M9", 305.08, 85.00], ["M9", 305.08, 87.00], ["M9", 305.08, 89.00],
    ["M9", 305.08, 91.00], ["M9", 305.08, 115.00], ["M9", 305.08, 117.00], ["M9", 305.08, 119.00],
    ["M9", 305.08, 121.00], ["M9", 305.08, 123.00], ["M9", 305.08, 125.00], ["M9", 305.08, 127.00],
    ["M9", 305.08, 129.00], ["M9", 305.08, 131.00], ["M9", 305.08, 155.00], ["M9", 305.08, 157.00],
    ["M9", 305.08, 159.00], ["M9", 305.08, 161.00], ["M9", 305.08, 163.00], ["M9", 305.08, 165.00],
    ["M9", 305.08, 167.00], ["M9", 305.08, 169.00], ["M9", 305.08, 171.00], ["M9", 305.08, 195.00],
    ["M9", 305.08, 197.00], ["M9", 305.08, 199.00], ["M9", 305.08, 201.00], ["M9", 305.08, 203.00],
    ["M9", 305.08, 205.00], ["M9", 305.08, 207.00], ["M9", 305.08, 209.00], ["M9", 305.08, 211.00],
]

# RECOVERED CELLS
# Release 1.3 took out most of the hold delay cells (run record "Hold delay
# cells"). These bounds, a little over its figures and under Release 1.2's
# (25,367 cells added to the synthesized netlist, 5067.5 um2 of
# cells), keep a later layout from losing them unseen. From Release 1.5 they
# count the spare cells too (728 cells, 83.4 um2).
[[goal]]
figure = "added_cells"
value = "placed_cells - synth_cells"
max = 18550

[[goal]]
figure = "cell_area_um2"
max = 4790

# Power in the bench's workload at the typical corner, under Release 1.2's
# 168.7 mW (about 165.2 mW with the recovered cells).
[[goal]]
figure = "power_mw"
max = 167.5

# REVISION IN METAL
# Every cell keeps its master and place, and the layers that the procedure
# does not need keep every wire and via (specification, section Revision in
# metal). The move takes each bit's VIA12 to the other pin of its pair. The
# check counts a via on every layer that it spans, so M1 and M2 stay open
# here although their masks do not change, which the GDS comparison of make
# revision-trial shows.
[frozen]
start = "build/fsc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the revision procedure moves each bit's VIA12, one statement on M1, V1 and M2, between the pins of its tie pair"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Five bits differ between 0x08 and 0x17.
[[goal]]
figure = "nets_rerouted"
max = 5
