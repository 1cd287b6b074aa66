# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![rdo_lane routed layout](runs/rdo_lane.png)

The routed lane `rdo_lane` (217.73 x 42.66 um): the element queue and the residual template on the west, the four two-port SRAMs and the update loop at the east end.

## Status

The design is **not signed off**. The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench (100% line and branch coverage, mutants 29 of 30 and 20 of 20 at the top) and the constraints are complete. The lane was routed to GDS from the frozen RTL with its own clock taps beyond the SRAM row (run 12): its whole `signoff` run passed slack, clocks, drc, equiv, bench, gatesim and mutants, and failed on 14 hold buffers left in the wrong row orientation, 46 scan-enable pins over the slew limit and register names changed by synthesis, each now fixed in the flow. Rebuilt with those fixes (run 13), the lane did not finish detailed routing: the rows above its SRAM row ran out of room. The top is routed to GDS with no router violation and no wire on a reserved M7 track (run 14), on that lane's post-tree views, and misses setup by 140.4 ps at SS and hold by 94.5 ps at FF at two clock branches. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +30.0 ps at SS, hold +0.6 ps at FF | run 12, commit 39aef7a |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 18.0 ps at SS (60.5 ps in run 11) | run 12 |
| Lane clock-pin slew at TT | ≤ 60 ps | 56.8 ps | run 12 |
| Lane slew limit, routed | ≤ 320 ps | 46 pins over, worst 381 ps (scan enable) | run 12 |
| Lane routing | no violation | 0 router violations (run 12); 2,503 left when the run 13 route was stopped | runs 12 and 13 |
| Top setup and hold after the clock tree | ≥ 0 | setup +9.4 ps at SS, hold +5.0 ps at FF (both corners loaded, placement parasitics) | run 14 |
| Top routing | no violation | 0 router violations, 0 antenna violations | run 14 |
| Top setup and hold, routed and extracted (flow) | ≥ 0 | setup -140.4 ps at SS, hold -94.5 ps at FF | run 14 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload` |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| Lane cells | about 24,000 | 23,526 at synthesis | run 13 |
| Top own cells | about 13,000 | 13,988 at synthesis | run 14 |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Lane utilization | 54% | 54% as floorplanned, 58.5% after tree and repair | run 12, `signoff` placement check |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.5%, top 6.8% placed | `make slvt-share` |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.486% (run 11); top not measured yet | run 11 |
| Lane whole `signoff` run | SIGNOFF PASS | FAIL: 17 checks pass; grid, lvs, routing, ir, electrical, rtl, record open | run 12, commit 39aef7a |
| Top whole `signoff` run | SIGNOFF PASS | not complete: of the checks that finished, slack, clocks, electrical, equiv and rtl fail; ir, drc and lvs not reached | run 14 |
| Flat setup and hold, both corners and modes | ≥ 0 | not run on routed levels yet (the lane of run 13 is not routed) | `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | 0 of 3,158 M7 wire points on a reserved track (flow check in `final.tcl`) | `make -f flow/signoff.mk reserved-m7` |

## Using the repository

You need the tools installed on this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test suite that CI runs: model tests, budget check, `signoff run --only lock,design,bench` at both levels, the lane's flow through global placement with its constraint and supply checks, `signoff run --early` at both levels, and the floorplan and scan target check with its bad input. It ends with a line `N passed, N failed`. |
| `make model` | The Murphi models (outside CI; needs the Debian package `rumur`). |
| `make cases` | Regenerates the scenario files in `tests/cases` from the reference model. |
| `make flow` | Both levels from synthesis to GDS. |
| `make views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff`. |
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff` on `signoff/rdo_lane.toml` and `signoff/daisy_rdo.toml`, and runs the project's own checks (`make own-checks`). |

The build folder `build/` may be a link to a larger disk. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, and the main sizes and margins.
- `doc/interface.rst`: ports, element words, bins, contexts, costs, decisions, resets and the AXI register map.
- `doc/budgets.rst`: the lane port budgets from Steiner estimates over the pin plan.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/models.rst`, `doc/verification.rst`, `doc/own_checks.rst`: the protocol models, the bench, and the project's own sign-off scripts.
- `runs/`: the table of runs and a record of each run that decided something.
