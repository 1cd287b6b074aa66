Run 38: run 37's lane with the hold touch-up, SIGNOFF PASS; a marker repair tried on run 37's top
==================================================================================================

A development run on copies of run 37's databases, not a clean ``make signoff``. The lane's routed database
(``route_setup.odb`` of run 37) went through the new hold touch-up stage and the lane's final stages, in a clone
at commit 79b42cc, 3 threads::

   hold_touchup_extract, hold_touchup      (flow/hold_touchup.tcl)
   make -f flow/flow.mk lane-final lane-views FLOW_THREADS=3
   signoff run signoff/rdo_lane.toml --record -j 4

Only run 37's synthesis netlist was copied beside it, for the checks that read it. The verdict::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The ``--record`` run wrote the lane's rows of ``runs/signoff.csv``.

The hold touch-up
-----------------

Sign-off derates the reference latency of the port budgets (``-early 0.95`` at FF for a hold launch) and the
flow's timer does not, so run 37's lane met the hold change's 10 ps target in the flow and read -0.3 ps at
sign-off on two port paths (``runs/37-clean-make-signoff.rst``). The stage reads hold at FF in ``func`` on the
extracted route (extracted in a session of its own, since a database saved after an extraction loses the
router's patches), takes 5% of the reference pin's latency off every path from an input port or into an output
port, and swaps cells of each path still under 2 ps to a slower flavor of the same footprint, nearest the
endpoint first, only where the cell drives that path alone and the endpoint has at least 15 ps of setup slack at
SS. No cell is added and no wire moves::

   port paths: 11.0 ps of hold taken off for the derated reference latency (220.7 ps, early 0.95)
   778 endpoints under 13.0 ps before the share is taken off
   touchup: input2674 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, fork_data_in[80]$_DFF_P_/D at 1.5 ps
   touchup: hold3208 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R, se_data_in[7]$_DFF_P_/D at 3.0 ps
   left: fork_data_in[80]$_DFF_P_/D: 1.5 ps (-0.9 ps before)
   left: rate_value[21]: -0.3 ps (-0.3 ps before)
   touchup: 30 endpoints under 2.0 ps, 28 met, 30 swaps, 2 left

Both endpoints it left are above zero at sign-off (the share it takes off, 11.0 ps, is 0.6 ps more than sign-off's
10.4 ps, since the flow's reference pin differs from sign-off's).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 37 lane
     - Run 38 lane
   * - setup at SS, hold at FF in ``func``
     - +11.4 ps, -0.3 ps
     - +11.4 ps, +2.1 ps
   * - hold at FF in ``scan_shift``
     - +9.6 ps
     - +9.6 ps
   * - cells, cell area, utilization
     - 25,871, 4,011.4 um2, 59.3%
     - the same (swaps only)
   * - IR drop, power at TT, clock-pin slew
     - 0.207%, 49.7 mW, 28.0 ps
     - 0.207%, 49.7 mW, 28.0 ps
   * - verdict
     - FAIL (slack; clocks only on its stale pending row)
     - PASS, 27 checks

A first trial of the stage extracted and saved in one session, and that lane failed ``routing`` (8,106 Min_Area
markers on M2 and more) and ``lvs`` (7 database shapes missing from the GDS); the stage now extracts in a session
of its own (79b42cc).

The top's markers
-----------------

Run 37's top held 5 router markers from the hold change's 11th routing iteration to its 24th. Two trials of a
repair stage (``flow/route_repair.tcl``) ran on a copy of its ``route_hold.odb``:

* the router again with every wire kept: 5 markers from its first iteration through its 15th, stopped there;
* the wires of the three signal nets that the markers name removed and routed again, every other wire kept:
  109 markers after the first iteration, 36 after the fifth, 1 after the 24th (47 minutes on 6 threads beside
  other runs). The two M6 wire ends at the lanes' east edges were routed clean; the M3 wire of ``_10043_`` against
  a VSS rail at 227.27, 95.58 um stayed.

The second trial is now a stage of the top's flow (``route_repair``, between the hold change and the setup
change); it saves ``route_hold.odb`` only when the markers go down. With one marker left, run 37's top was not
taken further, so the top has not been judged on the touched-up lane.
