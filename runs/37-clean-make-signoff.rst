Run 37: ``make signoff`` from a clean clone, both levels
=======================================================

``make signoff`` on a fresh clone of commit 495b316 with an empty ``build/``, started 17 minutes into the
session, 12 threads. The lane's flow took 1 h 23 min and the top's about 1 h 40 min; ``make signoff`` then judged
the lane (``-j 8``) and the top (``-j 10``) one after the other, with the own checks beside them. Neither level is
signed off::

   SIGNOFF FAIL rdo_lane (not signed off): 26 passed; failed: slack, clocks
   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: routing, electrical; open: levels

``clocks`` of the lane and ``electrical`` of the top failed only on their pending rows, which the run found
nothing under (``fail pending/*: nothing fails under the pending row ...: remove the row``): both checks pass.

Changes in this run
-------------------

* Every lane SRAM clock pin on a clock tap of its own (8fdd676), first tried in run 36.
* The hold change's setup give-back tries each smaller delay cell in place and reads the hold slack again, and
  keeps 8 ps above the hold target (495b316). Run 36 had swapped on the table's light-load delays.
* The hold change's slew repair at SS makes a second pass with its new nets on their global routes and every
  other net extracted, repairing each net still over the margin alone with a 20 um wire cap (495b316). On run
  35's route a trial of it found net5708 (the ``electrical`` failure of run 35) at 310.5 ps on its global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 37
   * - lane clock-pin slew at TT (limit 60 ps)
     - 61.9 ps on 3 pins
     - 28.0 ps worst, ``clocks`` passes
   * - lane setup at SS, hold at FF (sign-off)
     - +13.6 ps, +0.5 ps
     - +11.4 ps, -0.3 ps (2 of 10,240 endpoints, ``fork_data[80]`` and ``se_data[7]``)
   * - lane cells, cell area, utilization
     - 25,901, 4,013.4 um2, 59.3%
     - 25,871, 4,011.4 um2, 59.3%
   * - lane IR drop, power at TT
     - 0.217%, 49.7 mW
     - 0.207%, 49.7 mW
   * - top slew over 320 ps at SS (``electrical``)
     - 9 pins, worst 327.5 ps
     - none
   * - top router markers after the hold change
     - 0 (21st of 24 iterations)
     - 5, from the 11th iteration to the 24th
   * - top setup at SS, hold at FF (sign-off)
     - +6.8 ps, +1.4 ps
     - +22.0 ps, +5.0 ps
   * - top clocks (port skew, clock-pin slew)
     - 13.4 ps, 35.0 ps
     - 21.5 ps, 33.0 ps
   * - top IR drop, power at TT
     - 0.64% (lanes left out), 31.8 mW
     - 1.455%, 230.8 mW (lanes included, 225.9 mW of it in macros)
   * - top cells, cell area
     - 17,384, 2,799.8 um2
     - 17,327, 2,789.9 um2
   * - flat timing, worst setup at SS, worst hold at FF
     - +6.8 ps, +2.9 ps
     - +19.5 ps, +1.8 ps: passed in both modes at both corners

The top's slew repair in the hold change found 181 cells to add or resize in its first pass, and its second
pass read 350 changed nets on their global routes and found two over 246.2 ps (``commit_addr[4]`` at 289.9 ps,
``commit_data[275]`` at 252.2 ps), which took 6 more cells. Routed and extracted, no pin came within 2% of its
slew limit at SS (the setup change's slew report), and sign-off's ``electrical`` passes.

The lane's hold miss is sign-off's derate of the port budgets' reference latency. Every lane port is timed from a
register's clock pin near the mean arrival (``-reference_pin``). Sign-off derates that latency like any clock
path, 207.5 ps by 0.95 for a hold launch at FF, and the flow's timer does not::

   sign-off:  0.1970 ^ commit_data[111]$_DFF_P_/CLK   -0.0100  0.1870 v input external delay
   flow:      207.4700  clock network delay (propagated)   -10.0000  197.4700 v input external delay

so every lane port path reads about 10.4 ps worse at sign-off than in the flow, where the hold change met its
10 ps target. The give-back change did what it was meant to: the four ``se_data`` paths of run 36 now read
above zero. The lane's hold touch-up stage (``flow/hold_touchup.tcl``, after this run) takes that share off the
port paths and swaps cells to a slower flavor where they still miss; run 38 applies it to this run's lane.

The top's 5 router markers are two M6 wires ending at the east edge of ``u_lane1`` and ``u_lane2``
(``commit_data[131]`` and ``net3651``, end-of-line spacing to the lane's abstract) and one M3 wire against a VSS
rail at 227.27, 95.58 um; sign-off's ``routing`` reads the same five. The router held them from its 11th
iteration to its 24th. ``levels`` is open because the lane's own run failed.

Own checks
----------

``scan-shift-sim`` (2 lane chains, 8 top chains), ``four-state-sim``, ``flat-timing``, ``reserved-m7`` and
``slvt-share`` passed. ``lane-budgets`` failed with 52 (48 group placements over their split, 3 of them top setup
parts, and the 4 ``scan_input`` placements without a setup path in ``func``; ``doc/budgets.rst``, As built, from
this run) and ``floorplan-check`` with the lane's utilization of 59.3% against 54% +/- 3%. The flat-timing paths
are in ``runs/37-flat-timing.rst``. The layout pictures ``runs/*.png`` are of this run.

Not run
-------

``signoff run --record`` and ``--release`` in this clone; views and pin plan.
