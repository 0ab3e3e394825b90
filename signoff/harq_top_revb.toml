include = "signoff/harq_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top_revb/final.def"
gds = "build/top_revb/final.gds"

# FROZEN
# Revision B lays out revision A's logic again in a die 19 rows lower at its north edge. Its
# ports, logic and pin order stay as in revision A's final layout. The netlist, clock tree,
# placement and base layers are left out, because placement, the clock tree and the repairs
# run again, so that buffers, sizes and places differ. Pins and outline are left out, because
# the north pins come down with the north edge.
[frozen]
start = "build/top/final.def"
keep = ["ports", "logic", "pin_order"]
reason = "revision B keeps the frozen netlist and the pin order in a die 19 rows lower"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "harq_slice"
lef = "build/slice_revb/harq_slice.lef"
gds = "build/slice_revb/final.gds"
lib = { slow = "build/slice_revb/harq_slice_slow.lib", fast = "build/slice_revb/harq_slice_fast.lib", typical = "build/slice_revb/harq_slice_typical.lib" }

# The scan ports keep their shift budget in func mode too, where a false path takes them out.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[mode]]
name = "func"
sdc = ["constraints/harq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
