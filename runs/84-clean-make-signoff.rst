Run 84: ``make signoff`` from a clean clone, with the route change's hold repair off the lane pins
==================================================================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit 97f4677 with an empty ``build/``, 03:37 to 06:10, not
fast-forwarded. Over run 82's flow (c827438) it carries the held-open clock gate view (``held_open_gate_view`` in
``flow/common.tcl``, run 83), the lane budget check printing every miss, and the route change leaving the hold at
the lane input pins to the hold change (``flow/route_eco.tcl``). ``make signoff`` exited with an error because the
own check ``lane-budgets`` failed.

Verdicts
--------

::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS daisy_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's figures equal runs 52, 82 and 83 (setup +3.8 ps at SS, hold +9.6 ps at FF, 3,759.1 um2, 24,802 cells).
``runs/signoff.csv`` holds this run's figures (written by ``signoff --record``).

The top
-------

* The route change set aside the hold checks at 1,176 lane input pins for its repair, found 205 endpoints under its
  10 ps margin and inserted 169 hold buffers. The hold change's FF session placed 66 delay cells, none before a lane
  pin, left no endpoint and made 2 smaller; its routing ended with 0 markers and no top wire inside a lane's
  obstruction, so the route repair's three rounds found nothing to do. The setup change read -32.1 ps at SS and
  swapped 6 cells to SLVT on the path to ``u_nbr_store.u_above_luma.u_macro/addr_in[0]``, which left +3.9 ps.
* ``slack``: setup +3.9 ps at SS, hold +1.4 ps at FF.
* ``clocks``: port skew of ``core_clk`` 39.0 ps at SS against 47.15 ps (worst ``u_cmd_unit.state[1]``, 655.8 ps
  against a mean of 694.8 ps), 0 of 21 port registers over; clock-pin slew 49.5 ps at TT against 60 ps.
* ``electrical``: worst slew at the lane pins ``u_lane1/nbr_rsp_data[15]`` 89.2 ps against 100 ps.
* ``ir`` 1.378%; 220.4 mW at TT; ``routing`` 0 violations; ``drc``, ``lvs``, ``gatesim``, ``mutants``, ``levels``
  passed. Cells: 14,558 at placement (as in runs 79 to 83), 16,907 final (2,746.9 um2).
* Own checks: ``scan_shift_sim``, ``four_state_sim``, ``flat_timing`` (func: setup +13.3 ps at SS, hold +18.6 ps at SS
  and +1.4 ps at FF; scan_shift hold +20.3 ps at SS and +1.4 ps at FF), ``reserved_m7``, ``lane_obstructions``,
  ``slvt_share`` and ``check_floorplan`` on both levels passed; ``lane-budgets`` failed.

The lane budgets
----------------

51 group placements miss their split: 2 setup parts of the top, 45 hold parts of the top and the 4 placements of
``scan_input``, which has no setup path in func. The setup parts of the three groups that missed in runs 82 and 83:

.. list-table::
   :header-rows: 1

   * - Group and placement
     - Run 83
     - Run 84
     - Top budget
   * - ``se`` of ``u_lane2``
     - 565.8 ps
     - 452.0 ps (every lane)
     - 483 ps
   * - ``cu_record`` of ``u_lane1`` (``cu_record[0]``)
     - 515.0 ps
     - 515.2 ps, 42.2 ps over
     - 473 ps
   * - ``nbr_rsp`` of ``u_lane3`` (``nbr_rsp_data[45]``)
     - 517.7 ps
     - 507.8 ps, 19.8 ps over
     - 488 ps

No other setup part is over its split; the nearest is ``nbr_rsp`` of ``u_lane2`` at 463.4 ps against 488 ps. The
worst hold part is ``nbr_req`` of ``u_lane1``, -29.4 ps at ``nbr_req_data[5]`` against 70 ps, then ``nbr_req`` of
``u_lane2`` (-20.0 ps) and ``scan_output`` of ``u_lane2`` (-18.7 ps). Flat timing meets hold on every path between the
levels, so these are misses of the split's shares, as in run 44.

The two setup parts left over are the paths read in run 83 (``runs/83-clean-make-signoff.rst``), with no delay cell
on them: at ``cu_record[0]`` the neighbor store's update logic (410 ps) into ``u_nbr_store.above_count[0]``, whose
clock comes about 85 ps before the mean; at ``nbr_rsp_data[45]`` the launch register ``u_nbr_store.nbr_rsp_data[45]``
(``SDFHx1``), clocked about 65 ps after the mean, on 17.6 fF. The top's repair times the lane pins against the lane
views' arcs, which leave 150 to 190 ps of setup slack on both, so nothing repairs them against the split. Both are
under the 45.8 ps that was listed before.

What ``make test`` reaches
--------------------------

``make test`` runs the flow to the top's global placement, where the held-open gate view is read but no clock tree
exists, so neither mend's effect can show there: the route change and the hold change run only in ``make signoff``.
The test of both is the own check ``lane-budgets`` on the routed top, which failed on ``se`` of ``u_lane2`` in runs
82 and 83 and passes it here.

No layout pictures were made from this run's databases, which were lost with the machine before
``make -f flow/flow.mk layout-images`` had written them.
