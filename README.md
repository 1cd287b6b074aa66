# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 42 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, signal wires on M4 to M7 in blue, orange, green and purple; the power straps are left out (M8 and M9 faintly). `runs/rdo_lane.png` is the lane of run 42 (both pictures are the same as run 41's).

## Status

The design is **not signed off**: the lane is, the top is not, on one open check. The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench and the constraints are complete.

Run 42 is the latest `make signoff` from a clean checkout (commit 67e267c, fast-forwarded to 14544cb before the top's route repair; `runs/42-clean-make-signoff.rst`). It ran to its end without a stop and without a step by hand, and every figure equals run 41's. The verdicts:

- `rdo_lane`: **SIGNOFF PASS**, 27 checks: setup +11.4 ps at SS, hold +2.1 ps at FF (with the hold touch-up, `flow/hold_touchup.tcl`), clock-pin slew 28.0 ps, IR drop 0.207% (the same databases as runs 38 to 41).
- `daisy_rdo`: **SIGNOFF OPEN**, 28 checks pass. `routing` is open with 3 router markers at the north-east corner of `u_lane2` (an end-of-line and a spacing marker on M6 where a top wire ends inside the lane's pin cut next to its obstruction, and an M3 spacing marker at the lane's corner), which the route repair kept; `drc` and `lvs` pass on the GDS. `levels`, `slack` (setup +12.4 ps at SS, hold +7.8 ps at FF), `clocks`, `electrical` and `ir` (1.455% with the lanes' power) pass.
- Own checks: scan shift, the four-state simulation, flat timing (setup +12.4 ps at SS, hold +15.2 ps at SS and +7.8 ps at FF), reserved M7 and the SLVT share pass. The lane budget check (51 parts over their split and 4 unmeasured `scan_input` placements) and the floorplan check (lane utilization 59.3%) fail.

Since run 42 the route repair runs one round a session, up to three (commit fa4e77e): in run 42 the second and third rounds ran in the first round's session, where the router did not take in their new M7 blockages. Run on run 42's saved top, each in a session of its own, the second round took the M6 markers away (3 to 2) and the third routed clean, and sign-off's `routing` check then found no marker, open or short on that database (`signoff run --only routing`; its only failure was the `daisy_rdo:routing` row with nothing under it). That is a restart from the repair on one run's database (run 43 in `runs/runs.csv`, `runs/42-clean-make-signoff.rst`), not a clean `make signoff`; the next clean run is to show it.

`signoff run --release` passed for the lane's databases (28 checks, run 39, the same databases as run 42) and was not run for the top, which has an open check. No release has been made (`doc/release-1.0.rst`). Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +11.4 ps at SS, hold +2.1 ps at FF with the hold touch-up (-0.3 ps without it in run 37) | run 42, commit 5bd50a7 (same databases as runs 38 to 40) |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 17.7 ps (`clocks`) | run 42 |
| Lane clock-pin slew at TT | ≤ 60 ps | 28.0 ps worst, with every SRAM clock pin on its own tap (run 35: 61.9 ps on 3 pins of a leaf that also drove an SRAM) | run 42 |
| Lane routing | no violation | `routing` and `drc` pass | run 42 |
| Lane cells, routed | about 24,000 | 25,871 (25,901 in run 35, 27,493 in run 17) | run 42 |
| Lane hold cells | as few as the budgets allow | 1,661 delay cells in the final netlist (1,718 in run 35, 3,518 hold cells in run 17) | run 42 |
| Lane utilization | 54% | 54% as floorplanned, 59.3% routed (59.3% in runs 35 to 40, 59.8% in run 17) | run 42, `scripts/check_floorplan.tcl` |
| Lane power | | 49.7 mW at the bench workload, TT (35.3 mW of it SRAM) | run 42 |
| Lane whole `signoff` run | SIGNOFF PASS | **PASS**, 27 checks, from a clean checkout; `--release` PASS, 28 checks (run 39, the same databases) | run 42, commit 67e267c |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +12.4 ps at SS, hold +7.8 ps at FF, +25.9 ps at SS (run 40: +8.2 ps, +8.3 ps, +14.4 ps) | run 42 |
| Top port registers from the mean, clock-pin slew | ≤ 47.2 ps, ≤ 60 ps at TT | 17.3 ps (`scan_clk`; `core_clk` 12.5 ps), 36.6 ps (run 40: 17.4 ps, 36.5 ps) | run 42 |
| Top slew and capacitance | within Liberty's limits | `electrical` passes | run 42 |
| Top DRC and LVS | none beyond a stock block's | DRC clean; LVS trace clean; `routing`: 3 router markers at `u_lane2`'s north-east corner (runs 40 and 41: 3 at the same corner); 0 on run 42's top with the repair's second and third rounds each in a session of its own (run 43, a restart from the repair, not a clean run) | run 42; run 43, commit fa4e77e |
| Top whole `signoff` run | SIGNOFF PASS | OPEN: 28 checks pass, `routing` open; `levels` passes | run 42, commit 14544cb, uninterrupted |
| Top hold buffers after the tree, delay cells final | as few as the chains allow | 72 hold buffers from the repair after the tree, 786 delay cells in the final netlist; the hold change placed 53 with its SS target behind the lanes' outputs, 27 in run 40 (run 40: 72, 760) | run 42 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload`, run 41 |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.8%, top 9.3% routed | run 42, `make -f flow/signoff.mk slvt-share` |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | 51 parts over their split (48 top hold parts; 3 top setup parts: `lane_idle` of `u_lane0` 688.8 ps and of `u_lane1` 653.6 ps against 643, `fork` of `u_lane0` 420.2 against 403) and 4 `scan_input` placements without a path in `func`; `doc/budgets.rst`, As built | run 42 |
| Scan shift through every chain | no error | 8 top chains and the lane's 2, no error | run 42, `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.207%; top 1.455% with the lanes' power | run 42 |
| Flat setup and hold, both corners and modes | ≥ 0 | setup +12.4 ps at SS; hold +15.2 ps at SS, +7.8 ps at FF; paths in `runs/42-flat-timing.rst` (run 40: hold -16.5 ps at SS on 13 paths) | run 42, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | no M7 shape on a reserved track (96,788 checked) | run 42, `make -f flow/signoff.mk reserved-m7` |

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
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff --record` on `signoff/rdo_lane.toml` and `signoff/daisy_rdo.toml` (each run writes its figures to `runs/signoff.csv`, which is generated), and runs the project's own checks (`make own-checks`). |
| `make release` | `signoff --release` on both levels' databases from `make signoff`, reports under `build/signoff/release`: nothing may be open. |

The build folder `build/` may be a link to a larger disk. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, and the main sizes and margins.
- `doc/interface.rst`: ports, element words, bins, contexts, costs, decisions, resets and the AXI register map.
- `doc/budgets.rst`: the lane port budgets, split from the measured parts of both levels.
- `doc/integration.rst`: notes for the chip integrator: the hand-off views, outline, reserved M7 tracks, power, clocks, resets, scan, and what is estimated or open (figures name their run, run 40 where it measured them).
- `doc/release-1.0.rst`: what release 1.0 is to contain and what stands between run 42 and it.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/models.rst`, `doc/verification.rst`, `doc/own_checks.rst`: the protocol models, the bench, and the project's own sign-off scripts.
- `runs/`: the table of runs and a record of each run that decided something.
