Run 48: ``make signoff`` from a clean clone, and the reference register of the port budgets
===========================================================================================

``make signoff FLOW_THREADS=14`` on a fresh clone of commit 4e17879 with an empty ``build/``, started 2 minutes into
the session (06:48). It was the first clean run of the lane-area changes of d8b0e7a (chains stitched again by clock
leaf, a planned scan-enable tree) and of the new ``make signoff`` order, which judges the lane beside the top's
flow. The lane's sign-off failed on its port paths::

   FAIL  slack        32 of 36 items passed, 199 s
           fail output_setup/func/SS: -0.015114 ns (at least 0), rate_value[22]$_SDFF_PP1_/QN to rate_value[22]; 9 of 240 endpoints miss, by 0.0961 ns in all
           fail hold/func/TT: -0.003255 ns (at least 0), se_data[22] to se_data_in[22]$_DFF_P_/D; 13 of 10240 endpoints miss, by 0.02659 ns in all
           fail hold/func/FF: -0.016137 ns (at least 0), se_data[21] to se_data_in[21]$_DFF_P_/D; 178 of 10240 endpoints miss, by 1.035 ns in all
           fail hold/scan_shift/FF: -0.008057 ns (at least 0), scan_in[0] to fork_data_in[42]$_DFF_P_/SI; 9 of 10240 endpoints miss, by 0.01633 ns in all
   SIGNOFF FAIL rdo_lane (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other lane check passed, among them ``routing``, ``drc``, ``lvs``, ``clocks`` (clock-pin slew 25.7 ps, port
skew 16.3 ps), ``ir`` (0.207%), ``gatesim`` and ``mutants``. The top's flow, started beside the lane's sign-off, was
stopped at 09:27 in its power grid, since a top laid out on a lane that fails sign-off could not be signed off, and
its cores went to trial 49 below.

Lane figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44 (release 1.0)
     - Run 48 (d8b0e7a's lane flow)
     - Trial 49 (run 48's placement, SDC after the parasitics, BUFx4 leaves)
   * - Utilization (floorplan check, final database)
     - 59.3%
     - 57.1%
     - 56.4%
   * - Cells, cell area
     - 25,871, 4,011.4 um2
     - 24,744, 3,823.2 um2
     - 24,802, 3,759.1 um2
   * - Delay cells (``HB*``) in the final netlist
     - 1,661
     - 630
     - 698
   * - Clock tree buffers
     - 631 ``BUFx12``, 147.2 um2
     - 632 ``BUFx12``, 147.4 um2
     - 519 ``BUFx4`` and 111 ``BUFx12``, 79.2 um2
   * - Sign-off setup at SS, hold at FF
     - +11.4 ps, +2.1 ps
     - -15.1 ps, -16.1 ps
     - +3.8 ps, +9.6 ps
   * - Flow's own final report, setup at SS, hold at FF
     - +1.2 ps, +9.6 ps
     - -30.8 ps, -14.6 ps
     - +3.8 ps, +9.6 ps
   * - Clock-pin slew at TT, port skew
     - 28.0 ps, 17.7 ps
     - 25.7 ps, 16.3 ps
     - 38.3 ps, 14.7 ps
   * - Power at TT (clock tree)
     - 49.7 mW (6.7 mW)
     - 49.8 mW (6.8 mW)
     - 47.1 mW (4.1 mW)
   * - ``signoff`` verdict
     - PASS, 27 checks
     - FAIL on ``slack``
     - every check but ``gatesim`` and ``record`` (below)

Run 48 reproduced trial 46's global route exactly (57.0%, setup -10.8 ps at SS, hold TNS -294.3 ps at FF), so the
chains stitched by leaf and the scan-enable tree took 2.2 points off the final lane, 0.1 point short of the band
(54% +/- 3%).

Cause
-----

The port budgets count from the register nearest the mean clock arrival: the SDC's ``at_mean_arrival`` picks it
when the SDC is read. ``load_stage`` (``flow/common.tcl``) read the SDC before any parasitics, so every flow session
on a built tree picked its register on cell delays alone, while sign-off and the own checks read the SDC after the
SPEF. On run 48's lane the two choices were far apart. The hold touch-up's session, for example, reported::

   reference pin u_core.u_snapshot.u_dirty.dirty[507]$_SDFFE_PP0P_/CLK: 233.2 ps

at FF, where the registers' mean was 201.5 ps. The hold change then treated the ``rate_value`` outputs as 17.9 ps
short of hold at FF and put delay cells on some of them, and left 17 endpoints (``left: rate_value[11]: hold slack
-17.918833 ps, setup slack 84.222961 ps at SS cannot carry HB4xp67_ASAP7_75t_R``). Sign-off, timing against its own
register, then read those outputs 15.1 ps late at SS and the ``se_data`` inputs 16.1 ps short of hold at FF. The same
cause gave trial 47's port paths -45.4 ps at global route: read on trial 47's global-route database in one session,
the same SDC gives -45.4 ps when read before the estimate and -7.6 ps when read after it.

Fix
---

Commit e42946d: ``load_stage`` takes ``defer_sdc``, and sessions on a built tree (the repair after the tree, both
global-route sessions, the route change, the hold change, the setup change, the hold touch-up, the timing reports and
the views) call ``read_stage_sdc`` once their parasitics exist, and set the parasitics again afterwards, because port
loads set after them are timed wrongly until then. Before the placement estimate, every net gets the clock's wire,
since no net is yet known as a clock.

Trial 49 (scratch, not a clean run) ran this flow with ``BUFx4`` leaf buffers (commit 833f638) from run 48's
placement, on 6 threads beside run 48: the hold change placed 31 delay cells and left no endpoint (run 48: 80 and
17), the touch-up's reference register sat at the mean (196.7 ps), and sign-off read exactly the flow's final
figures. Its sign-off passed every check but two:

* ``gatesim``, 0 of 24: the new assertion in the command unit (commit 7eff474, design review B3) fired at time 0 in
  the runs that start every register at random values (``seed2``, ``seed3``, ``ones``), before the first reset. The
  assertion now waits for the first reset (commit 17e698f); run again on trial 49's lane, ``gatesim`` passes 24 of
  24.
* ``record``: the figures differ from those recorded for run 44 (cell area 3,759.1 against 4,011.4 um2, power
  47.1 against 49.7 mW, wire length), as a changed lane must; ``make signoff`` runs with ``--record``.

Top sessions on run 44's databases
----------------------------------

The change also moves the top's sessions. Run on run 44's top databases in a scratch copy (trial 50): the route
change's two-corner session reads setup +8.3 ps and hold +1.0 ps after extraction, where run 44's read -85.4 and
-43.7 ps; the hold change's SS session (+8.3 and +7.9 ps) and the setup change (9 cells to SLVT, -50.4 to +11.1 ps)
repeat run 44's figures; the single-corner report at global route reads -28.8 ps at SS (run 44: -23.3 ps). Each
session ran without an error.

Trial 51: the top on trial 49's lane
------------------------------------

``make lane-views`` and ``make top-flow FLOW_THREADS=12`` in trial 49's scratch copy, with the fix and the
registered ``lane_idle`` (design review B3) in its RTL, from 09:52; stopped at 12:14 at the end of the session, in
the hold change's FF session. Figures against run 44's top at the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 44
     - Trial 51
   * - Synthesis
     - (no such register)
     - 4 ``lane_idle_seen`` flip-flops; no assertion cell in the netlist
   * - Repair after the tree
     - 762 hold endpoints, 72 hold buffers; setup +4.4 ps
     - 647 hold endpoints, 401 hold buffers; setup +6.1 ps
   * - Global route (single corner), setup at SS, hold at FF
     - -23.3 ps, no overflow
     - -32.8 ps (register to the neighbor store's SRAM), -3.3 ps at FF; no overflow
   * - First detailed route
     - 0 markers
     - 0 markers
   * - Route change, extracted (two corners)
     - setup -85.4 ps, hold -43.7 ps; after its repair +10.3 and +10.0 ps (122 buffers, 218 hold buffers)
     - setup -70.9 ps, hold -2.8 ps; after its repair +13.6 and +10.0 ps (164 buffers, 185 hold buffers)
   * - Route change's detailed route
     - 0 markers after 12 iterations
     - 0 markers after 21 iterations (1 from the 11th to the 19th)
   * - Hold change's SS session, extracted
     - setup +8.3 ps, hold +7.9 ps; 35 endpoints behind lane outputs under 40 ps of hold slack
     - setup -14.1 ps, hold +24.8 ps; none behind lane outputs under 40 ps
   * - Hold change's scan_shift session at FF
     - hold -17.9 ps, 1,042 endpoints under 24 ps
     - hold -7.5 ps, 1,139 endpoints under 24 ps

Where the 401 hold buffers after the tree went was not traced. The setup change, which took run 44's top from -50.4 to
+11.1 ps, the hold change's FF session, the route repair, sign-off and flat timing were not reached, and ``lane_budgets`` has not measured the registered ``lane_idle``.

What was not run
----------------

Run 48's top was stopped before placement, so the run has no top figure, no own check of the top and no flat timing.
Its lane ``--record`` line stays in the run's clone; ``runs/signoff.csv`` keeps run 44's figures.
