Run 52: ``make signoff`` from a clean clone, the lane signed off on the current flow
====================================================================================

``make signoff FLOW_THREADS=14`` on a fresh clone of commit 41cfe49 with an empty ``build/``, started 1 minute into
the session (18:37). It is the first clean run of every change since release 1.0: the chains stitched again by clock
leaf and the planned scan-enable tree (d8b0e7a), the SDC read after the parasitics (e42946d), ``BUFx4`` leaf buffers
(833f638), the registered ``lane_idle`` (7eff474, 17e698f), the GDS stream that fails on a bad input and the limits
at the planned cell counts (41cfe49). The lane was signed off::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's flow was still in the route change's detailed route when the session ended, so the top is not yet
judged in this run (below).

How the run went
----------------

* The lane's flow ran 18:37 to 20:15 (run 44: 1 h 45 min at 12 threads), and its sign-off with ``--record`` 20:15 to
  20:34, beside the top's flow, as ``make signoff`` runs them since 4e17879.
* The top's flow started at 20:16: synthesis to 20:21, power grid to 20:28, placement to 20:32, the tree and its
  repair to 20:38, global route to 20:54, the first detailed route to 21:44 (0 markers after 15 iterations), then
  the route change,
  whose detailed route routes every signal net again on its guides. That route started with 12,064 markers and read
  3,110, 936, 514, 268, 182, 130 and 104 after its later iterations, 4 to 24 minutes each (run 44's ended at 0
  after 12 iterations). It had not ended at 00:01, 15 iterations in, and the run was stopped there for the end of
  the session.
* Two CI runs (``.ci/run`` with an empty ``HOME``, on 15f1aff and 2f8d4c9) ran beside the top's flow, niced: 17
  passed, 0 failed each.

The lane
--------

The lane repeats trial 49 (run 48's placement with the same flow, 6 threads) in every figure below, though this run
placed it again at 14 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44 (release 1.0)
     - Run 52
   * - Utilization (floorplan check, final database)
     - 59.3%
     - 56.4% (54% +/- 3%: passes)
   * - Cells at placement; final cells, cell area
     - 25,871, 4,011.4 um2 (final)
     - 23,377; 24,802, 3,759.1 um2
   * - Delay cells (``HB*``) in the final netlist
     - 1,661 (1,086 on scan inputs)
     - 698 (76 of them drive a scan input)
   * - Clock tree buffers
     - 631 ``BUFx12``, 147.2 um2
     - 519 ``BUFx4`` leaf buffers and 111 ``BUFx12`` (8 of them SRAM taps, 2 east taps)
   * - Sign-off setup at SS, hold at FF
     - +11.4 ps, +2.1 ps
     - +3.8 ps (``commit_addr[1]``), +9.6 ps
   * - Clock-pin slew at TT, port skew
     - 28.0 ps, 17.7 ps
     - 38.3 ps, 14.7 ps
   * - IR drop, power at TT (clock tree)
     - 0.207%, 49.7 mW (6.7 mW)
     - 0.207%, 47.1 mW (4.1 mW)
   * - ``size``: logic cells (buffers and ties aside) against the bar
     - 48,000 planned in the limits then
     - 21,387 (at most 36,000; 24,000 planned)

The floorplan check's lane half was run by hand on this run's final database (``scripts/check_floorplan.tcl``,
``FLOW_LEVEL=rdo_lane FLOW_STAGE=final``)::

   utilization 0.564, target 0.54 within 0.03
   check_floorplan: passed

The flow's own figures: the route change read -30.6 ps setup after extraction and +0.8 ps after its repair, the hold
change placed 31 delay cells at FF and left no endpoint, the setup change swapped one cell to SLVT (+3.8 ps at SS),
and the hold touch-up left 16 endpoints under its 2 ps margin, none under 0.

The top, as far as it ran
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 44
     - Run 52
   * - Cells at placement
     - (not recorded)
     - 14,490 (13,000 planned)
   * - Repair after the tree
     - 762 hold endpoints, 72 hold buffers
     - 833 hold endpoints, 464 hold buffers; setup +5.4 ps, hold +5.0 ps
   * - Global route (single corner), setup at SS, hold at FF
     - -23.3 ps, no overflow
     - -0.4 ps, -10.0 ps; no overflow (12.7% of the resources used)
   * - First detailed route
     - 0 markers
     - 0 markers after 15 iterations
   * - Route change, extracted (setup at SS / hold at FF); after its repair
     - -85.4 / -43.7 ps; +10.3 / +10.0 ps (122 buffers, 218 hold buffers)
     - -11.2 / -13.3 ps; +8.5 / +10.0 ps (125 buffers, 200 hold buffers; 650 nets with changed pins)
   * - Route change's detailed route
     - 0 markers after 12 iterations
     - 104 markers after 15 iterations (12,064 after the first), where the run was stopped

The 464 hold buffers after the tree (trial 51: 401) were traced only to their first sink: 110 end at the master
table's SRAM pins, 53 at the neighbor store's, 22 in the AXI slave and 9 in the neighbor arbiter; the cause of the
rise against run 44 was not found.

GDS stream on a bad input
-------------------------

The stream step (``lane-gds``, ``top-gds`` in ``flow/flow.mk``) was run by hand on two bad inputs in a scratch
folder (``make -f flow/flow.mk FLOW_BUILD=/tmp/gdsbad ...``). A lane DEF with a cell that has no GDS::

   [ERROR] LEF Cell 'NOT_A_CELL_x1' has no matching GDS/OAS cell. Cell will be empty.
   gds: streaming rdo_lane failed (exit status 1), see /tmp/gdsbad/rdo_lane/logs/gds.log
   make: *** [flow/flow.mk:134: lane-gds] Error 1

and a top whose lane GDS is missing (the failed lane stream removes its own)::

   gds: /tmp/gdsbad/rdo_lane/final.gds is missing
   make: *** [flow/flow.mk:208: top-gds] Error 1

In this run the lane's stream passed and ``drc`` read its GDS (0 violations).

Not run or not checked
----------------------

* The top's hold change, route repair, setup change, final stage, views and sign-off, flat timing, lane budgets, the
  top's half of the floorplan check and the other own checks on the final databases: not reached.
* ``signoff run --release`` was not run.
* The cause of the top's 464 hold buffers after the tree.
