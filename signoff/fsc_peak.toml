include = "signoff/fsc_peak.limits.toml"
design = "designs/fsc_peak.json"

[files]
synth = "build/fsc_peak/synth.v"
def = "build/fsc_peak/final.def"
gds = "build/fsc_peak/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsc_peak_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_peak_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
