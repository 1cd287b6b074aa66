Run 75: ``make signoff`` from a clean clone, stopped in the top's flow by a fault of the flow's make targets
============================================================================================================

``make signoff FLOW_THREADS=10`` on a fresh clone of commit 60ea446 with an empty ``build/``, started at 15:02, 4
minutes into the session, beside trials 71 to 74 (``runs/71-channel-mouth.rst``) on the other cores. At 16:21,
during the lane's hold change and before the top's flow had started, the clone was fast-forwarded to e89d69d, the
top's floorplan blockages of trial 74; that commit changes only ``flow/daisy_rdo/floorplan.tcl`` and
``flow/daisy_rdo/settings.tcl``, which the lane's flow does not read.

The lane
--------

The lane's flow ran 15:02 to 17:00 and its sign-off (``--record``) 17:00 to 17:22, beside the top's flow::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its 19 recorded figures in ``runs/signoff.csv`` are run 52's to the last digit (setup +3.8 ps at SS, hold +9.6 ps
at FF, 23,526 cells at synthesis, 3,759.09 um2 of cells, 177,946 um of wire, 47.1 mW), so the file is unchanged.

The top: two sessions of the same stages at once
------------------------------------------------

``make signoff`` runs ``top-flow`` beside the lane's sign-off with ``make -j 2`` (since 4e17879), and ``top-flow``'s
sub-make inherited the two job slots. Each stage's target has the previous stage's database as an order-only
prerequisite, whose rule makes that stage when the database is missing. With one stage running, make started the
next target in the list, found the running stage's database missing, and started the running stage a second time:

* the log shows ``make -f Makefile top-synth`` started inside ``top-floorplan`` while the listed ``top-synth`` ran
  (two ``synth_cells`` sessions);
* ``top-final`` started ``top-route`` at 17:23 while the listed ``top-route`` was in ``groute_repair``: two
  ``groute_repair``, ``global_route``, ``detail_route`` and ``route_eco`` sessions ran on 10 threads each, reading
  and writing the same databases and logs (load average 21 to 22 on 15 cores).

Run 52's log (commit 41cfe49) shows the same: ``top-synth`` inside ``top-floorplan``, ``top-cts`` inside
``top-route``, and ``top-route`` inside ``top-final`` while the listed ``top-route`` ran its route change, whose
detailed route run 52 found slow (4 to 24 minutes an iteration). Run 48 ran on the same targets; its log was not read.

The run was stopped at 18:16 in the two route changes, and its top results are not used. Commit e4c4232 makes
``lane-flow``, ``top-flow``, ``flow`` and ``ci-flow`` call their sub-make with ``-j 1`` (``make -n -j 2 top-flow``
now shows ``warning: -j1 forced in submake``); a two-target make file of the same shape ran its first target twice
under ``make -j 2`` and once with the fix.

Before the stop, the top's first detailed route (both sessions wrote one log file, which holds one session's lines) had
read 8,663 and 1,441 markers after its first two iterations and 36 after its fourth, where it stops, and the global
route 0 overflow and 410,834 wire units, setup -22.0 ps and hold -3.6 ps at SS. The route change's log read setup -39.5
ps and hold -12.2 ps extracted, and +5.0 ps and +10.0 ps after its repair (317 cells).
