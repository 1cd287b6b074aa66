Run 35: ``make signoff`` from a clean clone, both levels
=======================================================

``make signoff`` on a fresh clone of commit d7df8b8 with an empty ``build/``, started 12 minutes into the
session, 12 threads. The lane's flow took 1 h 33 min, the top's 1 h 43 min, and the two sign-off runs with the own
checks about 40 min. It is the first clean run to build both levels to GDS and judge both. Neither is signed off::

   SIGNOFF FAIL rdo_lane (not signed off): 27 passed; failed: clocks
   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: electrical, levels, record

The lane was also judged with ``signoff run signoff/rdo_lane.toml --record -j 3`` in the clone as soon as its views
were written (same verdict, 26 passed with the record not compared), which wrote the lane's rows of
``runs/signoff.csv``. The top has no ``--record`` run.

Changes in this run
-------------------

* Lane M5 straps every 1.08 um instead of 2.16 um (f2484d8). Run 33's drop of 0.518% sat at a clock buffer 1.55 um
  of M1 and M2 rail from its nearest VDD via stack, where a row ends at an SRAM's keep-out.
* Lane abstract: M6 pins cut one pitch past their inner end instead of three, and the lane's keep-out follows
  (b0df438). The merged cuts had left a 0.192 um strip behind the M6 pins, where the top routed other nets, and a
  ``cu_record`` wire there held one M6 marker against ``u_lane2`` in runs 31 and 34. Pin access on run 34's top
  found the same access points with the new abstract (no pin without one).
* Top hold change: endpoints behind lane outputs aim at 6 + 18 ps at FF (75ac641), for the views' one arc per
  output, which read u_lane3's ``nbr_req_data`` paths about 16 ps better than flat timing in run 34.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Run 35
   * - lane static IR drop, VDD (limit 0.5%)
     - 0.518% (run 33)
     - 0.217%, 0.21% on VSS
   * - lane setup at SS, hold at FF (sign-off)
     - +17.4 ps, +2.0 ps (run 33)
     - +13.6 ps, +0.5 ps
   * - lane clock-pin slew at TT (limit 60 ps)
     - pass (run 33)
     - 61.9 ps on 3 of 4,904 pins
   * - lane cells, cell area, utilization
     - 25,963, 4,018.3 um2 (run 33)
     - 25,901, 4,013.4 um2, 59.3%
   * - top router markers after the hold change
     - 1 (runs 31 and 34)
     - 0 (``routing`` and ``drc`` pass)
   * - top setup at SS, hold at FF (sign-off)
     - +3.2 ps, +8.7 ps (run 34)
     - +6.8 ps, +1.4 ps (``scan_shift``; +4.1 ps in ``func``)
   * - top slew over 320 ps at SS (``electrical``)
     - none (run 34)
     - 9 pins, worst 327.5 ps
   * - top clocks (port skew, clock-pin slew)
     - 13.8 ps, 35.9 ps (run 34)
     - 13.4 ps, 35.0 ps
   * - flat timing, worst setup at SS, worst hold at FF
     - +3.2 ps, -7.3 ps (run 34)
     - +6.8 ps, +2.9 ps: passed in both modes at both corners
   * - top delay cells put in by the hold change
     - not recorded
     - 8, behind 836 endpoints of 960 lane outputs with the added target

The lane's clock-pin slew failed where run 33's passed with the same tree (the same 19 leaves split, the same
SRAM pins on the same leaves). The three pins are the far registers of ``clknet_leaf_298_clk``, which also drives
the ``wclk`` and ``rclk`` of ``u_core.u_snapshot.u_next_upper.u_macro`` (about 50 fF); the next such leaf reads
58.3 ps. The clock is routed on M4 to M6, and the doubled M5 straps take tracks from it. Since this run, every
SRAM clock pin gets a tap of its own, so that no leaf carries an SRAM; at the tree those taps arrive 21 to 34 ps
after the registers' mean (the balancing only adds delay) and setup reads -4.3 ps on the estimate against -1.7 ps
before. That lane has not yet been routed and judged.

The top's ``electrical`` failure is one net. The hold change's slew repair at SS put in a BUFx16f wire repeater
(``wire5718``) for 38 OA21x2 loads spread over 47 um, sized on an estimated wire. Routed, its loads read up to
335.9 ps; the setup change swapped it to SLVT (327.5 ps) and had nothing faster::

   slew: _16195_/B (335.85 ps against 320.00 ps): driver wire5718 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_SL
   slew: _16340_/B (335.67 ps against 320.00 ps): driver wire5718 BUFx16f_ASAP7_75t_SL has no SLVT twin; left to sign-off

The change needs a second slew repair on the extracted route after its routing, or a split of such nets at the
first repair; neither is in this run.

``levels`` and ``record`` failed because ``make signoff`` ran the two levels' sign-off side by side. The top's
``levels`` check found no run of the lane's own that had judged this GDS, and without it the top's power left out
the lanes (31.84 mW against the recorded 229.64 mW). ``make signoff`` now judges the lane first (bc1014e). With the
lane failing ``clocks``, ``levels`` cannot pass in any case.

The hold change of the top read 12,481 markers at the first iteration of its routing, since the SS slew repair
had removed the wires of the 368 nets whose pins it changed, and routed them to 0 at the 21st of its 24
iterations. The lane's router kept its 416 markers at the undrawn blockages of its pins, as in every lane since
run 21.

Own checks
----------

``scan-shift-sim`` (2 lane chains, 8 top chains), ``four-state-sim``, ``flat-timing``, ``reserved-m7`` and
``slvt-share`` passed. ``lane-budgets`` failed with 55 (51 group placements over their split and the 4
``scan_input`` placements without a setup path in ``func``; ``doc/budgets.rst``, As built) and
``floorplan-check`` with the lane's utilization of 59.3% against 54% +/- 3%. The flat-timing paths are in
``runs/35-flat-timing.rst``.

Not run
-------

``signoff run --release`` and a ``--record`` run of the top. No release was made.

Hand-off views
--------------

``make views FLOW_THREADS=2`` and ``make pin-plan`` ran in the clone after the sign-off runs. The views stage
checked that every lane view and SPEF was written after the lane's ``final.odb`` and collected 13 files of each
level (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, the mean-insertion file and the SDC of both modes,
with ``SHA256SUMS``) under ``build/handoff``. The pin plan wrote 1,048 pins (511 die ports, 537 lane pins), the
same as the committed ``doc/pin_plan.csv``, line for line. The top's mean register insertion at SS is 541.5 ps
over 3,696 clock pins.
