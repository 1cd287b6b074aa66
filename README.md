# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![rdo_lane routed layout](runs/rdo_lane.png)

The routed lane `rdo_lane` (217.73 x 42.66 um): the element queue and the residual template on the west, the four two-port SRAMs and the update loop at the east end.

## Status

The design is **not signed off**. The RTL is frozen (see the specification's RTL freeze section), and the reference model, the Murphi models, the self-checking top-level bench (100% line and branch coverage, mutants 29 of 30 and 20 of 20 at the top) and the constraints are complete. The lane is routed to GDS with a wider east strip (run 15: no global-route overflow, no router violation) and a slew and hold repair on its extracted routed database (run 17). Its whole `signoff` run (run 18) is SIGNOFF OPEN: 25 checks pass, slack, drc, lvs, ir and electrical among them, and the only misses are 2 clock pins at 66.8 ps of slew at TT (limit 60 ps) and 4 registers fed by registers that synthesis merged; with all 11 merged registers listed, the rtl check alone passes (run 20), so clock slew is the lane's one open item. The top is the routed layout of run 14, laid out on the lane's run 13 abstract and streamed with the routed lane (run 16): it misses setup by 132.0 ps at SS into the neighbor SRAMs and hold by 98.5 ps at FF in one gated branch of the left-column store, has 4 shorts and one V4 spacing marker, the marker where the lane abstract's pin cutouts end (the shorts' cause is not yet confirmed), and passes ir, grid, routing, gatesim, mutants and power. Flat timing over both routed netlists gives the same misses as the top's own run. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every SDC | |
| Lane setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +14.5 ps at SS, hold +7.2 ps at FF | run 18, commit 6fa7ea1 |
| Lane port registers from the mean clock arrival | ≤ 47.2 ps | 31.4 ps at SS | run 18 |
| Lane clock-pin slew at TT | ≤ 60 ps | 66.8 ps on 2 of 4,904 pins | run 18 |
| Lane slew limit, routed | ≤ 320 ps | no pin over (23 over in run 15, before the route repair) | run 18 |
| Lane routing | no violation | 0 global-route overflow, 0 router violations, 0 antenna violations | runs 15 and 17 |
| Top setup and hold after the clock tree | ≥ 0 | setup +9.4 ps at SS, hold +5.0 ps at FF (both corners loaded, placement parasitics) | run 14 |
| Top routing | no violation | 0 router violations, 0 antenna violations | run 14 |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup -132.0 ps at SS, hold -98.5 ps at FF | run 16 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload` |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| Lane cells | about 24,000 | 23,526 at synthesis | run 13 |
| Top own cells | about 13,000 | 13,988 at synthesis | run 14 |
| All cells | about 109,000 | 108,092 at synthesis | runs 13 and 14 |
| Lane utilization | 54% | 54% as floorplanned, 59.8% routed after the tree, repair and hold buffers | run 17, `make -f flow/signoff.mk floorplan-check` |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 5.3% routed (6.2% placed), top 7.3% routed (8.5% placed) | runs 17 and 14, `make -f flow/signoff.mk slvt-share` |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | 70 misses on the top side, worst printed 639.5 ps against 160 ps (`lane_idle`) | run 16, `make -f flow/signoff.mk lane-budgets` |
| Scan shift through every chain, routed netlists | no error | 2 lane chains of 2,452 and 8 top chains of 2,914 flip-flops, 65 patterns each, no error | runs 15 and 14, `make -f flow/signoff.mk scan-shift-sim` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.353%; top within its limit (`ir` passed) | runs 18 and 16 |
| Lane whole `signoff` run | SIGNOFF PASS | OPEN: 25 checks pass; clocks and rtl open, both listed in `signoff/pending`; figures in `runs/signoff.csv` | run 18, commit 6fa7ea1 |
| Top whole `signoff` run | SIGNOFF PASS | FAIL: 19 checks pass; macros and ir (a pending row with nothing left under it) fail; equiv, rtl, drc, lvs, slack, clocks, electrical, levels and record open | run 16, commit 2cd97d8 |
| Flat setup and hold, both corners and modes | ≥ 0 | func setup -132.0 ps at SS, hold -98.5 ps at FF; scan_shift met | run 16, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | 0 of 12,343 M7 shapes on a reserved track | run 16, `make -f flow/signoff.mk reserved-m7` |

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
