include = "signoff/fsc_slice.limits.toml"
design = "designs/fsc_slice.json"

[files]
synth = "build/fsc_slice/synth.v"
def = "build/fsc_slice/final.def"
gds = "build/fsc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_slice_shift.sdc"]

[[extra_bench]]
top = "fsc_slice_tb"
files = ["tb/fsc_slice_tb.sv"]
inc = ["rtl"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# PORT BUDGETS
# First budgets: the top side takes 60% of each period on every port, since
# each port is registered on both sides of the boundary.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
