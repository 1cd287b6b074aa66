Run 34: the top with its lanes balanced on their mean insertion
===============================================================

The top of run 30 rebuilt from its placement (``place.odb``, on the lane of run 27) through ``top-cts``,
``top-route`` and ``top-final`` with commits f3aa36d to 51d1e5f, 6 threads, beside the clean ``make signoff``
of run 33.

Cause
-----

Flat timing of run 31 read setup -16.5 ps at SS and hold misses of 11 to 23 ps, where sign-off of the same top on
the lane views passed. Two causes were found in the reports of both:

* The top balanced each lane ``clk`` pin on the view's ``max_clock_tree_path`` (312.0 ps at SS, the latest lane
  register) plus a 40 ps allowance. The lane's registers sit 245.3 ps behind the pin on average, so the lanes'
  19,632 registers were clocked 99.5 ps (SS) and 39.3 ps (FF) before the top's 3,610. At the tree every lane
  branch was already late against that target and none was delayed. Flat timing counts port delays from the mean
  over both levels, which the lanes pulled 84.0 ps (SS) and 33.2 ps (FF) earlier than the top's own mean that
  sign-off uses; referenced to the top's registers, the port paths of run 31 read +59.1 to +69.7 ps at SS.
* The lane view carries one clock-to-output arc per output, from the lane's late path, which the top derates by
  0.95 for hold. On lane-to-top hold paths at SS that left sign-off about 20 ps optimistic against flat timing
  (``u_commit_path.write_data[71]``: +9.4 ps on the views, -13.7 ps flat, run 31).

Fix
---

``flow/views.tcl`` writes the lane registers' mean clock insertion at SS beside the SS view
(``rdo_lane_ss.insertion``: 245.3 ps over 4,904 clock pins for the lane of run 27), ``flow/cts.tcl`` balances each
lane pin on it, and ``block_clock_allowance`` is 0: the placement estimate had put the lanes 83 to 104 ps early
and routed they were 99.5 ps early, so the estimate needs no allowance. With the lanes on the top's mean, the
lane-to-top hold paths gain about the 99.5 ps that they lost at SS, which covers the views' optimism there; at FF
the lanes had been 39.3 ps early, and four such paths still miss (below).

The tree of this run::

   register mean arrival 634.4 ps at SS, 73 branches
   round 0, branch u_lane0/clk: arrival 536.0 ps, 98.4 ps early, 4 buffers
   round 0, branch u_lane1/clk: arrival 539.4 ps, 95.0 ps early, 4 buffers
   round 0, branch u_lane2/clk: arrival 551.5 ps, 82.9 ps early, 3 buffers
   round 0, branch u_lane3/clk: arrival 530.6 ps, 103.8 ps early, 4 buffers

The same run also carries:

* the hold change's SS slew repair estimating every net before reading the extracted ones (commit 51d1e5f). In
  run 31 the repair sized 112 of its 128 buffers into lane pins as BUFx2 on a wire-less load (``EST-0027`` just
  before ``repair_design``); routed, 40 of those nets read over 70 ps and 3 reached 98.7 to 101.3 ps against the
  pins' 100 ps. Repeated on run 31's route with the estimate, the three came out BUFx4f at 60.9 to 66.3 ps.
* the setup change's slew pass (commit cefbfff): drivers of pins within 2% of their limit at SS are swapped to
  their SLVT twin. On run 31's route it swapped ``_23416_`` (INVx2, ``place3357/A`` at 324.6 ps against 320) and
  ``_23366_`` (INVx3, ``place3494/A`` at 317.4 ps).
* the top router's limit of 24 iterations (commit b41f8bf). Routing the net of run 31's one M6 marker again on the
  routed database, in a session of its own, stopped with DRT-1231 on an untouched scan-enable pin; with that net
  stripped too, the router stalled at 41 markers for more than ten iterations and was stopped. That repair was not
  adopted.

Results
-------

Then ``signoff run signoff/daisy_rdo.toml --record -j 8`` and the own checks flat-timing, lane-budgets, reserved-m7
and slvt-share. Verdict::

   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen,
   antenna, rebuilt, faults, record

``electrical`` failed only on its pending row ("nothing fails under the pending row daisy_rdo:electrical: remove
the row"): every slew, capacitance and fanout item passed, and the row is removed. Sign-off read setup +3.2 ps at
SS and hold +8.7 ps at FF, port skew 13.8 ps, clock-pin slew 35.9 ps at TT, IR drop 1.447% (VDD) and 1.224% (VSS),
DRC clean in 2,001 s, LVS clean, and 229.6 mW at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 34
   * - lanes' registers against the top's, mean clock arrival (flat timing)
     - 99.5 ps early at SS, 39.3 ps at FF
     - balanced at the tree: 3 to 4 delay buffers on each lane branch
   * - flat timing, func (own check)
     - setup -16.5 ps at SS; hold -13.7 to -22.8 ps at SS (run 30: -19.8 ps, -11.3 ps)
     - setup +3.2 ps at SS, +216.9 ps at FF; hold +3.0 ps at SS, -7.3 ps at FF (4 endpoints)
   * - setup at SS, hold at FF (flow's final reports, extracted)
     - +3.1 ps, +2.4 ps
     - +3.2 ps, +8.7 ps (scan_shift +9.3 ps)
   * - slew at SS (``electrical``)
     - 2 pins over
     - passes; the setup change's slew pass swapped ``_19672_`` (NAND2x1, 393.2 ps at ``_20135_/B``) and
       ``_23361_`` (INVx3, 324.0 ps at ``place3504/A``) to SLVT
   * - routing (sign-off)
     - 1 M6 marker, ``cu_record[77]`` and ``u_lane2`` at (224.786, 72.912)
     - 1 M6 marker, ``cu_record[223]`` and ``u_lane2`` at (224.786, 90.512)
   * - hold buffers after the tree, delay cells final
     - 476 (run 30), 845
     - 433, 717
   * - cells, cell area, SLVT share
     - 17,482, 2,808.1 um2, 9.4%
     - 17,359, 2,800.4 um2, 9.2%
   * - lane budgets (own check)
     - 56 misses (run 30)
     - 55 misses

The route change's extraction read setup -35.1 ps at SS before its repair, and the hold change's extraction after
the route change -54.4 ps at ``u_nbr_store.nbr_rsp_data[73]`` (a path inside the top's neighbor store); the setup
change swapped 7 cells to SLVT and left +3.2 ps. The hold change put 5 delay cells in and made 3 smaller.

The four flat hold misses at FF are lane-to-top paths from ``u_lane3``'s ``nbr_req_data`` into
``u_nbr_arbiter.request_data`` (-7.3, -6.9, -5.1 and -4.8 ps). Sign-off on the views reads them as met: the views'
single late-path arc is the optimism described above, and with the lanes balanced at SS their mean at FF is not
checked by the tree. Flat setup at SS (+3.2 ps) now equals the flow's final report of the top alone.

The lane budget check still fails on the top's hold parts, and now also on the top's setup part of ``lane_idle``
at ``u_lane0`` and ``u_lane1`` (680.0 and 674.7 ps against 643 ps), since the lanes' outputs leave about the
balance's 99.5 ps later than before.

The routing marker is at the same place as run 31's: a top M6 wire of a ``cu_record`` bit at x = 224.786 um, at
the east edge of ``u_lane2``, 69 nm from the lane's M6 obstruction. The router held it from its 20th iteration to
its last (24th). It is the same edge in two different routes, so it is taken as systematic; not fixed in this
run.

Not run: ``make views``, the scan shift and four-state simulations (the scan chains and netlist structure are those
of run 30), and the floorplan check.
