include = ["signoff/qsf_top_1300.limits.toml", "flow/top/bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/qsf_top/1_synth.v"
def = "build/qsf_top/6_final.def"
gds = "build/qsf_top/final.gds"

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

# hardened slice, placed four times
[[macro]]
name = "qsf_slice"
lef = "build/qsf_slice/qsf_slice.lef"
gds = "build/qsf_slice/final.gds"
lib = { slow = "build/qsf_slice/qsf_slice_slow.lib", typical = "build/qsf_slice/qsf_slice_typical.lib", fast = "build/qsf_slice/qsf_slice_fast.lib" }
report = "build/signoff/qsf_slice_1300/report.json"

# memories inside the slices
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the transaction layer's reset, unrelated to clk; qsf_sync's two flops in the spine take it, and only their output resets the block"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Spare-cell islands, inserted with the floorplan for a later fix in metal alone
[[inserted]]
stage = "layout"
reason = "spare-cell islands are placed with the floorplan (flow/common/spares.tcl) so that a later metal-only fix can add logic and state: each island holds a tie cell and twelve gates, and a tie cell and two scan flops outside the scan chains; every input but a flop's clock is on its island's tie cell, every output is open, and the flops are clocked from the clock port, which the H-tree hangs on the spine's free tap with the port registers; neither the RTL nor the synthesized netlist has them, no output reads them, and their names all start with spare_"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The BIRsp format leaves bits 31:20 ignored; the spine's ingress takes 19:0.
[[allow]]
what = "unread_input"
names = ["host_birsp_msg[20]", "host_birsp_msg[21]", "host_birsp_msg[22]", "host_birsp_msg[23]", "host_birsp_msg[24]", "host_birsp_msg[25]", "host_birsp_msg[26]", "host_birsp_msg[27]", "host_birsp_msg[28]", "host_birsp_msg[29]", "host_birsp_msg[30]", "host_birsp_msg[31]"]
reason = "bits 31:20 of a BIRsp are ignored by the block (interface specification, BIRsp); the spine's BIRsp ingress register takes bits 19:0"

# outline at RTL freeze: slices at a 62% start, 10 um channels and the 60 um spine (design plan, die outline)
[[goal]]
figure = "die_area_um2"
max = 157580
