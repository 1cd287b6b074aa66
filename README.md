# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 85 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, signal wires on M4 to M7 in blue, orange, green and purple; the power straps are left out (M8 and M9 faintly). `runs/rdo_lane.png` is the lane of run 85 (the same layout as runs 52 and 79 to 84).

## Status

The design is not signed off. Run 85 is the latest clean `make signoff` (`runs/85-clean-make-signoff.rst`): `make signoff FLOW_THREADS=12` from a clean clone of commit ef57558, not fast-forwarded. The lane passes `signoff`; the top fails it on three items, and the own checks `flat-timing` and `lane-budgets` fail. All five are listed in `signoff/pending` with their figures and causes. The last layout that passed `signoff` at both levels is run 84's (`runs/84-clean-make-signoff.rst`, commit 97f4677: setup +3.9 ps at SS, hold +1.4 ps at FF, port skew 39.0 ps; lane budgets 51 misses, 2 of them setup parts up to 42.2 ps over).

- `rdo_lane`: **SIGNOFF PASS**, 27 checks, every recorded figure equal to runs 52 and 82 to 84.
- `daisy_rdo`: **SIGNOFF FAIL**, 26 checks passed. `slack`: hold -1.0 ps at FF at `u_lane2/nbr_rsp_data[24]` (1 of 8,887 endpoints), setup +8.3 ps at SS. `electrical`: `clkbuf_0_clk/A` 331.2 ps at SS against 320 ps (the `clk` port net, 34.2 fF from the port to the tree's root, unbuffered). `clocks`: port skew 50.5 ps at SS against 47.15 ps, 6 of 21 port registers over; clock-pin slew 47.4 ps at TT. `routing`: 0 violations.
- The project's own checks: `flat-timing` fails on hold at FF (-15.0 ps, 7 paths from the top into `u_lane2`'s input registers, in both modes), and `lane-budgets` on 49 misses of the budget split, all of them hold parts of the top or `scan_input`'s placements without a setup path; no setup part of the top is over its split. The other checks pass. `make signoff` therefore exits with an error.

Every hold repair before the top's hold change leaves the lanes' input pins to it (`repair_hold` in `flow/common.tcl`), so that no repair puts its one fixed delay cell before a lane pin, and the setup change swaps the top's cells on any path whose top part misses the split to SLVT (`flow/lane_split.tcl`). The hold misses of run 85 are on paths into `u_lane2`'s inputs: after the hold change's routing the top's worst hold at FF read +0.6 ps on the lane views, under the change's 6 ps target, and the views read these paths up to 14 ps better than the flat netlists.

The own check `lane-obstructions` (`scripts/signoff/lane_obstructions.tcl`) fails on any top wire or via shape inside a lane's obstruction. It runs on the routed top in `make signoff`; `make test` routes nothing and runs only its bad input, on the top at global placement.

What `make test` (CI) can and cannot show: it runs the bench, coverage and mutant checks of `signoff` on the RTL, the lane's flow through placement, and the top through floorplan and global placement on the placed lane's views, with the floorplan and scan target check (`scripts/check_floorplan.tcl`), which fails when a chain ends on a flip-flop that is not clocked from `clk` through buffers alone. It builds no clock tree and routes nothing, so port skew itself, slack, slew, IR drop and routing markers come only from `make signoff`. The bench's `test=template` run codes corner levels of 32 to 63 across an uncoded subblock, which the row's corner entry must carry in all six bits.

Release 1.0 rests on run 44 (`runs/44-clean-make-signoff.rst`, commit 947ae13; `doc/release-1.0.rst`); `make release` has not been run on runs 84 or 85. The table gives run 85's figures where the run measured them (the lane's also being run 52's), and each row names its run.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +3.8 ps at SS (`commit_addr[1]`), hold +9.6 ps at FF, with the hold touch-up (`flow/hold_touchup.tcl`) | run 52, commit 41cfe49 |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 14.7 ps (`clocks`) | run 52 |
| Lane clock-pin slew at TT | ≤ 60 ps | 38.3 ps worst, with `BUFx4` leaf buffers and every SRAM clock pin on its own tap (run 44: 28.0 ps with `BUFx12` leaves) | run 52 |
| Lane routing | no violation | `routing` and `drc` pass | run 52 |
| Lane cells | about 24,000 | 23,377 at placement, 24,802 routed (run 44: 25,871 routed); `signoff`'s size check counts 21,387 logic cells, buffers and ties aside (bar 36,000, 1.5 times the planned 24,000) | run 52 |
| Lane hold cells | as few as the budgets allow | 698 delay cells in the final netlist, 76 of them driving a scan input (run 44: 1,661, and 1,086 on scan inputs in run 42's netlist, which run 44 repeats) | run 52 |
| Lane utilization | 54% | 54% as floorplanned, 55.7% at global placement, 56.4% routed, inside the floorplan check's 54% +/- 3% (run 44: 59.3%) | run 52, `scripts/check_floorplan.tcl` on the lane |
| Lane power | | 47.1 mW at the bench workload, TT (35.3 mW of it SRAM, 4.1 mW clock tree; `doc/integration.rst`, Power consumption, gives run 44's breakdown) | run 52 |
| Lane whole `signoff` run | SIGNOFF PASS | **PASS**, 27 checks, from a clean checkout, in runs 52, 75, 79 and 82 to 85 with the same recorded figures; `--release` not run on them (run 44: PASS, 28 checks) | run 85, commit ef57558 |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +8.3 ps at SS; **hold -1.0 ps at FF** at `u_lane2/nbr_rsp_data[24]`, 1 of 8,887 endpoints, in both modes (run 84: +3.9 and +1.4 ps) | run 85 |
| Top port registers from the mean, clock-pin slew | ≤ 47.15 ps, ≤ 60 ps at TT | **50.5 ps** at SS (6 of 21 over, worst `u_cmd_unit.command[4]`), 47.4 ps (run 84: 39.0 ps, 0 over) | run 85 |
| Top slew and capacitance | within Liberty's limits | **`clkbuf_0_clk/A` 331.2 ps against 320 ps at SS**, the `clk` port net unbuffered from the port to the tree's root (run 84: `electrical` passed) | run 85 |
| Top DRC and LVS | none beyond a stock block's | `drc`, `lvs` and `routing` pass (0 violations); no top wire inside a lane's obstruction (`make -f flow/signoff.mk lane-obstructions`) | run 85 |
| Top whole `signoff` run | SIGNOFF PASS | **FAIL**, 26 checks passed; `slack`, `clocks` and `electrical` failed (run 84: PASS, 29 checks, commit 97f4677; run 44: PASS, 29 checks, `--release` PASS, 30 checks, commit 947ae13) | run 85, commit ef57558 |
| Top hold buffers after the tree, delay cells final | as few as the chains allow | with the lane input pins set aside, 243 hold buffers after the tree, 92 at global route and 113 in the route change; the hold change placed 64 delay cells, none before a lane pin, and left no endpoint; 16,913 cells (2,749.3 um2) in the final netlist | run 85 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload`, run 44 |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 as placed | at placement 4 x 23,377 + 14,558 = 108,066 (1% under), the top's own 14,558 **12% above its planned 13,000**; routed 4 x 24,802 + 16,913 = 116,121, **7% above 109,000**, the top's own 16,913 **30% above 13,000** | run 85 (`build/flow/*/reports/place_cells.rpt`, `final_cells.rpt`) |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 6.0% of its routed cells (run 52's cell report; the check was not run on run 52), top 9.3% routed (run 44, `make -f flow/signoff.mk slvt-share`) | runs 52 and 44 |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | **49 group placements over their split**, no setup part among them: 45 hold parts of the top (worst `nbr_req` of `u_lane1`, -23.5 ps at `nbr_req_data[9]` against 70) and `scan_input`'s 4 placements, which have no setup path in func; the largest setup parts are `cu_record` of `u_lane1` 464.8 ps against 473 and `nbr_rsp` of `u_lane3` 461.7 against 488; `signoff/pending` and `doc/budgets.rst`, As built | run 85, `make -f flow/signoff.mk lane-budgets` |
| Scan shift through every chain | no error | 8 top chains and the lane's 2, no error | run 85, `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.207% (run 52); top 1.378% (run 85; run 79: 1.378% on VDD, 1.166% on VSS) | runs 52 and 85 |
| Power at TT, bench workload | | lane 47.1 mW; top 220.4 mW with its four lanes (`doc/integration.rst`, Power consumption, gives run 44's breakdown) | runs 52 and 85 |
| Flat setup and hold, both corners and modes | ≥ 0 | func: setup +8.3 ps at SS, hold +12.0 ps at SS and **-15.0 ps at FF**; scan_shift: hold +11.8 ps at SS and **-15.0 ps at FF**; the 7 failing paths run from the top into `u_lane2`'s input registers; every register clocked by both edges in all four sessions (held-open clock gate view) | run 85, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | no M7 shape on a reserved track (95,063 checked) | run 85, `make -f flow/signoff.mk reserved-m7` |
| Top wires inside a lane's obstruction | none | 0 shapes on 18,167 routed nets | run 85, `make -f flow/signoff.mk lane-obstructions` |

## Using the repository

You need the tools installed on this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. The design is signed off when one clean `make signoff` gives SIGNOFF PASS at both levels and every own check passes.

| Command | What it does |
|---|---|
| `make test` | The test suite that CI runs: model tests, budget check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane's flow through global placement with its constraint and supply checks, `signoff run --early` at both levels, the floorplan and scan target check on the lane and on the top at global placement (on the placed lane's views), each with a bad input, the lane obstruction check's bad input on that top, and the lane abstract's cut (`flow/abstract_pin_cutouts.py`) on a small case and a bad input. It ends with a line `N passed, N failed`. It builds no clock tree and routes nothing, so no figure of a routed level (slack, port skew, slew, IR drop) comes from it: those come only from `make signoff`, whose top needs the lane's whole flow first. |
| `make model` | The Murphi models (outside CI; needs the Debian package `rumur`). |
| `make cases` | Regenerates the scenario files in `tests/cases` from the reference model. |
| `make flow` | Both levels from synthesis to GDS. |
| `make views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, each corner and mode) under `build/handoff`, refused unless they come from one run. |
| `make pin-plan` | The pin plan of both levels, `doc/pin_plan.csv`, from the final databases. |
| `make run-b-ctx-proof` | The proof that the lane's run-B context keeps bit 8 set after the first element, and its failing case. |
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff --record` on `signoff/rdo_lane.toml` as soon as the lane is built, beside the top's flow, and on `signoff/daisy_rdo.toml` after it (each run writes its figures to `runs/signoff.csv`, which is generated), and runs the project's own checks (`make own-checks`). |
| `make release` | `signoff --release` on both levels' databases from `make signoff`, reports under `build/signoff/release`: nothing may be open. |

The build folder `build/` may be a link to a larger disk. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, and the main sizes and margins.
- `doc/interface.rst`: ports, element words, bins, contexts, costs, decisions, resets and the AXI register map.
- `doc/budgets.rst`: the lane port budgets, split from the measured parts of both levels.
- `doc/integration.rst`: notes for the chip integrator: the hand-off views, outline, reserved M7 tracks, power, clocks, resets, scan, and what is estimated or open (figures name the run that measured them).
- `doc/release-1.0.rst`: release 1.0, the run that it rests on, its verdicts and its open items.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/models.rst`, `doc/verification.rst`, `doc/own_checks.rst`: the protocol models, the bench, and the project's own sign-off scripts.
- `runs/`: the table of runs and a record of each run that decided something.
