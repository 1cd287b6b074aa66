# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 37 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, signal wires on M4 to M7 in blue, orange, green and purple; the power straps are left out (M8 and M9 faintly). `runs/rdo_lane.png` is the lane of run 37.

## Status

The design is **not signed off**. The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench and the constraints are complete.

Run 37 is the latest `make signoff` from a clean checkout (commit 495b316, `runs/37-clean-make-signoff.rst`). Both levels are **SIGNOFF FAIL**:

- The lane fails `slack` only: hold -0.3 ps at FF on two port paths. Sign-off derates the reference latency of the port budgets (0.95 of 207.5 ps for a hold launch) and the flow's timer does not, so every lane port path reads about 10.4 ps worse at sign-off than in the flow. Its `clocks` passes now that every SRAM clock pin has a tap of its own (28.0 ps of clock-pin slew at TT), as do IR drop (0.207%), setup (+11.4 ps) and the other 24 checks.
- The top fails `routing`: 5 router markers that the hold change's routing held from its 11th iteration to its 24th (two M6 wire ends at the east edges of `u_lane1` and `u_lane2`, one M3 wire against a VSS rail). `electrical` now passes with the hold change's second slew pass, as do `slack` (+22.0 ps, +5.0 ps), `clocks`, `drc`, `lvs` and `ir` (1.455% with the lanes' power). `levels` is open because the lane failed. A repair stage that routes the nets named by the markers again (`flow/route_repair.tcl`, now in the top's flow) took run 37's top to 1 marker, the M3 one (run 38).
- Flat timing meets setup and hold in both modes at SS and FF (+19.5 ps, +1.8 ps), as do scan shift, the four-state simulation, reserved M7 and the SLVT share. The lane budget check (48 parts over their split and 4 unmeasured `scan_input` placements) and the floorplan check (lane utilization 59.3%) fail.

Run 38 took run 37's lane through the new hold touch-up stage (`flow/hold_touchup.tcl`: 30 threshold-voltage swaps on port paths, no new cell or wire) and its final stages: **SIGNOFF PASS** for `rdo_lane`, 27 checks, hold +2.1 ps (`runs/38-lane-hold-touchup.rst`). It is not a clean `make signoff`, and the top has not been judged on that lane. The stage is part of `make` from commit 79b42cc on.

No release has been made. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +11.4 ps at SS, hold +2.1 ps at FF with the hold touch-up (run 38); -0.3 ps at FF without it (run 37, clean `make signoff`) | run 38, commit 79b42cc; run 37, commit 495b316 |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 17.7 ps (`clocks`) | run 37 |
| Lane clock-pin slew at TT | ≤ 60 ps | 28.0 ps worst, with every SRAM clock pin on its own tap (run 35: 61.9 ps on 3 pins of a leaf that also drove an SRAM) | run 37 |
| Lane routing | no violation | `routing` and `drc` pass | runs 37 and 38 |
| Lane cells, routed | about 24,000 | 25,871 (25,901 in run 35, 27,493 in run 17) | run 37 |
| Lane hold cells | as few as the budgets allow | 1,661 delay cells in the final netlist (1,718 in run 35, 3,518 hold cells in run 17) | run 37 |
| Lane utilization | 54% | 54% as floorplanned, 59.3% routed (59.3% in run 35, 59.8% in run 17) | run 37, `scripts/check_floorplan.tcl` |
| Lane power | | 49.7 mW at the bench workload, TT (35.3 mW of it SRAM) | run 37 |
| Lane whole `signoff` run | SIGNOFF PASS | **PASS**, 27 checks, on run 37's lane with the hold touch-up (a development run, not a clean `make signoff`); FAIL in run 37 from a clean checkout (`slack`, hold -0.3 ps) | run 38, commit 79b42cc; run 37, commit 495b316 |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +22.0 ps at SS, hold +5.0 ps at FF (run 35: +6.8 ps, +1.4 ps) | run 37, commit 495b316 |
| Top port registers from the mean, clock-pin slew | ≤ 47.2 ps, ≤ 60 ps at TT | 21.5 ps, 33.0 ps (run 35: 13.4 ps, 35.0 ps) | run 37 |
| Top slew and capacitance | within Liberty's limits | `electrical` passes (run 35: 9 pins over 320 ps at SS on one repeater net) | run 37 |
| Top DRC and LVS | none beyond a stock block's | DRC clean, LVS clean; `routing` fails on 5 router markers left by the hold change's routing (0 in run 35) | run 37 |
| Top whole `signoff` run | SIGNOFF PASS | FAIL from a clean checkout: 27 checks pass; `routing` fails, `electrical` failed only on its stale pending row, `levels` open (the lane failed) | run 37, commit 495b316 |
| Top hold buffers after the tree, delay cells final | as few as the chains allow | 343 hold buffers from the repair after the tree, 712 delay cells in the final netlist (run 35: 753 delay cells) | run 37 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload` |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.8%, top 9.5% routed | run 37, `make -f flow/signoff.mk slvt-share` |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | 48 parts over their split (45 top hold parts, 3 top setup parts: `lane_idle` of `u_lane0` 11.1 ps over, `fork` of `u_lane0` and `u_lane1` 75.5 and 25.6 ps over) and 4 `scan_input` placements without a path in `func`; `doc/budgets.rst`, As built | run 37 |
| Scan shift through every chain | no error | 8 top chains and the lane's 2, no error | run 37, `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.207% (0.518% in run 33); top 1.455% with the lanes' power (1.447% VDD in run 34) | run 37 |
| Flat setup and hold, both corners and modes | ≥ 0 | setup +19.5 ps at SS, hold +1.8 ps at FF; paths in `runs/37-flat-timing.rst` | run 37, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | no M7 shape on a reserved track | run 37, `make -f flow/signoff.mk reserved-m7` |

## Using the repository

You need the tools installed on this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test suite that CI runs: model tests, budget check, `signoff run --only lock,design,bench` at both levels, the lane's flow through global placement with its constraint and supply checks, `signoff run --early` at both levels, and the floorplan and scan target check with its bad input. It ends with a line `N passed, N failed`. |
| `make model` | The Murphi models (outside CI; needs the Debian package `rumur`). |
| `make cases` | Regenerates the scenario files in `tests/cases` from the reference model. |
| `make flow` | Both levels from synthesis to GDS. |
| `make views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, each corner and mode) under `build/handoff`, refused unless they come from one run. |
| `make pin-plan` | The pin plan of both levels, `doc/pin_plan.csv`, from the final databases. |
| `make run-b-ctx-proof` | The proof that the lane's run-B context keeps bit 8 set after the first element, and its failing case. |
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff --record` on `signoff/rdo_lane.toml` and `signoff/daisy_rdo.toml` (each run writes its figures to `runs/signoff.csv`, which is generated), and runs the project's own checks (`make own-checks`). |
| `make release` | `signoff --release` on both levels' databases from `make signoff`, reports under `build/signoff/release`: nothing may be open. |

The build folder `build/` may be a link to a larger disk. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, and the main sizes and margins.
- `doc/interface.rst`: ports, element words, bins, contexts, costs, decisions, resets and the AXI register map.
- `doc/budgets.rst`: the lane port budgets, split from the measured parts of both levels.
- `doc/integration.rst`: notes for the chip integrator (figures from the final run still to be filled in).
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/models.rst`, `doc/verification.rst`, `doc/own_checks.rst`: the protocol models, the bench, and the project's own sign-off scripts.
- `runs/`: the table of runs and a record of each run that decided something.
