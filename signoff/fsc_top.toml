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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own domain"
