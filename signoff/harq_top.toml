include = "signoff/harq_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "harq_slice"
lef = "build/slice/harq_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/harq_slice_slow.lib", fast = "build/slice/harq_slice_fast.lib", typical = "build/slice/harq_slice_typical.lib" }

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.request"]
reason = "the APB crossing's four-phase request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through a synchronizer in each clock domain and in each clock gate's enable"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_index", "u_apb.held_wdata", "u_apb.held_write"]
reason = "the held access is loaded before the request rises and stays until the acknowledge is seen, and the core uses it only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata"]
to = ["u_apb.prdata_q"]
reason = "the core's read data is loaded before the acknowledge rises and stays while it is high, and prdata_q takes it only on the synchronized acknowledge"
