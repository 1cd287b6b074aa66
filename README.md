# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 30 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, signal wires on M4 to M7 in blue, orange, green and purple; the power straps are left out (M8 and M9 faintly). `runs/rdo_lane.png` is the lane of run 27.

## Status

The design is **not signed off**. The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench and the constraints are complete.

The lane is signed off: its whole `signoff` run (run 27) gives **SIGNOFF PASS** with 27 checks passing, after a scripted hold change on the routed database put two delay cells in (`flow/hold_eco.tcl`). Its utilization (59.1%) stays outside the floorplan check's band.

The top was rebuilt in run 30 on the lane of run 27, with split clock leaves and taps for the port registers off the mean, a 100 ps slew limit on the lane views' data inputs, and a setup change by threshold-voltage swaps after the hold change. Its `signoff` run is **SIGNOFF FAIL** with 28 checks passing and only `electrical` failing (36 pins over the slew limit at SS). Run 31 added a slew repair at SS to the hold change: 27 checks pass, among them `slack` (setup +3.1 ps at SS, hold +2.4 ps at FF), `clocks` (port skew 19.7 ps, clock-pin slew 36.7 ps), `drc`, `lvs` and `ir`; `electrical` is down to 2 pins and stands open, and `routing` fails on one M6 spacing marker that the final reroute left. Flat timing (setup -19.8 ps at SS, hold -11 to -22 ps, run 30), the lane budget check and the floorplan check (lane utilization) fail too. A lane rebuilt from a clean checkout failed hold by 1.8 ps and one clock-pin slew (run 30), so no clean `make signoff` has passed yet. Every open item stands in `signoff/pending` with its figure, and no release has been made.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +18.1 ps at SS, hold +5.1 ps at FF | run 27 |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | passes (`clocks`) | run 27 |
| Lane clock-pin slew at TT | ≤ 60 ps | passes (55.1 ps in run 25) | run 27 |
| Lane routing | no violation | 0 router violations, 0 DRC violations | run 27 |
| Lane cells, routed | about 24,000 | 25,727 (27,493 in run 17) | run 27 |
| Lane hold cells | as few as the budgets allow | 1,571, 1,562 of them delay cells (3,518 in run 17) | run 27 |
| Lane utilization | 54% | 54% as floorplanned, 59.1% routed (59.8% in run 17) | run 27, `scripts/check_floorplan.tcl` |
| Lane power | | 49.5 mW at the bench workload (35.3 mW of it SRAM) | run 27 |
| Lane whole `signoff` run | SIGNOFF PASS | **PASS**, 27 checks; figures in `runs/signoff.csv` | run 27, commit 48e7408 |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +3.1 ps at SS, hold +2.4 ps at FF (+9.5 and +0.5 ps in run 30) | run 31 |
| Top port registers from the mean, clock-pin slew | ≤ 47.2 ps, ≤ 60 ps at TT | 19.7 ps, 36.7 ps (70.8 and 72.8 ps in run 29) | run 31 |
| Top slew and capacitance | within Liberty's limits | 2 pins over at SS: 324.6 ps against 320 ps, 101.3 ps against 100 ps at a lane pin (36 in run 30) | run 31 |
| Top DRC and LVS | none beyond a stock block's | DRC clean, LVS clean; `routing` finds 1 M6 spacing marker at `u_lane2` | run 31 |
| Top whole `signoff` run | SIGNOFF PASS | FAIL: 27 checks pass; routing fails, electrical open (run 30: 28 pass, electrical fails) | run 31, commit f5c944c |
| Top hold buffers after the tree, delay cells final | as few as the chains allow | 476 after the tree (30 in run 28, not traced), 836 delay cells final (1,101 in run 28) | run 30 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload` |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.7%, top 8.8% routed | runs 27 and 30 |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | 56 misses: fork setup part 419.6 ps against 403 ps; the top's hold parts short of its share on most groups | run 30 |
| Scan shift through every chain | no error | 8 top chains and the lane's 2, no error | run 30, `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.468%; top 1.447% VDD, 1.224% VSS | runs 27 and 30 |
| Flat setup and hold, both corners and modes | ≥ 0 | func setup -19.8 ps at SS (-80.5 in run 29), hold -11.3 ps at SS, -11.2 ps at FF; scan_shift hold -22.4 ps at SS | run 30, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | no M7 shape on a reserved track | run 30, `make -f flow/signoff.mk reserved-m7` |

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
