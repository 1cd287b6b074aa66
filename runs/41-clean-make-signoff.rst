Run 41: ``make signoff`` from a clean clone, both levels
========================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit 5bd50a7 with an empty ``build/``, started 1 minute into
the session (12:56 to 17:45). It ran to its end without a stop and without a step by hand. The lane is signed off;
the top is not, on one open check::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN daisy_rdo (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

How the run went
----------------

* One commit came into the clone, 1003db8 (the top's hold change gives the endpoints behind the lanes' outputs an
  SS hold target), fast-forwarded at 14:01:37 after the lane's hold-change FF session had started, so the lane
  ran every stage on 5bd50a7 and the top every stage on 1003db8. The lane sets neither of the new settings, and
  its databases are those of runs 38 to 40 (``final.v`` and ``rdo_lane.lef`` identical to run 40's).
* Beside the run, on 3 to 6 of the 15 cores, ran the trials below and CI on 1003db8 (17 passed, 0 failed), so
  the run took 4 h 48 min against run 40's 4 h 20 min: the lane's flow 12:56 to 14:29, the top's 14:29 to 17:03,
  the sign-off of both levels and the own checks 17:03 to 17:45.
* The hold change's routing left 6 markers (run 40: 3), all at ``u_lane2``'s north-east corner; the route repair
  took the wires of the 5 nets that they name off, routed them again and kept 3 (it saves its database only when
  the count goes down).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - Run 41
   * - lane sign-off: setup at SS, hold at FF, clock-pin slew, IR drop, power at TT
     - +11.4 ps, +2.1 ps, 28.0 ps, 0.207%, 49.7 mW
     - the same (the same databases)
   * - top hold change: delay cells, endpoints listed at SS
     - 27, none (FF only)
     - 53, 35 behind the lanes' outputs under 40 ps at SS
   * - top router markers after the hold change, after the repair
     - 3, 3
     - 6, 3, at ``u_lane2``'s north-east corner
   * - top setup at SS, hold at FF, hold at SS (sign-off)
     - +8.2 ps, +8.3 ps, +14.4 ps
     - +12.4 ps, +7.8 ps, +25.9 ps
   * - top clocks (worst port skew, clock-pin slew at TT)
     - 17.4 ps, 36.5 ps
     - 17.3 ps (``scan_clk`` at SS; ``core_clk`` 12.5 ps), 36.6 ps
   * - top IR drop (VDD, VSS), power at TT
     - 1.455%, 1.23%, 230.8 mW
     - 1.455%, 1.232%, 230.8 mW
   * - top cells, cell area, hold buffers after the tree, delay cells in the final netlist
     - 17,299, 2,783.7 um2, 72, 760
     - 17,325, 2,785.3 um2, 72, 786
   * - flat timing: setup at SS, hold at SS, hold at FF
     - +8.2 ps; -16.5 ps on 13 endpoints; +8.3 ps
     - +12.4 ps; +15.2 ps; +7.8 ps (no violator; ``runs/41-flat-timing.rst``)

Flat timing
-----------

In run 40 the top's sign-off read the 18 ``nbr_req_data`` paths into ``u_nbr_arbiter`` 27.6 to 31.6 ps better
at SS than flat timing did, since the lane's view carries one arc per output, and the hold change looked at FF
only. 1003db8 lists the endpoints behind the lanes' outputs under 40 ps of hold at SS in the change's SS session,
and the FF session picks a delay cell long enough at both corners (HB2 for ``request_data[18]``, 13.5 ps at SS).
Flat timing now passes in both modes at both corners: hold +15.2 ps at SS and +7.8 ps at FF, setup +12.4 ps at
SS. The 26 added delay cells cost no setup: the top's SS setup is +12.4 ps (the setup change swapped 9 cells to
SLVT from -50.6 ps after the hold change; run 40: from -55.2 ps to +8.2 ps).

Routing
-------

The top's three markers, as sign-off's ``routing`` reads them::

   Lef58SpacingEndOfLine/M6: commit_data[261] and inst:u_lane2 at 224.882 89.360 um
   Metal_Spacing/M6:         commit_data[261] and inst:u_lane2 at 224.882 89.360 um
   Metal_Spacing/M3:         _10078_ and inst:u_lane2 at 225.045 95.135 um

They are of run 40's two kinds at the same corner of ``u_lane2``: an M6 wire that ends on a free track between two
pins inside the lane's pin cut, against the obstruction behind the cut (lane x 217.968 um), and an M3 wire at the
lane's north-east corner. That corner is where the channel between ``u_lane1`` and ``u_lane2`` opens onto the
top's logic; before the repair the hold change's routing also left three M3 markers within 2 um east of it
(two against VSS, one between two nets), which the repair cleared. ``drc`` passes on the GDS and ``lvs`` finds no short: the markers are against the abstract's
obstructions.

Trials beside the run (scratch copies of run 40's databases, not in the flow):

* The route repair with, for each marker at a hardened block, every signal net that has a global-route guide on
  the marker's layer or one next to it within 1.2 um also stripped (136 nets, 4 threads): 1,686 markers after the
  first pass, 17 from the 13th iteration to the 16th; stopped there, against the 3 that the plain repair keeps.
* The lane abstract with every free M6 track between pins closed by an obstruction as long and as wide as the pin
  beside it (366 rectangles), run 40's top read from DEF, the 283 nets with M6 metal within 0.032 um of one of
  them stripped and routed again (3 threads): the router stopped in its second pass on DRT-1231 at a flip-flop pin
  of the neighbor store, far from the lanes (311 markers then). The same strip on the run's abstract reached 15
  markers after 14 passes, most of them the test setup's own (run 40's probes read about 100 unrelated markers in
  this setup). No result; not in the flow.

Own checks
----------

``scan-shift-sim``, ``four-state-sim``, ``flat-timing``, ``reserved-m7``, ``slvt-share`` and ``clock-slew-grep``
passed. ``lane-budgets`` failed with 55 (51 group placements over their split: 3 top setup parts, ``lane_idle``
of ``u_lane0`` 688.8 ps and of ``u_lane1`` 653.6 ps against 643, ``fork`` of ``u_lane0`` 420.2 ps against 403,
and 48 hold parts; and the 4 ``scan_input`` placements without a setup path in ``func``; ``doc/budgets.rst``, As
built, from this run). ``floorplan-check`` failed with the lane's utilization of 59.3% against 54% +/- 3%.

Also from this run: the layout pictures ``runs/*.png`` (the lane's is unchanged), ``doc/pin_plan.csv`` (``make -f
flow/flow.mk pin-plan``; unchanged), the flat-timing excerpts ``runs/41-flat-timing.rst``, the hand-off views
(``views``, part of ``make flow``) and the ``--record`` rows of both levels in ``runs/signoff.csv``.

Release bars
------------

Not run: the lane's databases are those of run 39, whose ``--release`` passed (28 checks), and the top has an
open check.
