# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 35 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, signal wires on M4 to M7 in blue, orange, green and purple; the power straps are left out (M8 and M9 faintly). `runs/rdo_lane.png` is the lane of run 35.

## Status

The design is **not signed off**. The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench and the constraints are complete.

Run 35 is the first `make signoff` from a clean checkout (commit d7df8b8) that built both levels to GDS and judged both. Both are **SIGNOFF FAIL** with 27 checks passing:

- The lane fails `clocks`: 61.9 ps of clock-pin slew at TT against 60 ps on 3 of its 4,904 pins, the far registers of a leaf that also drives an SRAM's two clock pins. Its IR drop (0.217% with M5 straps every 1.08 um, 0.518% in run 33), setup (+13.6 ps) and hold (+0.5 ps) pass. Every SRAM clock pin now gets a clock tap of its own. A development lane built with it (run 36) passes `clocks` but misses hold at FF by 2.9 ps on four `se_data` paths, where the hold change gave back setup by shrinking delay cells on a table delay.
- The top fails `electrical` on one net: a wire repeater from the hold change's slew repair drives 38 loads at up to 327.5 ps against 320 ps at SS. `routing` and `drc` now pass (the M6 marker of runs 31 and 34 is gone with the shallower abstract cut), and so do `slack` (+6.8 ps, +1.4 ps), `clocks` and `lvs`. `levels` and `record` failed because the two levels were judged side by side; `make signoff` now judges the lane first, and `levels` needs the lane to pass.
- Flat timing meets setup and hold in both modes at SS and FF (+6.8 ps, +2.9 ps), as do scan shift, the four-state simulation, reserved M7 and the SLVT share. The lane budget check (51 parts over their split, all but three of them the top's hold parts, and 4 unmeasured `scan_input` placements) and the floorplan check (lane utilization 59.3%) fail.

No release has been made. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +13.6 ps at SS, hold +0.5 ps at FF (run 33: +17.4 ps, +2.0 ps) | run 35, commit d7df8b8 |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 13.8 ps (`clocks`) | run 35 |
| Lane clock-pin slew at TT | ≤ 60 ps | 61.9 ps on 3 pins of a leaf that also drives an SRAM (passed in run 33; 61.8 ps on one pin in run 30) | run 35 |
| Lane routing | no violation | `routing` and `drc` pass | run 35 |
| Lane cells, routed | about 24,000 | 25,901 (25,963 in run 33, 27,493 in run 17) | run 35 |
| Lane hold cells | as few as the budgets allow | 1,718 delay cells (1,562 in run 27, 3,518 hold cells in run 17) | run 35 |
| Lane utilization | 54% | 54% as floorplanned, 59.3% routed (59.1% in run 27, 59.8% in run 17) | run 35, `scripts/check_floorplan.tcl` |
| Lane power | | 49.7 mW at the bench workload, TT (35.3 mW of it SRAM) | run 35 |
| Lane whole `signoff` run | SIGNOFF PASS | FAIL from a clean checkout: 27 checks pass, `clocks` fails (61.9 ps); run 33 failed only `ir`; **PASS** in run 27 (development tree, 27 checks) | run 35, commit d7df8b8; run 27, commit 48e7408 |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +6.8 ps at SS, hold +1.4 ps at FF (run 34: +3.2 ps, +8.7 ps) | run 35, commit d7df8b8 |
| Top port registers from the mean, clock-pin slew | ≤ 47.2 ps, ≤ 60 ps at TT | 13.4 ps, 35.0 ps (run 34: 13.8 ps, 35.9 ps) | run 35 |
| Top slew and capacitance | within Liberty's limits | 9 pins over 320 ps at SS, worst 327.5 ps, all on one repeater net (passed in run 34) | run 35 |
| Top DRC and LVS | none beyond a stock block's | DRC clean, LVS clean, `routing` clean (run 34: one M6 marker at the east edge of `u_lane2`) | run 35 |
| Top whole `signoff` run | SIGNOFF PASS | FAIL from a clean checkout: 27 checks pass; `electrical`, `levels` (no lane verdict, the lanes judged side by side) and `record` fail | run 35, commit d7df8b8 |
| Top hold buffers after the tree, delay cells final | as few as the chains allow | 437 after the tree (433 in run 34), 753 delay cells final (717 in run 34) | run 35 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload` |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.7%, top 9.2% routed | run 35, `make -f flow/signoff.mk slvt-share` |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | 51 parts over their split (48 top hold parts, 3 top setup parts of `u_lane0` up to 15.5 ps over) and 4 `scan_input` placements without a path in `func`; `doc/budgets.rst`, As built | run 35 |
| Scan shift through every chain | no error | 8 top chains and the lane's 2, no error | run 35, `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.217% VDD (0.518% in run 33); top 1.447% VDD, 1.224% VSS in run 34 (run 35's 0.64% left out the lanes' power, which comes from the lane's own run) | runs 35 and 34 |
| Flat setup and hold, both corners and modes | ≥ 0 | setup +6.8 ps at SS, hold +2.9 ps at FF (run 34: -7.3 ps at FF); paths in `runs/35-flat-timing.rst` | run 35, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | no M7 shape on a reserved track | run 35, `make -f flow/signoff.mk reserved-m7` |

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
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff` on `signoff/rdo_lane.toml` and `signoff/daisy_rdo.toml`, and runs the project's own checks (`make own-checks`). |

The build folder `build/` may be a link to a larger disk. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, and the main sizes and margins.
- `doc/interface.rst`: ports, element words, bins, contexts, costs, decisions, resets and the AXI register map.
- `doc/budgets.rst`: the lane port budgets, split from the measured parts of both levels.
- `doc/integration.rst`: notes for the chip integrator (figures from the final run still to be filled in).
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/models.rst`, `doc/verification.rst`, `doc/own_checks.rst`: the protocol models, the bench, and the project's own sign-off scripts.
- `runs/`: the table of runs and a record of each run that decided something.
