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
