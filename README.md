# daisy-rdo

daisy-rdo is the CABAC rate estimator of one VVC encoder core. Four identical lanes each take one mode-decision candidate's syntax elements on a 64-bit valid/ready stream, binarize them, derive the context of every bin (with a residual template of already-coded levels), cost each bin against their own copy of the two-rate context states at one bin a cycle, and return a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and forks them back to all four lanes. The design is built in ASAP7 at 943 ps (1.06 GHz) as two levels: the top `daisy_rdo` and the hardened lane `rdo_lane`, placed four times.

![daisy_rdo layout](runs/daisy_rdo_small.png)

The top `daisy_rdo` as routed in run 44 (321.84 x 200.88 um): the four lanes (red outlines) on the west with their SRAMs at their east ends, the top's neighbor and master-table SRAMs and its logic on the east. Cells are shown in beige and grey, signal wires on M4 to M7 in blue, orange, green and purple; the power straps are left out (M8 and M9 faintly). `runs/rdo_lane.png` is the lane of run 52.

## Status

The design is **not signed off** on its current RTL and flow. No clean `make signoff` of both levels has run to its end since run 44.

Run 75 (`runs/75-clean-make-signoff.rst`), `make signoff FLOW_THREADS=10` from a clean clone of commit 60ea446, fast-forwarded to e89d69d (the top's floorplan only) before the top's flow started, signed off the lane again:

- `rdo_lane`: **SIGNOFF PASS**, 27 checks, every figure that the run records equal to run 52's: setup +3.8 ps at SS, hold +9.6 ps at FF (with the hold touch-up, `flow/hold_touchup.tcl`), 23,526 cells at synthesis, 3,759.09 um2 of cells, 47.1 mW. The lane rows of the table give run 52's reports (clock-pin slew 38.3 ps, IR drop 0.207%, 56.4% utilization), which run 75 was not read for.
- `daisy_rdo`: not judged. `make signoff` runs the top's flow beside the lane's sign-off under `make -j 2`, and the flow's sub-make ran the top's stages twice at once (synthesis, the routing stages and the route change wrote the same databases); run 52's log shows the same. The run was stopped in the route change, and commit e4c4232 runs each level's stages one after another.

Since run 52 the top's flow has changed in these steps, each tried on copies of run 52's build folder (`runs/53-top-eco-routing.rst`, `runs/60-top-flow-time.rst`, `runs/71-channel-mouth.rst`), none of them judged by a clean run:
- the route change routes the stripped top globally from scratch before its detailed route (34a3f90); the hold change still routes on the old guides, since from scratch it left 15 pins over their slew limit (trials 55 and 64);
- the first detailed route (c062b3b) and the route change's (2bf4bcd) stop after four iterations, since the next stage strips every wire again;
- the hold change's second slew pass leaves clock nets to the tree (8d0105b; in trial 64 it had buffered `clk`, and sign-off read setup -46.9 ps and 142.7 ps of port skew) and finds a port's net through its block terminal (8a01128);
- two soft placement blockages keep the commit logic out of the east end of the channel between `u_lane1` and `u_lane2` and thin out the strip east of the lanes (e89d69d). Global placement had put 424 commit cells into that channel, whose nets all left through its mouth, where the top's detailed routes converged slowest. On run 52's netlist (trial 74) the global route needed 2% less wire with 397 guides across the mouth against 1,283, and the first detailed route reached 0 markers after 7 iterations against 15.

Trial 74 (`runs/71-channel-mouth.rst`) took run 52's netlist with those blockages through the rest of the flow at 8a01128 on 14 threads and through the top's sign-off (without `--record`); it is not a clean run, and its first detailed route ran to 0 markers where the flow stops it after four iterations. The hold change's routing on the old guides reached 0 markers after nine iterations in 16 minutes (trial 58 on run 52's placement: 1,104 after nine), so the route repair had nothing to do, and the flow from the route change to the views took 62 minutes. The sign-off (`SIGNOFF FAIL`, 27 checks passed) passed `routing`, `drc`, `lvs`, `ir`, `electrical` and `levels` among them, and failed three:
- `slack`: hold -18.6 ps at FF in both modes on seven `wd_in` pins of `u_master_table.u_lower` (-85.1 ps in all), which the hold change had left because each needed more than one delay cell. Since 8a915d2 the top's hold change puts two in series there; on the same database (trial 78) the session placed an HB4 and an HB1 cell before each of the eight pins that it had left, routed to 0 markers, and `slack` passed (setup +13.2 ps at SS). Trial 74's setup: +13.5 ps at SS.
- `clocks`: port skew 49.3 ps against 47.15 ps at SS, 2 of the 21 port registers over (worst `u_nbr_store.gen_left_tree[1].gen_left_row[17].entry[7]`, behind its row's clock gate, 748.3 ps against a mean of 698.9 ps). Not yet mended; trial 78 read 50.3 ps, and its `electrical` (passed in trial 74) failed on two pins over their slew limits at SS: `clkbuf_0_clk/A` at 323.5 ps against 320 ps, on the port `clk`'s unbuffered net to the tree's root, and `u_lane3/fork_data[103]` at 101.8 ps against 100 ps.
- `record`: the figures differ from those recorded in `runs/signoff.csv` by run 44 (13,671 cells at synthesis against 13,988, 220.4 mW against 230.8 mW, and the hold slack); a `make signoff` records its own.

Run 52 is the first clean run of every change since release 1.0: the lane's scan chains stitched again by clock leaf after the tree and a planned scan-enable tree (d8b0e7a), the SDC read after the parasitics in every flow session on a built tree (e42946d), `BUFx4` leaf buffers (833f638), the command unit's `lane_idle` inputs registered on arrival (design review B3, 7eff474 and 17e698f), a GDS stream that fails on a bad input, and the locked cell bars at the planned 24,000 and 13,000 (41cfe49).

The last run that signed off both levels is run 44 (`runs/44-clean-make-signoff.rst`), `make signoff FLOW_THREADS=12` on commit 947ae13, on which release 1.0 rests (`doc/release-1.0.rst`): both levels **SIGNOFF PASS** (lane 27 checks, top 29), `signoff run --release` PASS at both levels, and two of the project's own checks failed, the lane budget check (49 parts over their split and 4 unmeasured `scan_input` placements) and the floorplan check (lane utilization 59.3%). No clean run has laid out the top since on the changed lane or RTL.

The table gives run 52's figures for the lane (run 75 repeats those it records) and run 44's for the top, and each row names its run.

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
| Lane whole `signoff` run | SIGNOFF PASS | **PASS**, 27 checks, from a clean checkout, in run 52 and again in run 75 with the same recorded figures; `--release` not run on either (run 44: PASS, 28 checks) | run 52, commit 41cfe49; run 75, commit 60ea446 (e89d69d changes only the top) |
| Top setup and hold, routed and extracted (`signoff`) | ≥ 0 | setup +12.6 ps at SS, hold +7.7 ps at FF, +25.6 ps at SS | run 44 |
| Top port registers from the mean, clock-pin slew | ≤ 47.2 ps, ≤ 60 ps at TT | 17.3 ps, 36.6 ps | run 44 |
| Top slew and capacitance | within Liberty's limits | `electrical` passes | run 44 |
| Top DRC and LVS | none beyond a stock block's | DRC clean; LVS trace clean; `routing`: no marker (6 after the hold change, 0 after the route repair's third round; 3 in runs 40 to 42, when the rounds shared one session) | run 44, commit 947ae13 |
| Top whole `signoff` run | SIGNOFF PASS | **PASS**, 29 checks; `--release` PASS, 30 checks | run 44, commit 947ae13, fast-forwarded to ef52d8b before the top's sign-off |
| Top hold buffers after the tree, delay cells final | as few as the chains allow | 72 hold buffers from the repair after the tree; the hold change placed 53 delay cells with its SS target behind the lanes' outputs; 17,325 cells (2,785.3 um2) in the final netlist | run 44 |
| Throughput, sustained bursty workload | ≥ 4.0 bins per cycle | 4.000 (raw 2.754) | bench `test=workload`, run 44 |
| Fork, master SRAM read to lane SRAM write | ≤ 6 cycles | 3 cycles; fork-only command 132 cycles | bench `test=latency` |
| Neighbor lookup, lane to lane | ≤ 8 cycles | 4 alone, 7 with four lanes | bench `test=latency` |
| All cells | about 109,000 as placed | at placement 4 x 23,377 + 14,490 = 107,998 (1% under), the top's own 14,490 **11% above its planned 13,000** (run 52); routed, the top's own 17,325 are **33% above 13,000**, and 4 x 25,871 + 17,325 = 120,809 in all, **11% above 109,000** (run 44; run 52's lane routes at 24,802) | runs 52 and 44 |
| Die area | ≤ 64,652 um2 | 321.84 x 200.88 um (64,651 um2) | floorplan |
| Channels between lanes | ≤ 12 um | 9.18 um | `make check-floorplan-placed` |
| SLVT share per level | ≤ 25% | lane 6.0% of its routed cells (run 52's cell report; the check was not run on run 52), top 9.3% routed (run 44, `make -f flow/signoff.mk slvt-share`) | runs 52 and 44 |
| Lane budget sums | ≤ 813 ps | 813 ps on every port group | `scripts/check_budgets.py` |
| Lane budgets in all four places, routed | every part within its budget | 49 parts over their split (46 top hold parts; 3 top setup parts: `lane_idle` of `u_lane0` 688.8 ps and of `u_lane1` 653.6 ps against 643, `fork` of `u_lane0` 423.6 ps against 403) and 4 `scan_input` placements without a path in `func`; `doc/budgets.rst`, As built | run 44 |
| Scan shift through every chain | no error | 8 top chains and the lane's 2, no error | run 44, `scripts/signoff/scan_shift_sim.py` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.207% (run 52); top 1.455% with run 44's lanes' power (run 44) | runs 52 and 44 |
| Power at TT, bench workload | | lane 47.1 mW (run 52); top 230.8 mW with its four lanes of run 44 (run 44; `doc/integration.rst`, Power consumption) | runs 52 and 44 |
| Flat setup and hold, both corners and modes | ≥ 0 | setup +12.6 ps at SS; hold +14.9 ps at SS, +7.7 ps at FF; paths in `runs/44-flat-timing.rst` | run 44, `make -f flow/signoff.mk flat-timing` |
| Reserved M7 tracks | none used by the top | no M7 shape on a reserved track (96,812 checked) | run 44, `make -f flow/signoff.mk reserved-m7` |

## Using the repository

You need the tools installed on this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test suite that CI runs: model tests, budget check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane's flow through global placement with its constraint and supply checks, `signoff run --early` at both levels, the floorplan and scan target check on the lane and on the top at global placement (on the placed lane's views), each with a bad input, and the lane abstract's cut (`flow/abstract_pin_cutouts.py`) on a small case and a bad input. It ends with a line `N passed, N failed`. It builds no clock tree and routes nothing, so no figure of a routed level (slack, port skew, slew, IR drop) comes from it: those come only from `make signoff`, whose top needs the lane's whole flow first. |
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
