Run 85: ``make signoff`` from a clean clone, with the lane split in the setup change
====================================================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit ef57558 with an empty ``build/``, 06:32 to 10:41, not
fast-forwarded. Over run 84's flow (97f4677) it carries:

* every hold repair before the hold change (after the tree, at global route and in the route change) leaving the
  hold at the lanes' input pins to the hold change (``repair_hold`` in ``flow/common.tcl``);
* the setup change swapping the top's cells on the paths whose top part misses the lane budget split to SLVT
  (``flow/lane_split.tcl``, ``flow/setup_eco.tcl``), behind a hold guard at FF in both modes;
* flat timing reading the held-open clock gate view and failing on a register without both clock edges.

``make signoff`` exited with an error: the top failed sign-off, and the own checks ``flat-timing`` and
``lane-budgets`` failed.

Verdicts
--------

::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL daisy_rdo (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The lane's figures equal runs 52 and 82 to 84 (setup +3.8 ps at SS, hold +9.6 ps at FF, 3,759.1 um2, 24,802 cells).
``runs/signoff.csv`` holds this run's figures (written by ``signoff --record``).

The top's failures
------------------

::

   fail hold/func/FF: -0.00099 ns (at least 0), u_nbr_store.nbr_rsp_data[24]$_DFF_P_/QN to u_lane2/nbr_rsp_data[24]; 1 of 8887 endpoints miss, by 0.00099 ns in all
   fail hold/scan_shift/FF: -0.00099 ns (at least 0), u_nbr_store.nbr_rsp_data[24]$_DFF_P_/QN to u_lane2/nbr_rsp_data[24]; 1 of 8887 endpoints miss, by 0.00099 ns in all
   fail slew/func/SS: 1 pins over; worst clkbuf_0_clk/A 0.3312 ns (at most 0.32)
   fail slew/scan_shift/SS: 1 pins over; worst clkbuf_0_clk/A 0.3312 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.050473 ns (at most 0.04715), u_cmd_unit.command[4]$_DFFE_PP_/CLK at 0.6577, mean 0.7082; 6 of 21 port registers over

* Hold: the path runs from the launch register's ``QN`` through ``_14238_`` (``INVx2``) and ``place3752``
  (``BUFx2``) to the lane pin, 409.6 ps against 410.5 ps required (``u_lane2/clk`` at 292.1 ps, the view's hold
  arc 108.5 ps). No repair before the hold change may work on a lane input pin now, and the hold change's FF session
  did not list this pin under its 6 ps target; the split guard's FF sessions, on the hold change's route, read the
  top's hold WNS at +0.6 ps before and after their swaps, and the final extraction -1.0 ps. The other failing paths
  of flat timing below end at the same lane.
* Slew: the ``clk`` port net runs unbuffered from the south-edge port at (226.5, 0) um to the tree's root
  ``clkbuf_0_clk`` at (239.3, 116.1) um and to ``delaybuf_63_core_clk`` beside the port, 34.2 fF in all, driven by the
  SDC's ``BUFx2``. The root and its place come from the tree stage, which this run did not change; the net's route
  did change, and runs 82 and 84 met the 320 ps limit with it (311.2 ps in run 82).
* Port skew: the mean register clock arrival at SS is 708.2 ps (694.8 ps in run 84); the cause has not been read.

The top's flow
--------------

* Repairs with the lane input pins set aside (1,176 pins each time): after the tree 243 hold buffers for 503
  endpoints, at global route 92 for 147, in the route change 113 for 195.
* The hold change's FF session placed 64 delay cells, none before a lane pin, and left no endpoint; its routing
  ended with 0 markers and no top wire inside a lane's obstruction, so the route repair's three rounds found nothing
  to do.
* Lane split, on the hold change's route: at SS three lane pins were over their top budget less 5 ps
  (``cu_record[3]`` and ``cu_record[4]`` of ``u_lane1`` at 487.5 and 497.8 ps against 473 ps, ``nbr_rsp_data[45]`` of
  ``u_lane3`` at 498.1 ps against 488 ps); 16 cells with an SLVT twin lie on their paths. The guard's FF sessions kept
  all 16 in both modes. The setup change swapped 6 cells on the path to ``u_cmd_unit.command[4]`` (-7.7 to +6.9 ps),
  then the 16, after which the flow read no lane pin over its top budget.
* Cells: 14,558 at placement (as in runs 79 to 84), 16,913 final (2,749.3 um2).

Sign-off figures of the top
---------------------------

* ``slack``: setup +8.3 ps at SS; hold -1.0 ps at FF, +14.5 ps at SS.
* ``clocks``: port skew as above; clock-pin slew 47.4 ps at TT against 60 ps.
* ``ir`` 1.378%; 220.4 mW at TT; ``routing`` 0 violations; ``drc``, ``lvs``, ``gatesim``, ``mutants``, ``levels``
  passed.

Own checks
----------

``scan_shift_sim``, ``four_state_sim``, ``reserved_m7`` (95,063 M7 shapes), ``lane_obstructions`` (0 shapes on 18,167
nets), ``slvt_share`` and ``check_floorplan`` on both levels passed; ``flat_timing`` and ``lane-budgets`` failed.

Flat timing read the held-open gate view in all four sessions and found all 23,336 register clock pins clocked by
both edges in each:

::

   mode         corner  setup WNS  setup TNS  hold WNS  hold TNS   (ps)
   func             SS        8.3        0.0      12.0       0.0
   func             FF      163.9        0.0     -15.0     -44.6
   scan_shift       SS     6294.8        0.0      11.8       0.0
   scan_shift       FF     6601.1        0.0     -15.0     -44.6

The 7 failing hold paths at FF run from the top into ``u_lane2``'s input registers: ``nbr_rsp_data_in[24]`` (-15.0
ps), ``[18]`` (-9.1), ``[14]`` (-8.9), ``[25]`` (-6.7), ``commit_addr_in[6]`` (-4.1), ``nbr_rsp_data_in[11]`` (-0.5)
and ``[21]`` (-0.3). Sign-off on the lane views reads the worst of them at -1.0 ps, so the views read these input
paths up to 14 ps better than the flat netlists. In run 84, whose earlier hold repairs still worked on the lane input
pins, flat hold at FF was +1.4 ps.

The lane budget check found 49 group placements outside their split: no setup part, 45 hold parts of the top (worst
``nbr_req`` of ``u_lane1``, -23.5 ps at ``nbr_req_data[9]`` against 70 ps) and the 4 placements of ``scan_input``,
which has no setup path in func. Every setup part of the top is within its split:

.. list-table::
   :header-rows: 1

   * - Group and placement
     - Run 84
     - Run 85
     - Top budget
   * - ``cu_record`` of ``u_lane1``
     - 515.2 ps
     - 464.8 ps
     - 473 ps
   * - ``nbr_rsp`` of ``u_lane3``
     - 507.8 ps
     - 461.7 ps
     - 488 ps
   * - ``se`` (every lane)
     - 452.0 ps
     - 451.8 ps
     - 483 ps

The flat timing check's bad case for the gate view (``make -f flow/signoff.mk flat-timing-gate-case``, which reads
the kit's sequential views as they are, in ``scan_shift`` at FF) was run on this layout after the run:
it failed as it must, with 2,586 of the 23,336 register clock pins without a rising arrival (the AXI slave's
registers behind the clock divider's gate among them), ``FAIL unclocked registers in scan_shift at FF: 2586 of 23336
clock pins lack a clock edge``.

What ``make test`` reaches
--------------------------

``make test`` runs the flow to the top's global placement: none of the repairs that leave the lane input pins
alone, nor the setup change's lane split, runs there, and no own check of the routed layout runs in CI. The test of
the split is the own check ``lane-budgets`` on the routed top, which failed on setup parts in runs 83 and 84 and
finds none here; that of the gate view is ``flat-timing`` and its bad case above.

``runs/daisy_rdo.png``, ``runs/daisy_rdo_small.png`` and ``runs/rdo_lane.png`` are this run's layouts
(``make -f flow/flow.mk layout-images``).
