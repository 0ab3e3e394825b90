include = "signoff/harq_slice.limits.toml"
design = "designs/harq_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/harq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
