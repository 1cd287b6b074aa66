include = "signoff/rdo_lane.limits.toml"
design = "designs/rdo_lane.json"
patience = 4

[files]
synth = "build/flow/rdo_lane/synth.v"
odb = "build/flow/rdo_lane/final.odb"
gds = "build/flow/rdo_lane/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rdo_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rdo_lane.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# The bench runs the lane where it stands in the top, so the top's SRAMs need their models here too
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]
