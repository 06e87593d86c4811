include = "signoff/mre_slice.limits.toml"
name = "mre_slice-$rev"
design = "designs/mre_slice.json"

[vars]
rev = "a0"
build = "build"                  # the flow's build root

[[mode]]
name = "func"
sdc = ["constraints/mre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.sdc"]

# Port budgets, derived in doc/floorplan.rst from the top's pipeline: the
# links come from the launch registers over the broadcast buses and the
# selects without a register, the status, line output and sweep registers
# sit in the middle of the spine.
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

[files]
synth = "$build/mre_slice/$rev/synth.v"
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
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the eight chains stitched after global placement; the RTL ties scan_out low"
