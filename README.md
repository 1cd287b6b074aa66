# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 44 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, signal wires on M4 to M7 in blue, orange, green and purple; the power straps are left out (M8 and M9 faintly). `runs/rdo_lane.png` is the lane of run 44.

## Status

Both levels pass `signoff` (**SIGNOFF PASS**) in one `make signoff` from a clean checkout, run 44, but the design is **not signed off** in full: two of the project's own checks fail, the lane budget check and the floorplan check (lane utilization). The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench and the constraints are complete. Release 1.0 rests on run 44 (`doc/release-1.0.rst`).

Run 44 is `make signoff FLOW_THREADS=12` on a fresh clone of commit 947ae13 (`runs/44-clean-make-signoff.rst`), fast-forwarded once, before the top's sign-off, to ef52d8b, which takes the `daisy_rdo:routing` row out of `signoff/pending` once the top had routed clean. It ran to its end without a stop and without a step by hand. The verdicts:

- `rdo_lane`: **SIGNOFF PASS**, 27 checks: setup +11.4 ps at SS, hold +2.1 ps at FF (with the hold touch-up, `flow/hold_touchup.tcl`), clock-pin slew 28.0 ps, IR drop 0.207% (every figure as in runs 38 to 42).
- `daisy_rdo`: **SIGNOFF PASS**, 29 checks: the route repair, one round a session (commit fa4e77e), took the router's markers from 6 to 3, 2 and 0, and `routing`, `drc` and `lvs` pass; `slack` setup +12.6 ps at SS, hold +7.7 ps at FF; `levels`, `clocks`, `electrical` and `ir` (1.455% with the lanes' power) pass.
- `signoff run --release`: **SIGNOFF PASS** at both levels on the same databases (lane 28 checks, top 30): release 1.0.
- Own checks: scan shift, the four-state simulation, flat timing (setup +12.6 ps at SS; hold +14.9 ps at SS, +7.7 ps at FF), reserved M7 and the SLVT share pass. The lane budget check (49 parts over their split and 4 unmeasured `scan_input` placements) and the floorplan check (lane utilization 59.3%) fail; both stand in `signoff/pending` with their causes and the attempts made.

Since release 1.0 the flow and the RTL have changed, and no clean run of both levels has yet been signed off on them:

- The lane's flow stitches the scan chains again by clock leaf after the tree and builds the scan enable's buffer tree at placement (d8b0e7a). Run 48, a clean `make signoff` on 4e17879 (`runs/48-clean-make-signoff.rst`), brought the lane to 57.1% with 630 delay cells (run 44: 59.3%, 1,661), but the lane failed sign-off on its port paths (setup -15.1 ps at SS, hold -16.1 ps at FF), and its top was stopped before placement.
- The cause was the flow's, not the lane's: flow sessions read the SDC before their parasitics, so the port budgets' reference register was not the one that sign-off chooses. Since e42946d they read it after. The lane also takes `BUFx4` leaf buffers (833f638). On run 48's placement (trial 49, not a clean run) the lane then reads 56.4%, inside the floorplan check's band, and its sign-off passes `slack` with the flow's own figures (setup +3.8 ps at SS, hold +9.6 ps at FF) and every other check but `record`, whose figures a changed lane moves (`gatesim` passed when run again with the assertion fix of 17e698f).
- The command unit registers the four `lane_idle` inputs on arrival (design review B3, 7eff474 and 17e698f), so that no top logic lies on the `lane_idle` paths that run 44 finds over the top's budget. This is an RTL change after the freeze, made for that report. The bench, the decision model, the gate-level runs and the four-state simulation pass with it; no top has yet been laid out with it.

The table below therefore still gives run 44's figures.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +11.4 ps at SS, hold +2.1 ps at FF with the hold touch-up (-0.3 ps without it in run 37) | run 44, commit 947ae13 (the same figures since run 38) |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 17.7 ps (`clocks`) | run 44 |
| Lane clock-pin slew at TT | ≤ 60 ps | 28.0 ps worst, with every SRAM clock pin on its own tap (run 35: 61.9 ps on 3 pins of a leaf that also drove an SRAM) | run 44 |
| Lane routing | no violation | `routing` and `drc` pass | run 44 |
| Lane cells, routed | about 24,000 | 25,871 (25,901 in run 35, 27,493 in run 17) | run 44 |
| Lane hold cells | as few as the budgets allow | 1,661 delay cells in the final netlist (1,718 in run 35, 3,518 hold cells in run 17); 1,086 of them on scan inputs (read in run 42's netlist, which run 44 repeats) | run 44 |
| Lane utilization | 54% | 54% as floorplanned, 59.3% routed (59.3% since run 35, 59.8% in run 17) | run 44, `scripts/check_floorplan.tcl` |
| Lane power | | 49.7 mW at the bench workload, TT (35.3 mW of it SRAM; `doc/integration.rst`, Power consumption) | run 44 |
| Lane whole `signoff` run | SIGNOFF PASS | **PASS**, 27 checks, from a clean checkout; `--release` PASS, 28 checks | run 44, commit 947ae13 |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +12.6 ps at SS, hold +7.7 ps at FF, +25.6 ps at SS | run 44 |
| Top port registers from the mean, clock-pin slew | ≤ 47.2 ps, ≤ 60 ps at TT | 17.3 ps, 36.6 ps | run 44 |
| Top slew and capacitance | within Liberty's limits | `electrical` passes | run 44 |
| Top DRC and LVS | none beyond a stock block's | DRC clean; LVS trace clean; `routing`: no marker (6 after the hold change, 0 after the route repair's third round; 3 in runs 40 to 42, when the rounds shared one session) | run 44, commit 947ae13 |
| Top whole `signoff` run | SIGNOFF PASS | **PASS**, 29 checks; `--release` PASS, 30 checks | run 44, commit 947ae13, fast-forwarded to ef52d8b before the top's sign-off |
| Top hold buffers after the tree, delay cells final | as few as the chains allow | 72 hold buffers from the repair after the tree; the hold change placed 53 delay cells with its SS target behind the lanes' outputs; 17,325 cells (2,785.3 um2) in the final netlist | run 44 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload`, run 44 |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.8%, top 9.3% routed | run 44, `make -f flow/signoff.mk slvt-share` |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | 49 parts over their split (46 top hold parts; 3 top setup parts: `lane_idle` of `u_lane0` 688.8 ps and of `u_lane1` 653.6 ps against 643, `fork` of `u_lane0` 423.6 ps against 403) and 4 `scan_input` placements without a path in `func`; `doc/budgets.rst`, As built | run 44 |
| Scan shift through every chain | no error | 8 top chains and the lane's 2, no error | run 44, `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.207%; top 1.455% with the lanes' power | run 44 |
| Power at TT, bench workload | | lane 49.7 mW, top 230.8 mW with its four lanes (`doc/integration.rst`, Power consumption) | run 44 |
| Flat setup and hold, both corners and modes | ≥ 0 | setup +12.6 ps at SS; hold +14.9 ps at SS, +7.7 ps at FF; paths in `runs/44-flat-timing.rst` | run 44, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | no M7 shape on a reserved track (96,812 checked) | run 44, `make -f flow/signoff.mk reserved-m7` |

## Using the repository

You need the tools installed on this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test suite that CI runs: model tests, budget check, `signoff run --only lock,design,bench` at both levels, the lane's flow through global placement with its constraint and supply checks, `signoff run --early` at both levels, the floorplan and scan target check with its bad input, and the lane abstract's cut (`flow/abstract_pin_cutouts.py`) on a small case and a bad input. It ends with a line `N passed, N failed`. |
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
