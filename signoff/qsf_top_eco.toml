# Release 1.1 of the top: release 1.0's layout with the ECO slice (flow/eco.mk)
include = ["signoff/qsf_top.limits.toml", "flow/top/bumps.toml"]
design = "designs/qsf_top_eco.json"
patience = 3

[files]
synth = "build/eco/qsf_top/1_synth.v"
def = "build/eco/qsf_top/6_final.def"
gds = "build/eco/qsf_top/final.gds"

# The ECO is in the slice alone, so chip integration keeps release 1.0's view
# of the top: its netlist, placement, pins, outline and every wire and via.
# The start is release 1.0's routed top before its final stage, which adds
# only fillers, because the ECO's final layout is release 1.0's byte for byte
# and the check refuses a start that equals the layout it judges.
[frozen]
start = "build/qsf_top/5_3_eco.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.1 changes the slice alone and keeps no port change, so the top's own netlist, placement, pins, outline, signal routing on M1 to M7 and grid on M8 and M9 stay as released; only the slice views under it change"

[[mode]]
name = "func"
sdc = ["constraints/qsf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsf_top_shift.sdc"]

# Function budgets of the ports that the locked limits leave out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# the ECO slice, placed four times, and its own sign-off run
[[macro]]
name = "qsf_slice"
lef = "build/eco/qsf_slice/qsf_slice.lef"
gds = "build/eco/qsf_slice/final.gds"
lib = { slow = "build/eco/qsf_slice/qsf_slice_slow.lib", typical = "build/eco/qsf_slice/qsf_slice_typical.lib", fast = "build/eco/qsf_slice/qsf_slice_fast.lib" }
report = "build/signoff/qsf_slice_eco/report.json"

# memories inside the slices
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["build/eco/src/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/eco/src/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/eco/src/macros/fakeregfile_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the transaction layer's reset, unrelated to clk; qsf_sync's two flops in the spine take it, and only their output resets the block"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The BIRsp format leaves bits 31:20 ignored; the spine's ingress takes 19:0.
[[allow]]
what = "unread_input"
names = ["host_birsp_msg[20]", "host_birsp_msg[21]", "host_birsp_msg[22]", "host_birsp_msg[23]", "host_birsp_msg[24]", "host_birsp_msg[25]", "host_birsp_msg[26]", "host_birsp_msg[27]", "host_birsp_msg[28]", "host_birsp_msg[29]", "host_birsp_msg[30]", "host_birsp_msg[31]"]
reason = "bits 31:20 of a BIRsp are ignored by the block (interface specification, BIRsp format); the spine's BIRsp ingress register takes bits 19:0"

# Release 1.1 keeps release 1.0's sustained snoop rate (97.5 BISnps per 1,000
# cycles in the slowest slice of the workload run) within 2%: with every host
# below its limit no mark is set and the slice behaves as released.
[[goal]]
figure = "workload_rate_against_release_1_0"
value = "bench_bisnp_per_kcycle / 97.5"
min = 0.98
max = 1.02
