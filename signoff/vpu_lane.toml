# Lane partition: implementation settings beside the locked limits
include = "signoff/vpu_lane.limits.toml"
design = "designs/vpu_lane.json"

[files]
synth = "build/vpu_lane/1_synth.v"
odb = "build/vpu_lane/6_final.odb"
gds = "build/vpu_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/vpu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched by placement after synthesis"

# Port budgets of the lane partition, one set for all eight placements
[[timing.port]]
name = "vclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tw_rdata*"
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "ctl_*"
input_ns = [0.020, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tw_*"
input_ns = [0.020, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "xbo_*"
output_ns = [0.0, 0.700]
load_ff = 20

[[timing.port]]
name = "xbi_*"
input_ns = [0.020, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ld_*"
input_ns = [0.020, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.600]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 20
