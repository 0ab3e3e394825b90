include = "signoff/harq_top.limits.toml"
design = "design.json"
# The constraint audits need about seven hours here (run top-signoff-5) and time out at any
# patience that fits a working session. At two they stop after 120 minutes, which leaves the
# DRC deck, the longest of the other tools at about an hour, its time.
patience = 2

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

# The smoke bench sends COMBINEs that close words of one bank in every row at once, which
# the top bench does not, and requires one demapper beat a cycle through them.
[[extra_bench]]
top = "top_smoke_tb"
files = ["tests/unit/top_smoke_tb.sv"]
plusargs = ["+seed=1"]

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
reason = "asserted asynchronously and released through a synchronizer in each clock domain. The asynchronous assertion goes only to registers that it clears (u_apb's started, request, pready_q and pslverr_q in the pclk domain, u_apb.armed in the clk domain) and to the gates that hold apb_pready and apb_pslverr low. The core side's acknowledge and perform, which select and gate the core registers and the read data, take u_apb.u_crossing_reset, a copy through two more stages that falls only at a clk edge."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through a synchronizer in each clock domain. In the clk domain the asynchronous assertion goes only to registers that it clears, u_apb.armed among them, and to their clock gates (u_apb's scratch, the delivery engine's heads and sources), and rst_n itself clears the output gate flops, which hold the handshake outputs low at once. In the pclk domain it clears only u_apb's started and request. The APB side's answers and its prdata and held clock gates take u_apb.u_core_reset_timed, and the core side's acknowledge and perform take u_apb.u_crossing_reset, copies through two more stages that fall only at an edge of their own clock."

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_index", "u_apb.held_wdata", "u_apb.held_write"]
reason = "the held access is loaded before the request rises and stays until the acknowledge is seen, and the core uses it only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata"]
to = ["u_apb.prdata_n"]
reason = "the core's read data is loaded before the acknowledge rises and stays while it is high, and prdata_n takes it only on the synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]",
  "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]",
  "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]",
  "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]",
  "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]",
  "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
  "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]",
  "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]",
  "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]",
  "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
  "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
  "desc_data[126]", "desc_data[127]"]
reason = "no descriptor uses bits 60 to 127 of the descriptor port, which must be 0"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access is taken in its setup phase on apb_psel alone and answered in its access phase, so only an assertion of the RTL reads apb_penable"
