# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 16 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, M4 to M7 in blue, orange, green and purple. `runs/rdo_lane.png` is the lane of run 21.

## Status

The design is **not signed off**. The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench and the constraints are complete.

The lane was rebuilt in run 21 on re-split port budgets (`doc/budgets.rst`), with hold repair on the kit's delay cells, smaller clock leaves and routing blockages over its abstract's pin cutouts. Its hold cells fell from 3,518 to 1,567 and its clock-pin slew now passes. Its whole `signoff` run (run 25) is SIGNOFF OPEN with 26 checks passing. The one timing miss is a 1.1 ps hold miss at FF on one scan path, and utilization (59.1%) stays outside the floorplan check's band.

The top was rebuilt on the run 21 lane views in run 23, with the top's chains ordered so that every lane keeps its RTL scan driver, its own flip-flops ordered by clock leaf (525 hold buffers after the tree, against 3,623 in run 14), SRAM taps fed one level above their leaf and repeaters at placement. Run 23 routed with no violation and its flow reports give setup -68.1 ps at SS and hold -11.3 ps at FF (run 16: -132.0 and -98.5), but no `signoff` run judges the rebuilt top yet. The top figures below are from run 16 unless a row says otherwise. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +16.6 ps at SS, hold -1.1 ps at FF on one scan path (listed); func hold +3.2 ps at TT, +12.5 ps at SS | run 25 |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 19.6 ps at SS (flow report) | run 21 |
| Lane clock-pin slew at TT | ≤ 60 ps | 55.1 ps worst (66.8 ps in run 18) | run 25 |
| Lane routing | no violation | 0 router violations, 0 DRC violations | run 25 |
| Lane cells, routed | about 24,000 | 25,725 (27,493 in run 17) | run 21 |
| Lane hold cells | as few as the budgets allow | 1,567, 1,560 of them delay cells (3,518 in run 17) | run 21 |
| Lane utilization | 54% | 54% as floorplanned, 59.1% routed (59.8% in run 17) | run 21, `scripts/check_floorplan.tcl` |
| Lane power | | 49.5 mW at the bench workload (35.3 mW of it SRAM) | run 25 |
| Lane whole `signoff` run | SIGNOFF PASS | OPEN: 26 checks pass; slack open (1.1 ps hold at FF), listed in `signoff/pending`; figures in `runs/signoff.csv` | run 25 |
| Top hold buffers after the tree | as few as the chains allow | 525 (3,623 in run 14) | run 23 |
| Top setup and hold after the tree | ≥ 0 | setup -123.0 ps at SS (`scan_in` port to the lane in `func`), hold +10.9 ps at FF (placement parasitics) | run 23 |
| Top setup and hold, routed and extracted (flow reports) | ≥ 0 | setup -68.1 ps at SS, hold -11.3 ps at FF (one endpoint) | run 23 |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup -132.0 ps at SS, hold -98.5 ps at FF | run 16 |
| Top whole `signoff` run | SIGNOFF PASS | FAIL: 19 checks pass (not run on the rebuilt top) | run 16, commit 2cd97d8 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload` |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.7%, top 7.3% routed | runs 21 and 14 |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | not measured on the rebuilt levels; `fork` and `nbr_rsp` cannot meet them from the parts of run 16 (`doc/budgets.rst`) | run 16 |
| Scan shift through every chain | no error | 8 chains of 2,914 flip-flops with the new order on the run 16 placement, no error | `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.467%; top within its limit | runs 25 and 16 |
| Flat setup and hold, both corners and modes | ≥ 0 | func setup -132.0 ps at SS, hold -98.5 ps at FF | run 16, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | 0 of 12,343 M7 shapes on a reserved track | run 16, `make -f flow/signoff.mk reserved-m7` |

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
