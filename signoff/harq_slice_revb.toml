include = "signoff/harq_slice.limits.toml"
design = "designs/harq_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice_revb/final.def"
gds = "build/slice_revb/final.gds"

# FROZEN
# Revision B lays out revision A's logic again in an outline 19 rows lower. Its ports, logic
# and pins stay as in revision A's final layout. The netlist, clock tree, placement and base
# layers are left out, because placement, the clock tree and the repairs run again in the new
# outline, so that buffers, sizes and places differ. The outline is left out, because it is
# what revision B changes.
[frozen]
start = "build/slice/final.def"
keep = ["ports", "logic", "pins", "pin_order"]
reason = "revision B keeps the frozen netlist, pins and pin order in an outline 19 rows lower"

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
