Run 27: hold change on the routed lane, SIGNOFF PASS
===================================================

The lane of run 21 (``rdo_lane`` routed, with the route change) missed hold by 1.1 ps at FF on one scan path
(run 25). The route change repairs with both corners loaded and its repair left that endpoint (``RSZ-0064``).
``flow/hold_eco.tcl`` is a new stage after the route change, for both levels. It runs one corner a session with
every clock as sign-off defines it:

* SS, ``func``: lists every endpoint with less than 150 ps of setup slack (1,224 in the lane);
* FF, ``scan_shift``: lists every endpoint under the hold target (1);
* FF, ``func``: puts one delay cell (``HB1xp67`` to ``HB4xp67``) in front of each endpoint under the target in
  either mode whose SS setup slack can carry 2.3 times the cell's FF delay, places the new cells with every other
  cell locked, and routes again.

The lane's target is 6 ps, since hold inside the lane reads 4 to 6 ps worse in flat timing than alone.

::

   extracted at FF in func: setup WNS 98.9 ps, hold WNS -1.1 ps
   hold_eco_1: HB1xp67_ASAP7_75t_R before rate_value[22]$_SDFF_PP1_/SI (hold -1.1 ps at FF, setup 150.0 ps at SS)
   hold_eco_2: HB1xp67_ASAP7_75t_R before nbr_rsp_data_in[11]$_DFF_P_/D (hold 5.9 ps at FF, setup 104.2 ps at SS)
   2 delay cells, 0 endpoints left

The first try stripped only the wires of the touched nets. The router's first pass then counted 367,554 markers
at 30% and 987,229 at its end against the wires it had kept, and the run was stopped. The stage now strips every
signal wire and keeps the guides, as the route change does; the router then went from 9,997 markers to the 416
pin-to-blockage markers of the pin cutouts in four iterations, which ``flow/final.tcl`` clears with the blockages.

The lane's LEF changed in 12 lines: the bounding box of the occupied layers (``LVTN`` to ``M3``) ends at
y = 42.365 um instead of 42.467 um after the new routing. The top of run 23 was laid out on the old abstract, so
the top was rebuilt from synthesis on this one (run 28).

``signoff run signoff/rdo_lane.toml --record -j 4``: **SIGNOFF PASS**, 27 checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 25
   * - Setup slack at SS
     - +18.1 ps
     - +16.6 ps
   * - Hold slack at FF
     - +5.1 ps
     - -1.1 ps
   * - Cells, cell area
     - 25,727, 3,993.4 um2
     - 25,725, 3,993.3 um2
   * - Power at the bench workload
     - 49.5 mW
     - 49.5 mW
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

The ``rtl`` check still notes that 59 of 15,666 compare points rest on 20,000 random cycles (the next-snapshot
SRAM write data among them) and that ``held_b_ctx[8]`` never toggles in them. The second is covered by the run-B
context proof (``make run-b-ctx-proof``); the first stays a listed weakness. The mutants check keeps its
survivors as notes (for example survivor 107, a constant in the lane's reset branch that drives ``lane_idle``).
Utilization (59.1%) is unchanged and stays outside the floorplan check's band (``signoff/pending``).
