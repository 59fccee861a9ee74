include = "signoff/qsf_slice_1300.limits.toml"
design = "designs/qsf_slice.json"

[files]
synth = "build/qsf_slice/1_synth.v"
def = "build/qsf_slice/6_final.def"
gds = "build/qsf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qsf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsf_slice_shift.sdc"]

# Slice budgets: each crossing to the spine is split between the two sides
# (see the constraints document, slice ports).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# functional outputs, tighter than the chain tails
[[timing.port]]
name = ["req_credit", "rwd_credit", "mem_valid", "mem_rwd", "mem_hdr*", "bisnp_valid", "bisnp_msg*", "win_req_*", "win_rel_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# memories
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

# The block does not use the BIRsp opcode, and the spine routes on the upper
# BITag bits, so the slice reads only the host and entry fields of the message.
[[allow]]
what = "unread_input"
names = ["birsp_msg[0]", "birsp_msg[1]", "birsp_msg[2]", "birsp_msg[3]", "birsp_msg[14]", "birsp_msg[15]", "birsp_msg[16]", "birsp_msg[17]", "birsp_msg[18]", "birsp_msg[19]", "birsp_msg[20]", "birsp_msg[21]", "birsp_msg[22]", "birsp_msg[23]", "birsp_msg[24]", "birsp_msg[25]", "birsp_msg[26]", "birsp_msg[27]", "birsp_msg[28]", "birsp_msg[29]", "birsp_msg[30]", "birsp_msg[31]"]
reason = "the BIRsp opcode (bits 3:0) is not used by the block (interface specification, BIRsp); the spine routes on BITag bits 15:14, drops a BIRsp with bits 19:16 set, and passes bits 31:20 as zero; the slice reads the host and entry fields only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Spare-cell islands, inserted with the floorplan for a later fix in metal alone
[[inserted]]
stage = "layout"
reason = "spare-cell islands are placed with the floorplan (flow/common/spares.tcl) so that a later metal-only fix can add logic and state: each island holds a tie cell and twelve gates, and a tie cell and two scan flops outside the scan chains; every input but a flop's clock is on its island's tie cell, every output is open, and the flops are clocked from the slice's root clock gate, whose tree reaches them like the slice's own registers; neither the RTL nor the synthesized netlist has them, no output reads them, and their names all start with spare_"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5 }

# outline at RTL freeze: the slice set again from its placed area at a 62% start (design plan, slice outline)
[[goal]]
figure = "die_area_um2"
max = 31020
