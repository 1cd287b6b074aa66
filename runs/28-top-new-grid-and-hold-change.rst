Run 28: the top rebuilt with the new power grid and the hold change
===================================================================

The top was rebuilt from synthesis on the lane views of run 27 (``make -f flow/flow.mk top-synth top-floorplan
top-place top-cts top-route top-final``, 8 threads), since the lane's LEF had changed in its occupied-layer box.
What changed against run 23:

* the power grid (run 26): M8 every 2.5 um, M9 every 10 um, and M7 straps every 0.576 um over the lanes, all on
  free tracks (``all 3362 M7 straps lie on free tracks``);
* ``func`` constraints: setup from the ``scan_in`` ports is a proved false path;
* the hold change on the routed database (``flow/hold_eco.tcl``) after the route change.

Route change and hold change
----------------------------

The route change read setup -121.7 ps and hold -50.0 ps once extracted and repaired to +6.6 and +10.0 ps with the
new nets estimated (543 cells added or resized). Routed again, the hold change's sessions read::

   extracted at SS in func: setup WNS -41.9 ps, hold WNS 8.2 ps
   setup miss u_commit_path.write_data[70]$_DFF_P_/D -41.928349 ps, delay cells: hold3011 hold3012
   extracted at FF in scan_shift: setup WNS 6587.0 ps, hold WNS -28.1 ps
   extracted at FF in func: setup WNS 241.5 ps, hold WNS 7.4 ps

The setup miss comes from two ``HB4xp67`` cells that the route change's hold repair put behind the merge of the
command select (``u_cmd_unit.command[1]``, fanout 92) with the lane's commit data. Their 210 ps at SS served the
short lane path and cost the select path its setup. The hold change now swaps such a cell for a smaller one as far
as its hold slack at FF in both modes allows::

   setup: hold3011 HB4xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_R on the path to u_commit_path.write_data[70]$_DFF_P_/D (hold slack 70.5 ps at FF)

The hold misses in ``scan_shift`` are 57 outputs (``rate1_value``, ``rate2_value``, ``rate3_value``,
``se3_ready``), up to 28.1 ps at FF. The ``scan_shift`` budgets count from the mean arrival over every register,
the AXI registers behind the divider gate included, which comes later than the core registers' mean in ``func``.
Every such output had at least 132.9 ps of setup slack at SS, so each got one delay cell between its buffer and
the port (HB1 to HB4 by the miss): ``57 delay cells, 0 endpoints left, 1 delay cells made smaller``. The router
then reached 0 violations and 0 antenna violations.

Figures
-------

The flow's final reports, extracted, one corner a session::

                      run 28                   run 23
   setup at SS        +5.9 ps                  -68.1 ps
   hold at FF, func   +4.6 ps                  -11.3 ps
   hold at FF, shift  +1.4 ps                  +9.0 ps
   cells              16,455                   16,186
   cell area          2,698.8 um2              2,669.7 um2
   hold buffers       30 after the tree        525 after the tree
   delay cells        1,101 in the final netlist

The route change added most of the final delay cells with the extracted parasitics. Whether they are needed at
that count was not traced.
