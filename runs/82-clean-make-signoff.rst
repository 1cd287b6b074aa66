Run 82: ``make signoff`` from a clean clone, with the lane obstruction check and the wider route repair
=======================================================================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit a91d6f1 with an empty ``build/``, started at 14:40. The
clone was fast-forwarded twice while it ran:

* at 16:47 to 00b226e (the lane obstruction check, its test step and documents, and the route repair that strips
  the nets around each marker and reads the top's wires inside a lane's obstruction). The lane's flow had ended;
  the top's synthesis, floorplan and grid had run, and its global placement had started, all on scripts that
  00b226e changes only by sourcing ``flow/lane_obstructions.tcl``, which defines procedures and runs nothing;
* at 17:40 to c827438 (the block-edge blockages from the route repair's first round), during the top's route
  change, which reads no setting that c827438 changes.

Every top stage that 00b226e and c827438 change (the route change's and the hold change's logging, the route
repair, the setup change) ran on c827438. The lane's flow ran 14:40 to 16:37, its sign-off beside the top's flow,
the top's flow 16:38 to 19:01, the top's sign-off and the own checks to 19:36. ``make signoff`` exited with an error
because an own check failed (``lane-budgets``).

Verdicts
--------

::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS daisy_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's recorded figures in ``runs/signoff.csv`` are unchanged from runs 52 and 79. The top's cell counts are
run 79's (14,558 at placement, 17,027 final), since every stage up to the hold change repeats run 79's at 12
threads: the hold change's router read the same marker counts after each iteration (10,491, 2,386, 2,140, ...).

The top's routing
-----------------

``routing`` passed: 0 violations (``rules``), 0 router markers. The steps after the first detailed route logged
the top's wire shapes inside a lane's obstruction (``flow/lane_obstructions.tcl``)::

   route_eco: 0 top wire shapes inside lane obstructions
   hold_eco: 4 top wire shapes inside lane obstructions
   route_repair: round 1: 265 more signal nets within 2.0 um of the markers and intrusions
   route_repair: round 1: 4 block-edge blockages; 5 nets with M7 guides over them
   route_repair: round 1: 0 markers (from 2), 0 top wire shapes inside lane obstructions (from 4), antenna violations: 0
   setup_eco: 0 top wire shapes inside lane obstructions

The hold change's routing ended, as in run 79, with the two M6 markers of ``commit_data[262]`` against ``u_lane2``
(its vias from the M7 track at x = 224.848 um onto M6 jogs that reach into the lane's M6 obstruction, which ends
at 224.880 um, one M6 pitch west of the east-edge pins). The route repair's first round stripped 268 nets and
routed them again in 14 iterations (markers 1,843, 429, 328, 233, 102, 9, 9, 3, 3, 1, 1, 1, 1, 0; 19 minutes on 12
threads); rounds 2 and 3 found nothing to repair.

The own check ``lane-obstructions`` passed on the final database (18,281 signal nets with a wire, 0 shapes). On run
79's ``final.odb`` and ``route_hold.odb`` the same script fails with the 4 shapes of ``commit_data[262]`` (two M6
segments and the M6 boxes of two vias) and nothing else. No output of ``make test`` can show such a shape on the
design: CI routes nothing. It runs the check's bad input on the top at global placement (step
``top_lane_obstructions_bad_case``).

Trials before this run, on run 79's ``route_hold.odb`` (4 threads, beside this run):

* trial 80, route repair round 1 of 00b226e without the block-edge blockages (266 nets): the 4 shapes went to 0,
  and ``net5727``'s M6 wire ended 5 nm from the same obstruction edge (2 markers, spacing and end of line);
* trial 81, round 2 on trial 80's result, with the blockages and a 4 um reach (431 nets, 5 more under the
  blockages): 0 markers, 0 shapes, 0 antenna violations.

Other figures of the top
------------------------

* ``slack``: setup +26.8 ps at SS, hold +5.3 ps at FF in both modes.
* ``clocks`` passed: port skew of ``core_clk`` 44.7 ps at SS against 47.15 ps (worst ``u_cmd_unit.command[4]``,
  655.4 ps against a mean of 700.1 ps), 41.2 ps at TT, 39.7 ps at FF, 0 of 21 port registers over; clock-pin slew
  42.1 ps at TT against 60 ps.
* ``electrical`` passed: worst slew ``clkbuf_0_clk/A`` 311.2 ps at SS against 320 ps.
* ``ir``: 1.378% against 2.5%. Power 220.4 mW at TT. ``drc``, ``lvs``, ``gatesim``, ``mutants``, ``coverage`` and
  ``levels`` passed.
* Own checks (``make own-checks``): ``scan_shift_sim``, ``four_state_sim``, ``flat_timing`` (func: setup +37.9 ps at
  SS, hold +17.2 ps at SS and +5.3 ps at FF), ``reserved_m7``, ``lane_obstructions``, ``slvt_share`` and
  ``check_floorplan`` on both levels passed; ``lane-budgets`` failed with 50 misses, as ``signoff/pending`` lists.

``runs/daisy_rdo.png`` and ``runs/daisy_rdo_small.png`` are this run's top (``make -f flow/flow.mk layout-images``).
