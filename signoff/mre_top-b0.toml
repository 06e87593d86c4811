include = "signoff/mre_top.limits.toml"
name = "mre_top-b0"
design = "designs/mre_top.json"

[vars]
rev = "b0"                       # the layout judged, set by make from REV
build = "build"                  # the flow's build root

[[mode]]
name = "func"
sdc = ["constraints/mre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.sdc"]

# LAYOUT
# B0 is placed from A0's finished netlist without its layout cells
# (flow/b0_netlist.tcl) and never synthesized, so A0's stitched netlist is
# the one the final netlist must equal.
[files]
synth = "$build/mre_top/a0/stitched.v"
def = "$build/mre_top/$rev/final.def"
gds = "$build/mre_top/$rev/final.gds"

[[macro]]
name = "mre_slice"
lef = "$build/mre_slice/$rev/mre_slice.lef"
gds = "$build/mre_slice/$rev/final.gds"
lib = { slow = "$build/mre_slice/$rev/mre_slice_SS.lib", typical = "$build/mre_slice/$rev/mre_slice_TT.lib", fast = "$build/mre_slice/$rev/mre_slice_FF.lib" }
report = "$build/signoff/mre_slice-$rev/report.json"   # the B0 slice's own whole run

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the top's scan flops and chains 8 to 11 are already in A0's stitched netlist, which B0's start netlist holds. The RTL ties scan_out[11:8] low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its own sync_2ff while test_mode is low"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the pins drive the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "four-phase APB handshake: the request enters clk_core, the acknowledge and the core-ready flag enter clk_apb, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata", "u_regs.response_data", "u_regs.response_error"]
reason = "the request fields are loaded on the clk_apb edge that raises the request and the response fields on the clk_core edge that raises the acknowledge; each holds until the other side has seen that edge through its sync_2ff, and a core reset does not clear the response fields, so each is sampled only behind a synchronized handshake edge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are 32 bits wide and word aligned, so the interface ignores address bits 1:0"

# FROZEN
[frozen]
start = "$build/mre_top/a0/rebuilt.def"
keep = ["ports", "logic", "pins"]
reason = "B0 keeps A0's finished netlist without its layout cells, so A0's scan chains (no flop swap, stitch or chain reordering) and the cones that A0's repairs rebuilt, and every south- and west-edge pin at A0's position and layer. Only sizes and buffers may change"

# OUTLINE
# 29 rows come off the north edge, the south edge stays.
[[goal]]
figure = "die_width_um"
min = 869.67
max = 869.67

[[goal]]
figure = "die_height_um"
min = 220.86
max = 220.86
