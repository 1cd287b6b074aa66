Incremental global route after repair does not end
==================================================

After the first lane global route (no overflow, setup -5.6 ps, hold -36.4 ps with global-route parasitics) the
stage repaired timing, inserted 363 hold buffers and legalized them::

   [INFO RSZ-0032] Inserted 363 hold buffers.
   max displacement           47.6 u

It then ran ``global_route -end_incremental``, which used one core for over 20 minutes without output or
progress in its log. The first full route had needed 33 extra iterations to clear its overflows, and the
incremental router appears to repeat that search on every ripped net.

A second full ``global_route`` in the same session is no cure either, because it adds to the first route's usage
instead of replacing it::

   Total          1071323        373984           34.91%            21 / 12 / 3718
   [ERROR GRT-0116] Global routing finished with congestion.

The repair now has a session of its own (``groute_repair.tcl``: route, repair, legalize), and the next session
(``global_route.tcl``) routes the repaired placement from scratch. A full route of the lane takes about 5 minutes.

.. list-table::
   :header-rows: 1

   * - Route after repair
     - Run time
     - Result
   * - incremental
     - over 20 min, stopped
     - none
   * - full, same session
     - about 5 min
     - 3,718 overflows
   * - full, new session
     - about 5 min
     - see runs.csv
