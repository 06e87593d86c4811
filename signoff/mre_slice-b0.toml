include = "signoff/mre_slice.limits.toml"
name = "mre_slice-b0"
design = "designs/mre_slice.json"

[vars]
rev = "b0"                       # the layout judged, set by make from REV
build = "build"                  # the flow's build root

[[mode]]
name = "func"
sdc = ["constraints/mre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.sdc"]

# PORT BUDGETS
# As in A0, derived in doc/floorplan.rst.
[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# LAYOUT
# B0 is placed from A0's stitched netlist and never synthesized, so that
# netlist is the one the final netlist must equal, scan chains included.
[files]
synth = "$build/mre_slice/a0/stitched.v"
def = "$build/mre_slice/$rev/final.def"
gds = "$build/mre_slice/$rev/final.gds"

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
reason = "the scan flops and the eight chains are already in A0's stitched netlist, which B0 starts from. The RTL ties scan_out low"

# FROZEN
[frozen]
start = "$build/mre_slice/a0/8_scan_stitch.def"
keep = ["ports", "logic", "pins"]
reason = "B0 keeps A0's scan netlist (no flop swap, stitch or chain reordering) and every slice pin at A0's position and layer, so the top can place either revision. Only sizes and buffers may change"

# OUTLINE
# 29 rows come off the north edge, the south edge stays.
[[goal]]
figure = "die_width_um"
min = 99.684
max = 99.684

[[goal]]
figure = "die_height_um"
min = 189.81
max = 189.81

# A0's cells in B0's shorter core give about 52% in the plan's count. This
# figure counts the routed cells, 53.35% in A0, so B0 should reach 55.6%.
[[goal]]
figure = "utilisation_pct"
max = 56.0
