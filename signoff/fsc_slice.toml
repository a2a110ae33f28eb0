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

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
