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

# Registers that synthesis merged or removed
[[retimed]]
registers = ["u_front.build_run_b_steps[3]", "u_front.build_run_b_steps[7]", "u_front.build_run_b_steps[11]", "u_front.build_run_b_ctx[8]", "u_front.u_residual_template.corner_level[0]*", "u_front.u_residual_template.corner_valid[0]"]
reason = "the synthesized netlist has no flip-flop of these names (the rtl check of run 18 finds these 11 only in the RTL), so synthesis merged them into equal registers or found them constant; what they feed rests on the random runs. build_run_b_ctx[8] is 1 from the first derive load on, because the derive stage sets the context to LASTY = 279 plus at most 20, and the k-induction proof tests/formal/run_b_ctx.sby (make run-b-ctx-proof) shows that u_front.u_bin_emitter.held_b_ctx[8], which it feeds, stays 1 from the first element on, so the random runs are expected never to change it"

# The bench runs the lane where it stands in the top, so the top's SRAMs need their models here too
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

# Lane port budgets in func, as constraints/lane_budgets.tcl sets them from constraints/lane_budgets.csv
# The minimum carries the lane's share of the hold terms: 10 ps on the east edge, 30 ps on the west (doc/budgets.rst).
[[timing.port]]
name = "se_valid"
modes = ["func"]
input_ns = [-0.030, 0.583]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "se_data*"
modes = ["func"]
input_ns = [-0.030, 0.583]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "se_ready"
modes = ["func"]
output_ns = [-0.030, 0.628]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rate_valid"
modes = ["func"]
output_ns = [-0.030, 0.708]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rate_value*"
modes = ["func"]
output_ns = [-0.030, 0.708]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fork_valid"
modes = ["func"]
input_ns = [-0.010, 0.503]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fork_addr*"
modes = ["func"]
input_ns = [-0.010, 0.503]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fork_data*"
modes = ["func"]
input_ns = [-0.010, 0.503]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "commit_valid"
modes = ["func"]
input_ns = [-0.010, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "commit_addr*"
modes = ["func"]
input_ns = [-0.010, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "commit_data*"
modes = ["func"]
output_ns = [-0.010, 0.638]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cmd_done"
modes = ["func"]
input_ns = [-0.010, 0.633]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_idle"
modes = ["func"]
output_ns = [-0.010, 0.743]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bin_costed"
modes = ["func"]
output_ns = [-0.010, 0.728]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "nbr_req_valid"
modes = ["func"]
output_ns = [-0.010, 0.583]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "nbr_req_data*"
modes = ["func"]
output_ns = [-0.010, 0.583]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "nbr_req_ready"
modes = ["func"]
input_ns = [-0.010, 0.663]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "nbr_rsp_valid"
modes = ["func"]
input_ns = [-0.010, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "nbr_rsp_data*"
modes = ["func"]
input_ns = [-0.010, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cu_record*"
modes = ["func"]
output_ns = [-0.010, 0.573]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.010, 0.513]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.010, 0.553]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.010, 0.553]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.010, 0.663]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Tester, 30% of the shift period each way, as at the top
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock port driver
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
