Run 44: ``make signoff`` from a clean clone, both levels
========================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit 947ae13 with an empty ``build/``, started 1 minute into
the session (23:30 to 05:58). It ran to its end without a stop and without a step by hand::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS daisy_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

How the run went
----------------

* The lane's flow ran 23:30 to 01:15 and the top's 01:15 to 04:51; the sign-off of both levels and the own
  checks 04:51 to 05:58 (run 42: 45 minutes; here the two ``--release`` runs below and a CI run shared the cores, niced). Trials ran beside it on 3 of the 15 cores (below), niced from 01:00, so the lane's flow
  took 21 minutes longer than run 42's.
* The top reproduced run 42's stages up to the route repair (6 markers after the hold change). The repair then ran
  one round a session, as fa4e77e set out: round 1 took the markers from 6 to 3 (the three of runs 40 to 42), round
  2, with one-track M7 blockages between each lane's M6 cut edge and its pins and 9 nets with M7 guides there routed
  again, from 3 to 2, and round 3, which moved ``wire5762`` 1.782 um along its row off ``net5752``'s VSS marker, from
  2 to 0, as in the trial on run 42's top (run 43). The setup change then swapped 9 cells to SLVT (-50.4 ps to +11.1
  ps at SS).
* At 04:37, when round 3 had ended with no marker and the top's setup change had begun, the clone was fast-forwarded
  to ef52d8b, which only takes the ``daisy_rdo:routing`` row out of ``signoff/pending`` (a row with nothing failing
  under it fails its check). Every stage ran on 947ae13's flow, which ef52d8b leaves as it was.

Results
-------

Both levels are signed off by ``signoff``, the top for the first time from a clean checkout:

* lane: setup +11.4 ps at SS, hold +2.1 ps at FF, clock-pin slew 28.0 ps, port skew 17.7 ps, IR drop 0.207%,
  25,871 cells, 1,661 delay cells, 49.7 mW at TT; every figure as in runs 38 to 42;
* top: setup +12.6 ps at SS, hold +7.7 ps at FF and +25.6 ps at SS, port skew 17.3 ps, clock-pin slew 36.6 ps, IR
  drop 1.455% (VDD) and 1.232% (VSS), 230.8 mW at TT, 17,325 cells, 2,785.3 um2 of cells; ``routing`` 0 router
  markers, 0 opens, 0 shorts (237,858 um of signal wire, 227,012 vias), ``drc`` 0 violations, ``lvs`` passes,
  ``levels`` passes on the lane's run;
* flat timing: setup +12.6 ps at SS, hold +14.9 ps at SS and +7.7 ps at FF (``runs/44-flat-timing.rst``).

Against run 42 the top's figures moved by the route repair's later rounds only: setup +12.4 to +12.6 ps, hold at FF
+7.8 to +7.7 ps, 81 more vias.

Own checks
----------

``scan-shift-sim`` (the top's 8 chains and the lane's 2), ``four-state-sim``, ``flat-timing`` (setup +12.6 ps at SS;
hold +14.9 ps at SS and +7.7 ps at FF; ``runs/44-flat-timing.rst``), ``reserved-m7`` (96,812 M7 shapes),
``slvt-share`` and ``clock-slew-grep`` passed. ``lane-budgets`` failed with 53 (49 group placements over their split:
46 of the top's hold parts and 3 of its setup parts, ``lane_idle`` of ``u_lane0`` 688.8 ps and of ``u_lane1`` 653.6
ps against 643 and ``fork`` of ``u_lane0`` 423.6 ps against 403; and the 4 ``scan_input`` placements without a setup
path in ``func``; run 42: 55) and ``floorplan-check`` with the lane's utilization of 59.3%. Both stay in
``signoff/pending`` with their causes and the attempts made.

Also from this run: the layout pictures (the top's changed with its routing), ``doc/pin_plan.csv`` (unchanged), the
budgets as built (``doc/budgets_as_built.inc``) and the hand-off views (``views``, part of ``make flow``).

Release bars
------------

``signoff run --release`` on this run's databases, each level as its own command into ``build/signoff/release``
(the two commands of ``make release``), beside the run's own sign-off and niced: the lane from 01:17 to 02:10, as
soon as its flow had ended, and the top from 04:52 to 06:04, reading the lane's ``--release`` report for its
``levels`` check::

   SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS daisy_rdo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 rests on this run (``doc/release-1.0.rst``).

Lane area: trials beside the run
--------------------------------

The lane's routed utilization, 59.3% since run 35, stands 2.3 points above the band of the floorplan check
(54% +/- 3%). Read from run 42's final lane (the same databases as run 44's): the cells take 4,011.4 um2, of which
the 4,904 scan flip-flops take 1,787.6; the clock tree's 631 ``BUFx12`` take 147.2 um2; the 361 buffers of the scan
enable's net take 101.8 um2 (220 ``BUFx16f``, 104 ``BUFx12f``, 37 ``BUFx6f``), all from the repair in timing-driven
global placement, though ``scan_en`` is held constant in both modes; and the 1,591 ``HB4xp67`` delay cells of the
hold repair take 162.4 um2, 1,086 of them on scan inputs. Traced along the chains, only 536 of the 4,902 shift paths
join two flip-flops on one clock leaf, and none of them has a delay cell; 1,128 of the other 4,366 have one or more.
The chains are stitched by location at global placement, before the tree exists.

Three changes were tried on run 42's lane databases in scratch copies (3 threads, not a clean run), each judged at
global route. Figures are single-corner reports at global route, before the routed hold and setup changes:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilization
     - Cells, cell area
     - Setup at SS, hold at FF (ps)
   * - 42
     - none (the run's own global route)
     - 59.1%
     - 25,674, 3,993.2 um2
     - -7.7; -10.9 (TNS -86.5)
   * - 45
     - chains stitched again by clock leaf after the tree (``flow/scan_restitch.tcl``, from run 42's tree): 4,360 of
       4,902 shift paths inside a leaf; the repair after the tree found 477 hold endpoints and put 281 hold buffers
       (run 42: 1,265 and 1,034), the repair at global route 106 endpoints (run 42: 284)
     - 58.1%
     - 24,788, 3,902.9 um2
     - -8.0; -20.5 (TNS -60.2)
   * - 46
     - 45 and the scan enable's tree built at placement (``flow/fanout_tree.tcl``, from run 42's global placement):
       the 391 buffers of global placement removed, 272 ``BUFx4`` at up to 24 loads
     - 57.0%
     - 24,621, 3,813.2 um2
     - -10.8; -15.3 (TNS -294.3)
   * - 47
     - 46 and ``BUFx4`` leaf buffers (``cts_leaf_buffer``; 519 of them, 111 ``BUFx12`` above): the tree's buffers
       take 79.2 um2 where they took 147.4
     - 56.2%
     - 24,587, 3,738.7 um2
     - -45.4 (TNS -604.4); -27.9 (TNS -951.0)

In run 47 the register-to-register paths met setup at +39.1 ps at SS (run 42: +30.1 ps) and read -4.7 ps of hold at
FF, while the port paths read 45 ps short: the SDC's reference register for the port budgets sat 60 ps after the
registers' mean arrival (430.4 ps against 369.8 ps at SS). The reference is chosen when the SDC is read, which in the
flow's sessions comes before the parasitics; that this is the cause was not checked. Run 47's detailed route was
stopped at the route change, to give the cores to run 44.

The changes of runs 45 and 46 went into the lane's flow after release 1.0, in commit d8b0e7a (``scan_restitch_by_leaf``
and ``scan_enable_tree_cell`` in ``flow/rdo_lane/settings.tcl``); the leaf buffer of run 47 does not. Run 46 alone
would leave the lane about 0.2 points above the band once the routed changes add their cells (run 42 grew 0.2 points
from global route to the final database), and no routed or signed-off figure of either change exists yet.
