Run 15: lane with a wider east strip, routed to GDS, whole sign-off run
=======================================================================

Run 13 stopped in detailed routing with 2,503 violations in the rows above the SRAM row and at the north end
of the east strip. A count on its databases (``openroad`` on ``groute.odb``, cell area by region) showed where
the cells stood::

   west of the SRAM row       3140 of 5861 um2   54%
   rows above the SRAM row     161 of  261 um2   62%
   channels between SRAMs      252 of 1967 um2   13% (SRAMs and halos included)
   east strip                  504 of  659 um2   76%

The east strip holds the 529 port registers and their repair buffers at 76% against 54% elsewhere, and 99 of
the 105 congestion markers of run 13's final global route lay at x = 200 um and beyond, most of them in its
north half, where the buses turn west over the SRAM row. ``east_logic_width`` went from 17.28 to 25.92 um (commit 2cd97d8). The core keeps its size (216.00 x 40.50
um), so the SRAM row moved 8.64 um west and the west region gave up that width. The synthesis of run 13 was
reused unchanged (23,526 cells).

A second floorplan that also kept the rows above the SRAM row free of cells, by a placement blockage, was
started alongside. It stopped at legalization (DPL-0033), since the tap cells stand in those rows; it was not
pursued once the first floorplan routed.

Results (``make -f flow/flow.mk lane-floorplan ... lane-final lane-views``, 7 threads to routing, 8 after):

* Global route: 0 edges over capacity in both the repair session and the final global route.
* Detailed route: 0 violations after 29 minutes (run 13: 2,503 after 75 minutes, stopped).
* Flow reports with extracted parasitics: setup +7.3 ps at SS, hold -8.8 ps at FF.

The whole ``signoff run signoff/rdo_lane.toml`` (output in ``build/signoff/rdo_lane_run15``) gave::

   SIGNOFF FAIL rdo_lane (not signed off): 19 passed; failed: grid, routing, ir, lvs, slack, clocks;
   open: rtl, electrical, record

``grid``, ``routing``, ``ir`` and ``lvs`` failed only because their pending rows from run 12 had nothing
left to hold: the row-orientation fix works, the static drop is 0.35%, and the GDS traces clean. The misses:

* ``slack``: hold -8.8 ps at FF, 6 of 10,240 endpoints, on scan-in pins of ``u_core.u_update_loop``
  registers. Setup +7.3 ps at SS.
* ``clocks``: clock-pin slew 66.4 ps at TT on 2 of 4,904 pins (limit 60 ps), at
  ``u_core.u_snapshot.u_dirty.dirty[267]``. Port skew 31.7 ps (limit 47.2 ps).
* ``electrical``: 23 pins over the 320 ps slew limit at SS (worst 350 ps on ``commit_data[21]`` port register
  inputs), 1 at FF (320.2 ps).
* ``rtl``: 4 of 4,960 registers unmatched (``u_front.u_bin_emitter.held_b_ctx[8]``, ``held_b_steps[3]``,
  ``[7]``, ``[11]``), with 7 RTL registers that the netlist does not have (``u_front.build_run_b_steps[7]``,
  ``[11]``, ``u_residual_template.corner_level[0]``, ``corner_valid[0]``), and 28 SRAM write-data inputs
  undecided. Every other register pairs and proves equal.

``drc``, ``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power`` (48.6 mW) and the rest passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 15
   * - Setup WNS at SS
     - +30.0 ps
     - +7.3 ps
   * - Hold WNS at FF
     - +0.6 ps
     - -8.8 ps
   * - Port skew at SS
     - 18.0 ps
     - 31.7 ps
   * - Clock slew at TT
     - 56.8 ps
     - 66.4 ps
   * - Cell area
     - 3,928.8 um2
     - 4,043.7 um2
   * - Wire length
     - not kept
     - 200,723 um
