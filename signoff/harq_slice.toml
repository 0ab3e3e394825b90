include = "signoff/harq_slice.limits.toml"
design = "designs/harq_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# context table of the top, simulated with the bench
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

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

# PORT BUDGETS
# Every request input and response output is registered at the slice edge, and the band's
# register stages leave 55% of the period outside the slice.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3793]
output_ns = [0.0, 0.3793]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
