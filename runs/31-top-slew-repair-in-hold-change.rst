Run 31: the top of run 30 with the hold change's slew repair
============================================================

The top of run 30 rebuilt from its route change's database (``route.odb``) with the hold change of commit
f5c944c: the SS session repaired slew at SS on the extracted route (``eco_slew_margin`` 30%; 194 cells added or
resized on 370 nets) and saved ``route_slew.odb``, which the scan_shift and FF sessions read; then the setup
change (commit d6e209a) and ``top-final``. 8 threads. Then
``signoff run signoff/daisy_rdo.toml --record -j 10``. Verdict::

   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: routing; open: electrical

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31
   * - slew at SS over the limit (``electrical``)
     - 36 pins, worst 441.4 ps (``_20112_/B``), lane data pins up to 146 ps
     - 2 pins: ``place3357/A`` 324.6 ps against 320 ps, ``u_lane0/nbr_rsp_data[61]`` 101.3 ps against 100 ps
   * - routing
     - pass
     - 1 marker: M6 spacing between ``cu_record[77]`` and ``u_lane2`` at (224.786, 72.912); the hold change's
       router ended with 1 violation after its iterations
   * - setup at SS, hold at FF (flow's final reports, extracted)
     - +9.5 ps, +6.8 ps in func, +7.9 ps in scan_shift
     - +3.1 ps, +2.4 ps in func, +4.0 ps in scan_shift
   * - setup and hold (sign-off)
     - +9.5 ps, +0.5 ps
     - +3.1 ps at SS, +2.4 ps at FF (func and scan_shift)
   * - cells, cell area, delay cells
     - 17,286, 2,792.0 um2, 836
     - 17,482, 2,808.1 um2, 845
   * - SLVT share
     - 8.8%
     - 9.4%

The slew repair took the 36 pins to 2; the two left are new after the final reroute. The hold change's final
routing kept 11 delay cells and left hold at FF 2.4 ps in func, under its 6 ps target, and the setup change found
no endpoint under 3 ps. ``clocks`` (port skew 19.7 ps, clock-pin slew 36.7 ps), ``drc`` (1,867 s), ``lvs``, ``ir``, ``macros``,
``equiv``, ``rtl``, ``mutants`` and ``slack`` pass as in run 30; ``electrical`` stood in ``signoff/pending``.

Found while reading the logs
----------------------------

The split leaves' and taps' nets carried their buffer's name. SPEF names a net's inner nodes NET:N, which reads
back as pin N of the cell of that name, so every extraction that the flow read back before ``rename_nets``
(the route change, the hold change, the setup change) lost those clock nets' parasitics (STA-1652 in the lane's
hold change of the clean-clone trial). The final SPEF and sign-off were not affected, since ``rename_nets`` renames
such nets before the final extraction. Commit after this run names the nets apart.

Lane trial (run 32), stopped
----------------------------

A lane rebuilt from a clean clone at commit d014eec (leaves split above 20 um: 19 leaves, 29 added buffers; hold
target 10 ps) ran beside this run to its hold change and was stopped there, so that this run's sign-off had the
cores; it has no sign-off. Its hold change read the split leaves' SPEF with the STA-1652 warnings above.
