Run 83: ``make signoff`` from a clean clone with the held-open clock gate view, and the lane budget misses read
===============================================================================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit 9a8fe9d with an empty ``build/``, 01:07 to 03:33. It
carries two changes over run 82's flow (c827438): the flow reads the kit's sequential views with the held-open
clock gate mended, as sign-off does (``held_open_gate_view`` in ``flow/common.tcl``), and the lane budget check
prints every miss. ``make signoff`` exited with an error because the own check ``lane-budgets`` failed.

Verdicts
--------

::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS daisy_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's figures equal run 82's (setup +3.8 ps at SS, 3,759.1 um2, 24,802 cells). The top: setup +28.6 ps at SS,
hold +4.3 ps at FF; port skew of ``core_clk`` 43.7 ps at SS against 47.15 ps; worst slew ``clkbuf_0_clk/A``
313.7 ps against 320 ps; IR drop 1.378%; 220.4 mW at TT; 17,023 placed cells; ``routing`` 0 violations (the hold
change's routing again left the two M6 shorts of ``commit_data[262]`` with ``u_lane2``, and the route repair's first
round, 249 nets, removed them). Flat timing: func setup +39.4 ps at SS, hold +5.0 ps at SS and +4.3 ps at FF;
scan_shift hold +2.3 ps at SS and +4.3 ps at FF. The run's ``runs/signoff.csv`` figures were not kept; the ones in
the tree are of the run that the README names.

The held-open clock gate
------------------------

The kit's ICG cells give their falling arc the condition ``(ENA) + (!ENA * SE)``. With ``SE`` held at 1, as
``scan_en`` holds the top's row gates in ``u_nbr_store`` and the clock divider's gate in scan_shift, OpenSTA drops
the unconditional arc and passes no rising edge (a one-gate netlist in ``sta``: with ``SE`` at 1 the register behind
the gate has no hold path). Sign-off reads a copy of the view with the condition removed. On the top's first
detailed route of this run, extracted, at FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Mean clock arrival
     - Hold at ``u_lane2/se_data[14]``
   * - func
     - 401.7 ps
     - +3.9 ps
   * - scan_shift, kit view
     - 367.2 ps
     - -26.9 ps
   * - scan_shift, mended view
     - 401.4 ps
     - +4.8 ps

With the kit view the scan_shift reference register came 34 ps early, and so did every input port's data. The
hold change of the flow at c827438, run on this run's route change database in a separate work tree, placed 76
delay cells, as in run 79; this run's placed 72: the difference is three ``HB1xp67`` cells before ``se_data`` pins
of ``u_lane2`` and one ``HB3xp67`` before ``u_reset_regs.core_rst_n``. The scan_shift session now lists 3,362
endpoints under 24 ps against 1,056, since the registers behind the gates are timed, and none of the extra ones
took a cell.

The lane budget misses
----------------------

``lane-budgets`` failed with 51 misses: 3 setup parts of the top, 44 hold parts of the top (worst ``nbr_req`` of
``u_lane1``, -32.5 ps at ``nbr_req_data[5]`` against 70 ps) and the 4 placements of ``scan_input``, which has no
setup path in func. The three setup parts are those of run 82, at the same pins:

.. list-table::
   :header-rows: 1

   * - Group and placement
     - Run 82
     - Run 83
     - Top budget
   * - ``se`` of ``u_lane2`` (``se_data[50]``)
     - 565.7 ps
     - 565.8 ps
     - 483 ps
   * - ``cu_record`` of ``u_lane1`` (``cu_record[0]``)
     - 514.9 ps
     - 515.0 ps
     - 473 ps
   * - ``nbr_rsp`` of ``u_lane3`` (``nbr_rsp_data[45]``)
     - 511.0 ps
     - 517.7 ps
     - 488 ps

The paths at SS, read in ``sta`` on the final top with the lane's SS view as the check loads it (mean clock
arrival 700.2 ps):

* ``se_data[50]`` of ``u_lane2``: the input delay of 380 ps counts from the reference register
  ``u_nbr_store.gen_left_tree[1].gen_left_row[20].entry[14]``, whose late clock arrives at 747.6 ps; then the port
  (2.8 ps), ``hold5901`` (``HB4xp67``, 104.2 ps), the port buffer ``input4689`` (``BUFx2``, 31.1 ps) and the pin, at
  1,266.1 ps: 565.8 ps after the mean. ``hold5901`` came from the route change's ``repair_timing -hold`` (it is in
  neither ``cts.odb`` nor ``groute.odb``). On the final top, 63 delay cells stand directly before lane input pins,
  all ``HB4xp67`` from that repair: one before each of 61 ``se_data`` pins and ``se_valid`` of ``u_lane2``, and one
  before its ``nbr_req_ready``. The repair inserts one master for every repair, the buffer with the best delay per
  area (``HB4xp67``, 36 ps at FF), where the first route read +3.9 ps at FF against the repair's 10 ps margin. The
  other lanes' ``se`` parts, without such a cell, are 454.3 ps.
* ``cu_record[0]`` of ``u_lane1``: the lane pin at 911.3 ps, then seven gates of the neighbor store's update logic
  (``NAND2x1`` at 68.7 ps on 13.5 fF, ``OA211x2`` at 125.4 ps, ``NOR2x1``, ``AND2x2``, ``OR3x1``, ``INVx1``,
  ``AO21x1``), 410.3 ps, into ``u_nbr_store.above_count[0]``, whose clock on the ``clk_regs`` tree arrives at
  615.5 ps, 84.7 ps before the mean. No delay cell is on the path, and the top's own timing reads 187.0 ps of setup
  slack on it.
* ``nbr_rsp_data[45]`` of ``u_lane3``: the launch register ``u_nbr_store.nbr_rsp_data[45]`` (``SDFHx1``), clocked at
  765.7 ps, 65.5 ps after the mean, drives 17.6 fF from its ``QN`` (152.7 ps, 225.6 ps of slew), then ``INVx2`` on
  18.2 fF (134.4 ps), ``BUFx5``, ``BUFx6f`` and ``BUFx5`` to the pin at 1,217.9 ps. No delay cell is on the path;
  the top's timing reads 152.1 ps of setup slack.

The last two are paths that the top's repair does not work on: it times the lane pins against the lane views'
arcs, which leave 150 to 190 ps of slack there, and not against the split. The first is a hold cell sized by the
repair's one master rather than by the need.

Trial 84a, beside run 84 (3 threads, not a clean run): the route change of commit 97f4677, which leaves the hold at
the lane input pins to the hold change, on this run's first detailed route. It set aside 1,176 lane input pins,
found 195 endpoints under its 10 ps margin (269 in this run) and inserted 113 hold buffers. The hold change's
sessions on its result then read the worst lane pin at 7.8 ps of hold at FF in scan_shift (``u_lane2/nbr_rsp_data[18]``;
``u_lane2/se_data[14]`` +12.5 ps), above the 6 ps target, and the FF session placed 64 delay cells, none before a
lane pin. The trial was stopped there, before its routing.
