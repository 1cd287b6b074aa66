Run 33: ``make signoff`` from a clean clone, lane signed off alone
=================================================================

``make signoff`` on a fresh clone of commit a3f201d with an empty ``build/``, started at the beginning of the
session. The lane went through the whole flow (synthesis to GDS and views, 8 threads, about two hours beside the
trial of run 34). The top's route change was still routing after 90 minutes (its router held 7 markers from the
21st iteration on, with no limit on the iterations at that commit), and the run was stopped there, because its
top and the sign-off runs after it could not end before the session did. The lane was then judged alone with
``signoff run signoff/rdo_lane.toml -j 4 --record`` in the clone::

   SIGNOFF FAIL rdo_lane (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Lane
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (dev build)
     - Lane of run 30 (clean clone at 6e05ae3)
     - Run 33 (clean clone at a3f201d)
   * - setup at SS, hold at FF (sign-off)
     - +18.1 ps, +5.1 ps
     - +6.1 ps, -1.8 ps
     - +17.4 ps, +2.0 ps
   * - clock-pin slew at TT (``clocks``)
     - pass
     - 61.8 ps on one pin
     - pass
   * - static IR drop, VDD (``ir``, limit 0.5%)
     - 0.468%
     - not reached
     - 0.518% at ``clkbuf_leaf_239_clk_split_11`` (151.2, 32.67)
   * - cells, cell area
     - 25,727, 3,993.4 um2
     - 25,772, 3,998.4 um2
     - 25,963, 4,018.3 um2
   * - delay cells put in by the hold change
     - 2
     - not recorded
     - 78
   * - power (bench workload, TT)
     - 49.5 mW
     - not reached
     - 49.7 mW

The leaf split (leaves over 20 um, commit d014eec: 19 leaves split with 29 added buffers) and the hold target of
10 ps cleared the clock-pin slew and the hold miss of the lane of run 30. The flow's final reports read setup
+15.0 ps at SS and hold +9.1 ps at FF; sign-off read hold 7.1 ps lower, +2.0 ps.

The drop that fails is at a split buffer: ``clkbuf_leaf_239_clk_split_11`` (BUFx12) stands 2.6 um from the
snapshot SRAM ``u_core.u_snapshot.u_current_upper.u_macro``, whose ``wclk`` and ``rclk`` the tree hangs on it,
beside that SRAM's edge. Not fixed in this run: a smaller split buffer, or the SRAM pins on a leaf of their own
away from the macro edge, are the candidates.

The router's 416 markers at the lane pins' undrawn blockages stayed from the fifth iteration of the route change
on, as in every lane since run 21; sign-off's ``routing`` and ``drc`` pass.

Top
---

Not built. Synthesis, floorplan, placement, tree and global route ran; the route change was stopped in its
detailed routing. Its extraction before the change read setup -66.9 ps at SS and hold -3.4 ps, and its repair
brought the estimate to +3.2 ps and +10.0 ps.

Not run
-------

``signoff`` of the top, the own checks and ``make views`` of this clone. No clean ``make signoff`` has passed.
