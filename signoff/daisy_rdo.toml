include = "signoff/daisy_rdo.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/daisy_rdo/synth.v"
odb = "build/flow/daisy_rdo/final.odb"
gds = "build/flow/daisy_rdo/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "rdo_lane"
lef = "build/flow/rdo_lane/views/rdo_lane.lef"
gds = "build/flow/rdo_lane/final.gds"
lib = { slow = "build/flow/rdo_lane/views/rdo_lane_ss.lib", typical = "build/flow/rdo_lane/views/rdo_lane_tt.lib", fast = "build/flow/rdo_lane/views/rdo_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/daisy_rdo.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/daisy_rdo.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# Scan inputs in func, where setup from them is a false path (constraints/daisy_rdo.func.sdc)
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func, so scan_in reaches only scan inputs that the multiplexers do not select and changes no register; scripts/signoff/scan_shift_sim.py fails when a scan_in port reaches anything else or a scan enable is driven from anything but scan_en"

# Synthesis merges registers whose next state is the same
[[retimed]]
registers = ["s_axi_rresp*"]
reason = "the read and write responses are set by the same cut, reply and core_error terms, so synthesis merges s_axi_rresp[1] into s_axi_bresp[1] and drives both outputs from one flip-flop"

# Port bits that the interface leaves unused or constant (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the command's bits 7 to 5 are reserved and ignored, and AXI accesses are 32-bit aligned, so the two low address bits are never read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"
