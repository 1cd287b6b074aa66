Runs 24 and 25: whole signoff of the rebuilt lane
=================================================

``signoff run signoff/rdo_lane.toml --record`` on the lane of run 21.

Run 24 failed three checks, two of them on the project's side:

* ``routing``: 416 M4 and M6 spacing markers between pins and the pin-cutout blockages, which the check reads
  from the database (``cmd_done and obstruction: at 218.024 28.080 um`` and so on). The blockages guide the
  router only and are not drawn, so ``flow/final.tcl`` now removes them before it saves the final database
  (910 removed). The lane's LEF and Liberty views written afterwards are byte for byte the same as before.
* ``sdc``: ``signoff/rdo_lane.toml`` still declared the old port budgets (``min at most -0.04, max at least
  0.35``); its 24 lane port entries now follow ``constraints/lane_budgets.csv``.
* ``slack``: hold -1.1 ps at FF on one scan path, below.

Run 25, on the same layout with those two fixes: **SIGNOFF OPEN**, 26 checks pass, ``slack`` open and listed::

   fail hold/func/FF: -0.001148 ns (at least 0), rate_value[21]$_SDFF_PP1_/QN to rate_value[22]$_SDFF_PP1_/SI;
     1 of 10240 endpoints miss

Figures, against run 18:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 18
   * - Setup slack at SS
     - +16.6 ps
     - +14.5 ps
   * - Hold slack at FF
     - -1.1 ps (one scan path)
     - +7.2 ps
   * - Clock-pin slew (worst)
     - 55.1 ps
     - 66.8 ps at TT
   * - Port registers from the mean
     - 19.6 ps
     - 31.4 ps
   * - Cells, cell area
     - 25,725, 3,993.3 um2
     - 27,493, 4,057.9 um2
   * - Utilization
     - 59.1%
     - 59.8%
   * - IR drop
     - 0.467%
     - 0.353%
   * - Power at the bench workload
     - 49.5 mW
     - 48.6 mW
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

The ``rtl`` check passes in a whole run with all 11 merged registers listed. The remaining hold miss is a scan
neighbour pair of the ``rate`` output registers. The route change could not mend it (``RSZ-0064``); why the
repair added no buffer there was not traced. A delay cell on that scan input, by a scripted change on the routed
database, is the next step.
