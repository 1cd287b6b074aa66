Run 00: first placement at both levels
======================================

Both levels were taken from ORFS synthesis through the project's floorplan, power grid, scan swap and stitch, global placement and detailed placement, with the real clock and the SS libraries (5% OCV, 10% on the SRAMs, 30 ps setup uncertainty). The lane was run first and its placed views fed the top. Figures are from the timing report written by ``flow/place.tcl`` at commit 06ba437, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cells placed
     - Cell area (um2)
     - Setup WNS (ps)
     - Hold (ps, ideal clocks)
     - SLVT share
   * - ``rdo_lane``
     - 21,480
     - 21,421
     - 3,315
     - +116.0
     - -30.3
     - 5.0%
   * - ``daisy_rdo``
     - 13,821
     - 14,174
     - 2,413
     - +46.3
     - +17.7
     - 8.3%

The lane's worst path ran from ``u_front.u_residual_template.out_element[34]`` to ``u_front.u_ctx_derive.out_run_a_ctx[2]``. The top's worst path was the scan output of ``u_lane0`` to port ``scan_out[1]``, about 200 um to the south edge under the 420 ps budget. The lane's hold miss is on ``se_data`` into its input register, set by the -40 ps minimum input delay of the hold budget, and is left to hold repair after the clock tree.

The total was 99,741 cells against the planned 109,000, because the lane came out at 21,480 against 24,000. The queue depth was then raised from 16 to 24 entries, the top of its accepted range, which is the setting nearest to 24,000 lane cells (about 1,850 cells for each 8 entries).

Before this run, three faults in the flow were found and fixed: ``scan_en`` was never buffered while it was under case analysis (6 ns slew), one tie cell drove 258 loads, and buffers added during placement had no supply connection. The CI check of unconnected supplies caught the last one.

Not checked in this run: clock tree, routing, parasitics, the fast corner and IR drop.
