Run 36: the lane with its SRAM clock pins on taps of their own
==============================================================

A development build of the lane from run 35's placement (``place.odb``) with commit 8fdd676, which gives every
SRAM clock pin a tap of its own. The tree and the route ran on 3 threads beside run 35's sign-off, and the route
change onwards (``route_eco`` to the views) on 12 threads after it. It is not a clean run, and only
``signoff run signoff/rdo_lane.toml --only clocks,slack -j 8`` judged it::

   PASS  clocks       10 of 10 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/func/FF: -0.002927 ns (at least 0), se_data[35] to se_data_in[35]$_DFF_P_/D; 4 of 10240 endpoints miss

Cause and fix
-------------

In run 35 the tree hung each SRAM clock pin on its nearest leaf, so four leaves each carried an SRAM's ``wclk`` and
``rclk`` (about 50 fF) on top of their flip-flops. The far registers of one of them read 61.9 ps at TT against
60 ps. With ``sram_tap_distance 0`` each of the 8 pins gets a BUFx12 tap fed from the net above its nearest leaf.
At the tree the taps arrive 21 to 34 ps after the registers' mean of 309.1 ps at SS; the balancing only adds
delay, so they stay late::

   round 0, branch clock_sram_tap_6/A: arrival 343.1 ps, -34.0 ps early, 0 buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35 (SRAM pins on leaves)
     - Run 36 (SRAM pins on taps)
   * - clock-pin slew at TT (``clocks``)
     - 61.9 ps on 3 pins
     - passes
   * - setup at SS, hold at FF (sign-off)
     - +13.6 ps, +0.5 ps
     - +11.0 ps, -2.9 ps on 4 ``se_data`` paths
   * - setup at SS after the hold change's extraction (flow)
     - +13.1 ps
     - -22.5 ps on 16 ``se_data_in`` endpoints
   * - cells, cell area
     - 25,901, 4,013.4 um2
     - 25,871, 4,011.1 um2

The hold miss comes from the hold change's give-back of setup. Its extraction at SS read -22.5 ps on 16
``se_data_in`` registers, each behind two delay cells from the route change, and the give-back swapped one
HB4xp67 of each path for an HB1xp67. It allows a swap while the cell's FF hold slack, less the table's delay
difference (36 ps against 13 ps), stays above the lane's 10 ps target. ``hold4398`` had 33.2 ps; sign-off reads
the path at -2.9 ps. The table's light-load delays understate what the swap takes, and sign-off reads FF hold
several ps below the flow (7.1 ps in run 33). The give-back should take the cell's measured delay and keep that
margin. Neither change is made yet.

Not run
-------

Every other sign-off check, the own checks and the top on this lane.
