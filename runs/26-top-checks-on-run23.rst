Run 26: sign-off checks on the top of run 23
=============================================

``signoff run signoff/daisy_rdo.toml --only equiv,rtl,slack,clocks,electrical,macros,lvs,routing,ir,power,sdc,constrained,exceptions,corners,antenna,gatesim -j 6``
on the top of run 23 with the lane of run 21, and ``--only drc -j 3`` beside it. The run is no sign-off, since
checks were left out.

What passed
-----------

Every item that ``signoff/pending`` held open for the top from runs 14 and 16 passed, apart from ``slack``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 26
     - Run 16
   * - ``drc``
     - passes
     - 1 V4 spacing marker at a pin cutout of ``u_lane2``
   * - ``lvs``
     - 0 shorts, 0 of 17,490 nets open
     - 4 shorts into ``u_lane2`` where the abstract's cutouts end
   * - ``macros``
     - the lane LEF equals the one the layout was made with
     - 12 differences
   * - ``equiv``
     - 3,696 of 3,696 registers and 146 of 146 outputs proved equal
     - the lanes' ``scan_in`` pins differed
   * - ``rtl``
     - passes
     - stopped on the refused port pattern
   * - ``electrical``
     - 0 pins over, worst slew 296.7 ps at SS
     - 116 pins over, worst 591 ps
   * - ``clocks``
     - port registers within 25.1 ps of the mean, clock-pin slew 42.1 ps at TT
     - 52.3 ps and 60.9 ps

The lane's pin-cutout blockages (run 21) thus cleared the top's shorts, and ordering each top chain from its
``scan_in`` port through the lane chain (run 23) cleared ``equiv`` and ``rtl``.

What failed
-----------

``slack``, two kinds of path::

   fail setup/func/SS: -0.038493 ns (at least 0), scan_in[0] to u_lane0/scan_in[0]; 2 of 8879 endpoints miss
   fail hold/scan_shift/FF: -0.000222 ns (at least 0), s_axi_wdata[1] to u_axi_slave.request_wdata[1]$_DFFE_PP_/D

In ``func`` the ``scan_in`` ports carried the 380 ps input delay of every core input, although with ``scan_en``
at 0 they reach only the scan inputs that the multiplexers do not select. Setup from them is now a false path in
``constraints/daisy_rdo.func.sdc``, proved by a forward walk in ``scripts/signoff/scan_shift_sim.py`` that fails
when a ``scan_in`` port reaches anything but a scan input (bad-input case ``tests/cases/scan_in_feeds_logic.py``).
The 0.2 ps hold miss in ``scan_shift`` is left to the new hold change on the routed database (run 27).

``ir``, new::

   fail drop/VDD: 10.147 % (at most 2.5), 71 mV at u_lane2 (115.992, 73.24)
   fail drop/VSS: 9.1069 % (at most 2.5), 63.7 mV at u_lane0 (115.992, 178.696)

The lane views of run 21 carry the lane's power, so the top's power rose from 31.6 mW (run 16) to 229.5 mW and
each lane now draws about 70 mA through the top's grid. The check takes a placed block's current in at the centres
of its pin shapes, which for a lane are the middles of its nine M6 straps per net, at x = 116 um. From there the
current reaches M8 only through the minimum-width M7 straps (0.032 um, 12.5 ohm/um) every 4.6 um, and M8 repeated
every 20 um. A placed-grid estimate with the same model (``analyze_power_grid`` on the power grid database, each
lane at 50 mW, the SRAMs at their stated power) read 10.26% on this grid, against the check's 10.15%:

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimated drop
   * - as built (M8 and M9 every 20 um)
     - 10.26%
   * - M8 every 5 um
     - 5.12%
   * - M8 every 2.5 um, M9 every 10 um
     - 3.74%
   * - M8 every 5 um, M7 over the lanes every third group
     - 2.85%
   * - M8 every 2.5 um, M9 every 10 um, M7 over the lanes every third group
     - 1.46%

The top routes 27 um of M7 over the lanes (run 23, of 23,668 um in all), so the extra M7 straps there take no
track that it uses. The last grid went into ``flow/daisy_rdo/pdn.tcl`` (run 28), with a check after ``pdngen``
that every M7 strap lies on a free track (3,362 straps).

Not judged here
---------------

``drc`` ran on this layout beside the checks (4,461 s at ``-j 3``) and passed: the V4 spacing marker of run 16
at the end of a pin cutout in ``u_lane2`` is gone, and the 87,627 markers in the 17 rules that stock blocks break
too are not judged. ``bench``, ``coverage``, ``mutants`` and the structure checks were left out, since neither
the RTL nor the bench changed.
