Legalization after repair at global route spreads the lane
==========================================================

With the repair in a session of its own, the repaired lane was routed again from scratch and overflowed
far more than the tree-stage placement had::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              233310         80180           34.37%             5 /  1 / 2026
   M6              166520         37818           22.71%             3 /  1 / 1022
   Total          1071323        379280           35.40%            15 / 11 / 3794
   [ERROR GRT-0116] Global routing finished with congestion.

Clearing the stored guides first (``grt::clear_route_guides``) gave the same 3,794 overflows, so the cause is
the placement, not the stored routes. The repair itself changed little (4 slew buffers and 7 hold buffers), but
the legalizer that followed moved cells over 16,800 um in all and raised the wire length by 9%::

   [INFO RSZ-0032] Inserted 7 hold buffers.
   after repair: setup WNS 10.2 ps, hold WNS -0.3 ps
   total displacement      16829.2 u
   max displacement           53.5 u
   original HPWL          157220.2 u
   legalized HPWL         172038.8 u

The routed lane of this run was therefore routed from the tree stage directly (``FLOW_INPUT=cts``), without
the repair at global-route parasitics. That route had no overflow and a hold slack of -36.6 ps at global route
with both corners loaded, which the repair would have closed. Why the legalizer moves so many cells after a
handful of new ones is not yet known. It is the first thing to look at in the next run, before the route.

.. list-table::
   :header-rows: 1

   * - Input to the final global route
     - Overflow
     - Wire length (um)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - tree stage (``cts.odb``)
     - 0
     - 252,088
     - -5.0
     - -36.6
   * - after repair and legalization
     - 3,794
     - 288,252
     - 10.2
     - -0.3

Slacks are from the global-route session with both corners loaded.
