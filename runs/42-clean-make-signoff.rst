Run 42: ``make signoff`` from a clean clone, both levels
========================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit 67e267c with an empty ``build/``, started 1 minute into
the session (18:13 to 22:54). It ran to its end without a stop and without a step by hand. The lane is signed off;
the top is not, on one open check::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN daisy_rdo (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

How the run went
----------------

* One commit came into the clone, 14544cb (the top's route repair in up to three rounds, with M7 blockages from the
  second), fast-forwarded at 21:20 while the top's hold change ran, before the route repair started (21:26). Every
  other stage ran on 67e267c, the commit of run 41's records, whose flow is run 41's.
* Every figure equals run 41's: the lane's databases are those of runs 38 to 41, and the top reproduced run 41's
  stages to the repair's first round (6 markers after the hold change, 3 after the first round, the same three);
  the final DEF and netlist of both levels and the lane's LEF are byte for byte run 41's.
* Beside the run, on 3 to 12 of the 15 cores, ran the trials below, so the run took 4 h 41 min (run 41: 4 h 48 min):
  the lane's flow 18:13 to 19:37, the top's 19:39 to 22:09, the sign-off of both levels and the own checks 22:09 to
  22:54.

Results
-------

The figures are run 41's (``runs/41-clean-make-signoff.rst``), read again from this run's reports:

* lane: setup +11.4 ps at SS, hold +2.1 ps at FF, clock-pin slew 28.0 ps, port skew 17.7 ps, IR drop 0.207%,
  25,871 cells, 1,661 delay cells, 49.7 mW at TT;
* top: setup +12.4 ps at SS, hold +7.8 ps at FF and +25.9 ps at SS, port skew 17.3 ps, clock-pin slew 36.6 ps, IR
  drop 1.455%, 230.8 mW at TT, 17,325 cells, 2,785.3 um2 of cells, 3 router markers;
* flat timing: setup +12.4 ps at SS, hold +15.2 ps at SS and +7.8 ps at FF (``runs/42-flat-timing.rst``).

Routing
-------

The markers after the first round, as in run 41::

   Lef58SpacingEndOfLine/M6, Metal_Spacing/M6: commit_data[261] and inst:u_lane2 at 224.880-224.885, 89.344-89.376 um
   Metal_Spacing/M3:                           _10078_ and inst:u_lane2 at 225.036-225.054, 95.126-95.143 um

Read from run 41's routed database: the wire of ``commit_data[261]`` (from ``u_lane2``'s ``commit_data[5]`` at y
79.8 um to a load at 223.2, 99.2 um, north of the lane) ran up M7 at x 224.912 um, which lies between the lane's M6
obstruction edge at the pin cut (224.880) and its M6 pins (224.944 to 225.072), changed to the M7 track at 225.040
on a free M6 track inside the cut (over the lane M6 is free only there) and ended 5 nm from the obstruction. The
M3 wire of ``_10078_`` (from a cell east of the channel at 227.4, 94.9 um) came west on the lowest M2 track above
the lane's M3 obstruction (95.157 um, in the band up to the outline at 95.652) and its via's M3 pad stood 17 nm
above the obstruction, under the 18 nm spacing.

In this run the repair's second and third rounds ran in the first round's session with one-track M7 blockages on
x 224.912 over each lane's cut (and, in the third, a cell moved off a supply marker): 6 and 9 markers, nothing
saved. The M6 markers behind the blockages stayed, so the router had not taken in blockages made after its first
call in that session. Commit fa4e77e runs each round in a session of its own (``route_repair``,
``route_repair_2``, ``route_repair_3``).

Trials beside the run (scratch copies, 12 threads unless named, not a clean run):

.. list-table::
   :header-rows: 1

   * - Start
     - Change, one router run of 24 iterations
     - Markers
   * - run 41's top after its repair (3)
     - blockages on every free M6 track inside the cut and M3 over the band, within 2 um of the markers
     - 3: the same two wires on the next free track and 2.5 um west
   * - run 41's tree, first global route to detailed route (4 threads)
     - the same on every lane edge, with M5 over the band too
     - 13 after 11 iterations, stopped: other nets' M5 wires in the band and wire ends at the M6 blockages' ends
   * - run 41's top after its repair
     - M7 over the whole pin cut, pins included
     - about 300 at first (the pins' own vias from M7), stopped
   * - run 41's top after its repair
     - one-track M7 blockages on x 224.912, 9 nets with M7 guides over them routed again
     - 2: the M6 markers gone; ``_10078_`` 0.7 um further west, ``net5752`` against a VSS via stack on M3
   * - run 41's top after its repair
     - the same with V2 over the lowest M2 track above the M3 obstruction (1 nm of the cut covered, or the whole)
     - 4 each: ``_10078_``'s via placed over the blockage
   * - run 42's top after its first round
     - the second round, in a session of its own (``FLOW_ROUND=2``)
     - 2, the same as the trial on run 41's
   * - that result
     - the third round, in a session of its own: ``wire5762`` moved 1.782 um along its row off ``net5752``'s marker
     - **0**

Run 43 in ``runs/runs.csv`` is that restart. On the third round's database the setup change swapped 9 cells to SLVT (setup -50.4 ps to +11.1 ps at SS, run 42:
-50.6 ps to +10.9 ps), the final stage filled the rows, and ``signoff run signoff/daisy_rdo.toml --only routing``
passed every item: 0 rule violations, 0 of 18,630 signal nets open, 0 shorts, no wire outside the die or above M7
(237,858 um of signal wire, 227,012 vias); its one failure was the pending row ``daisy_rdo:routing`` with nothing
under it. No other check was run on that database.

Own checks
----------

``scan-shift-sim``, ``four-state-sim``, ``flat-timing``, ``reserved-m7`` (96,788 M7 shapes), ``slvt-share`` and
``clock-slew-grep`` passed. ``lane-budgets`` failed with 55 (51 group placements over their split and the 4
``scan_input`` placements without a setup path in ``func``; ``doc/budgets.rst``, As built, from this run) and
``floorplan-check`` with the lane's utilization of 59.3%.

Also from this run: the layout pictures, ``doc/pin_plan.csv`` (both unchanged), the flat-timing excerpts and the
hand-off views (``views``, part of ``make flow``).

Release bars
------------

Not run: the lane's databases are those of run 39, whose ``--release`` passed (28 checks), and the top has an
open check.
