# Top level after ECO 1 (the illegal-op record register) on the routed Release 1.2 database
include = "signoff/barrow_vpu_eco1.limits.toml"
design = "build/barrow_vpu_eco1/src/design.json"
patience = 4

[vars]
lane_views = "build/vpu_lane/abstract"
top_dir = "build/barrow_vpu_eco1"

# Release 1.2's routed top is the start, and only the cells of the change may differ
[frozen]
start = "build/barrow_vpu/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_64376_", "_64418_", "_65082_", "_56720_", "_56282_", "_56241_", "_56199_", "_56157_", "_56115_",
          "_56073_", "_56675_", "_56632_", "_56589_", "_56376_", "_56327_", "_34722_", "_56674_",
          "u_dispatch.illegal_count_q*", "u_dispatch.illegal_opcode_q*"]
reason = "the 17 gates drove only logic that the new read path and decoder replace, and the ECO removes them; the twelve ILLEGAL_INFO flops are new scan flops on existing leaves of the vclk tree"

# Goals, estimated before the routed ECO run. The first estimate (150 cells added, 300 nets rerouted)
# was made before the patch existed. When these bounds were set, the patch had 146 cells, the apply stage
# added 36 hold buffers on the new flops' port paths and touched 343 nets, so we allowed 50 cells for
# repair after routing and twice the touched nets for the neighbours that the detailed router rips up.
# The patch that puts the late ops inputs last has 163 cells, and the bounds were kept.
[[goal]]
figure = "cells_added"
max = 230

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

[[macro]]
name = "vpu_lane"
lef = "$lane_views/vpu_lane.lef"
gds = "build/vpu_lane/6_final.gds"
lib = { slow = "$lane_views/vpu_lane_ss.lib", fast = "$lane_views/vpu_lane_ff.lib", typical = "$lane_views/vpu_lane_tt.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/barrow_vpu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barrow_vpu.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# Clock and reset pins, driven like the other ports
[[timing.port]]
name = "vclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "vrst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hrst_n"
driver = "BUFx2_ASAP7_75t_R"

# Scan ports: a tester's budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional ports in shift mode, at the tester's 100 MHz
[[timing.port]]
name = "ops_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack", "u_cdc.in_reset"]
reason = "host request and acknowledge toggles, and the vclk reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.req_write", "u_cdc.req_offset", "u_cdc.req_wdata", "u_cdc.resp_rdata", "u_cdc.resp_error"]
reason = "held bundles, loaded only while request and acknowledge are idle and read two edges after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["vrst_n", "hrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in assertion and release by two plain flops"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan data moves only in shift mode; in the functional mode the lanes' scan multiplexers hold their functional inputs"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
         "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
         "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot",
         "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the bus decoder that drives ahb_hsel decodes the upper address; bursts, protection, locking and SEQ against NONSEQ change nothing in a register slave"

[[allow]]
what = "unread_input"
names = ["ops_data[0]", "ops_data[1]", "ops_data[2]", "ops_data[3]", "ops_data[4]", "ops_data[5]", "ops_data[26]",
         "ops_data[27]"]
reason = "reserved bits of the op word, and imm bits 10 and 11, which no opcode reads"
