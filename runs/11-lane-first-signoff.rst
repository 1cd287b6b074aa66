Run 11: first whole sign-off run of the lane
============================================

``signoff run -j 6 signoff/rdo_lane.toml`` was run on the routed lane of run 10 (commit 9bb54ff). That lane was synthesized before the RTL freeze and before the scan stitch fix of commit 3ce9d88, so some of its misses are already mended in the sources. The run took 20 minutes and ended::

   SIGNOFF FAIL rdo_lane (not signed off): 21 passed; failed: gatesim, rtl, structure, slack, clocks, electrical, record

Passed: lock, design, bench, coverage, mutants, size, equiv, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions. The static drop was 0.486% against the lane's 0.5% share, at 48.3 mW of which 35.3 mW is the four SRAMs.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -3.6 ps at SS, hold -28.6 ps at FF (58 endpoints)
     - repair after global route is bypassed (runs 08 and 10)
   * - clocks
     - port registers 60.5 ps from their mean (limit 47.2), clock slew 64.9 ps at TT (limit 60)
     - the tree clocks the east port registers late, and the bypassed repair
   * - electrical
     - 37 pins over the 320 ps slew limit, worst 389 ps
     - the bypassed repair
   * - structure
     - ``scan_out[0:1]`` double-driven
     - a tie cell and buffer left by stitching; removed in commit 3ce9d88
   * - rtl
     - 1,394 of 4,394 registers differ
     - the layout predates the RTL freeze
   * - gatesim
     - every run fails from random starts
     - the bench judged a rate pulse before the first reset acted; the monitors arm after it since commit ac4c68b, and the RTL runs then pass from random and all-ones starts
   * - record
     - no ``runs/signoff.csv``
     - written by the first whole run on the frozen RTL

The lane's utilization with taps, clock buffers and 3,344 hold buffers is 58.5%, against 54.5% as placed. The next lane run needs the repair after global route back (with the legalizer held to short moves), a central clock entry on the east edge so the port registers sit nearer the mean arrival, and the ports a few tracks off the core corners, which also addresses the top's pin access failure of run 09.
