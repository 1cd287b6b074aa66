Trials 60 to 68: a shorter top flow
===================================

A clean ``make signoff`` on the flow of commit 34a3f90 was estimated at over six hours: the lane's flow (1 h 38 min
in run 52), the top's stages to its global route (38 minutes), and then three detailed routes of the whole top (the
first one, the route change's and the hold change's), the route repair, the final stage and the top's sign-off. The
trials below ran on copies of run 52's build folder (its signed-off lane, and its top up to the global route, commit
41cfe49), so none of them is a clean run. Times are wall-clock times with other trials beside them.

Where a trial ran a stage on the same database as another at a different thread count, the results were the same:
trial 60 (8 threads) and trial 59 (4) had 11,517 markers after the hold change's first routing iteration, and trial
68 (6) repeated trial 64's route change (14) to its last figure (330 cells, then 10,487, 2,724, 2,623 and 511
markers), as run 52's lane had repeated trial 49's at 6 threads. Trial 64 also repeated run 52's first routing
iterations (10,694 and 2,422 markers).

Trial 64: the first detailed route stopped after four iterations
----------------------------------------------------------------

The route change strips every signal wire and routes the top again from a global route from scratch, so the first
detailed route only gives it wires to extract. Trial 64 ran run 52's ``groute.odb`` at 14 threads with the router
stopped after four iterations (``droute_first_end_iter``), then the route change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52 and trial 54 (first route to 0 markers)
     - Trial 64 (first route stopped after four iterations)
   * - First detailed route
     - 0 markers after 15 iterations, 50 minutes (CI runs beside it)
     - 264 markers after 4, 16 minutes
   * - Route change: extracted setup and hold
     - -11.2 ps at SS, -13.3 ps at FF
     - -11.2 ps, -13.6 ps
   * - Route change: after its repair
     - +8.5 ps, +10.0 ps; 329 cells added or resized, 650 nets
     - +8.5 ps, +10.0 ps; 330 cells, 651 nets
   * - Route change's detailed route
     - 0 markers after 13 iterations (trial 54, 8 threads)
     - 0 after 22 (the last seven at 1 marker), 61 minutes

Commit c062b3b keeps this for the top. The lane's flow is unchanged.

Trials 61, 63 and 65: keeping the wires of the nets that an edit leaves alone
-----------------------------------------------------------------------------

* Trial 61, run 52's routed lane (``route.odb``), no edit, every wire kept, 4 threads: the router stopped at 20% of
  its first iteration with ``[ERROR DRT-1231] Pin u_front.u_se_queue.entry\[17\]\[53\]$_DFFE_PP_/SE does not have
  access point``, as the top had on ``u_nbr_store.nbr_rsp_data[60]$_DFF_P_/SE`` in trial 53.
* The same with the wires of the 256 nets on scan-enable pins taken off: no stop, 3,014 and 778 markers after two
  iterations (13 minutes).
* Trial 63, trial 58's FF session with only the nets whose pins changed and the nets on scan-enable pins stripped
  (527 nets, 91 of them still wired; 1,253 signal nets without wires): the router's first iteration ended with
  1,823 ``checkConnectivity break`` errors on kept nets (for example ``_00006_``, two AND4 inputs) and a
  segmentation fault, 17 minutes in.
* Trial 65, the hold change's SS session run again with a list of the 357 cells that its slew repair added, resized
  or moved, and the FF session stripping the nets on those cells too: the nets were already without wires, so the
  same 91 nets were stripped, and the router counted 332,753 markers at 40% of its first iteration (single-net
  markers of about 0.02 um on M2 and M3). It was stopped.

The router cannot route an edited top with the other wires kept, and the cause was not found. The change was not
kept.

Trials 60 and 64: the hold change's routing on a global route from scratch
--------------------------------------------------------------------------

Trial 60 is trial 58's SS and scan_shift sessions (trial 54's route change) with the FF session's 212 delay cells
routed on a global route from scratch, 8 threads. Its router went 11,517, 3,087, 3,169, 782, 606, 454, 386, 353, 353,
338, 247, 136, 136, 122, 54, 48, 48, 48, 40, 32, 32, 17, 14, 14 and 14 markers (25 iterations, about 2 h 10 min
beside trial 64; trial 58 on the old guides: 14,517, 5,078, 4,785, 2,265, 1,665, 1,375, 1,185, 1,154 and 1,104 after
nine). The 14 markers lie in one place, x 225.0 to 229.3 um and y 95.0 to 104.2 um, where the commit buses leave
``u_lane1`` and ``u_lane2`` at their east ends (shorts between ``commit_data`` bits and with ``cu_record[232]``, and
spacing to VDD and VSS), the place of the markers of runs 38 and 41 and of trial 55.

Trial 64 then ran its own hold change on 14 threads. The FF session placed 208 delay cells, and its routing from
scratch went 11,676, 3,189, 3,146, 810, 552, 396, 371, 292, 276, 230, 211, 94, 90, 90, 31, 29, 29, 29, 29, 23, 23, 20,
20, 20 and 20 markers (25 iterations, 1 h 46 min). All 20 lie at the mouth of the channel between ``u_lane1`` and
``u_lane2``, x 224.9 to 229.0 um and y 92.9 to 107.8 um. Trial 69 repeated that FF session on 8 threads with a marker
report after every iteration, and its counts were the same. In its reports, 2,409 of the 3,189 markers after the
second iteration stand in the strip between the lanes' east edges (x = 225.1 um) and the master table's SRAMs
(x = 241.5 um), 1,278 of them at that mouth, and 377 of the 396 after the sixth. Run 52's first detailed route had 84
of its 91 markers there after six iterations. That mouth is where the top's routing converges slowest.

Trial 64 ran the route repair with no round (``route_repair_rounds`` 0 in the trial's copy), then the setup change, the
final stage and views, and ``signoff run signoff/daisy_rdo.toml -j 10``, which was stopped during ``drc`` once the
results below were in:

* the setup change's session read setup -147.7 ps and hold -86.8 ps at SS after the hold change, where the hold
  change's SS session had read +22.8 ps and +19.6 ps; 382 cells swapped to SLVT left -46.9 ps;
* ``slack``: setup -46.9 ps at SS (``cmd_valid`` to ``u_cmd_unit.cmd_ready$_SDFF_PP0_/D``, 44 endpoints), hold -86.8
  ps at SS, -52.2 ps at FF (556 endpoints);
* ``clocks``: port skew 142.7 ps at SS against 47.2 ps, 21 of 22 port registers over;
* ``electrical``: 15 pins over their slew limit at SS, worst ``_20814_/A`` at 521 ps against 320 ps and
  ``u_lane1/fork_data[57]`` at 208 ps against 100 ps;
* ``lock``, ``size``, ``structure``, ``design``, ``equiv``, ``parasitics``, ``placement``, ``corners``,
  ``crossings``, ``grid``, ``coverage``, ``exceptions``, ``constrained``, ``sdc``, ``gatesim``, ``macros``, ``rtl``,
  ``bench``, ``ir`` and ``mutants`` passed; ``routing``, ``drc`` and ``lvs`` did not run to their end.

The timing and skew misses come from the SS session's second slew pass. It listed the clock net ``clk`` at 276.1 ps
and repaired it as a data net: after the hold change, ``clk`` reached the tree's root ``clkbuf_0_clk`` through six
buffers (``wire6474`` to ``wire6479``), and the clock arrived at ``u_cmd_unit.cmd_ready$_SDFF_PP0_`` at 587.1 ps
at SS instead of 665.9 ps, and at ``u_lane1/clk`` at 537.2 ps instead of 452.5 ps (extracted ``route.odb`` and
``route_hold.odb`` of trial 64). Trial 58's SS session had listed ``clk`` at 288.9 ps too, so the flow since 34a3f90
has the fault with either routing of the hold change. The pass now leaves clock nets to the tree.

The slew misses at the lane pins are the same kind as trial 55's (17 pins, 285.8 ps at ``u_lane1/fork_data[122]``),
the other trial whose hold change routed from scratch: the new global route moves nets off the routes on which the
SS session repaired slew. Commit 40ae5a5, which had made the hold change route from scratch, is reverted, so the hold
change routes on the old guides again, which converged slowly in trial 58.

Trial 66: where the hold change's delay cells go
------------------------------------------------

190 of trial 58's 212 delay cells stand in front of the ``se_data`` pins of ``u_lane1``, ``u_lane2`` and
``u_lane3`` (64, 64 and 59 bits and their ``se_valid``). On trial 54's routed top (``route.odb``), the paths from
``se1_data[40]`` to ``u_lane1`` read at FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold slack
   * - func, FF alone
     - +9.3 ps
   * - func, SS and FF loaded, as the route change loads them
     - +9.8 ps
   * - scan_shift, FF alone
     - -19.2 ps (``se0_data[8]`` to ``u_lane0``: +11.6 ps)

So the misses are scan_shift hold misses of the top's ``se*_data`` inputs into lanes 1 to 3, which the route
change, timed in func, does not see.

Trial 68: the route change's detailed route stopped early too
-------------------------------------------------------------

With the hold change routing from scratch, the route change's detailed route only gives the hold change wires to
extract. Trial 68 ran trial 64's route change again on 6 threads with its router stopped after four iterations
(``droute_eco_end_iter``), then the hold change's sessions up to the FF session's routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 64 (route change routed to 0 markers, 22 iterations, 65 minutes)
     - Trial 68 (stopped after four, 511 markers)
   * - SS session: setup, hold at SS
     - +22.8 ps, +19.6 ps
     - +22.5 ps, +19.6 ps
   * - Endpoints under 150 ps of setup slack
     - 278
     - 279
   * - Slew repair, passes 1 and 2
     - 270 and 59 cells, 575 nets stripped
     - 269 and 59 cells, 575 nets
   * - scan_shift session: hold at FF, endpoints under 24 ps
     - -17.4 ps, 1,185
     - -17.5 ps, 1,183
   * - FF session: hold at FF in func, delay cells
     - -17.4 ps, 208 (0 endpoints left)
     - -17.5 ps, 204 (0 left)

Commit 2bf4bcd keeps this for the top. Trial 68 was stopped in the FF session's routing.

Trial 70: the slew pass without the clock net
---------------------------------------------

Trial 64's ``route.odb`` with the fix, SS session on 12 threads: ``slew repair pass 2: clk, 276.1 ps, is a clock net
and is left to the tree``, 53 cells added or resized in pass 2 (22 nets listed), setup +22.8 ps and hold +19.6 ps at
SS before the repair, as in trial 64. The later sessions were not run.

What this leaves
----------------

The flow now has the two shortened detailed routes (c062b3b, 2bf4bcd), the hold change on the old guides, and the
slew pass that leaves clock nets alone. No trial has run the hold change to its end on that flow. The hold change's
routing and the route repair are the top's longest steps, and their markers gather at the mouth of the channel
between ``u_lane1`` and ``u_lane2`` next to the master table, which a floorplan or placement change there would
have to relieve before a clean ``make signoff`` fits in one session.
