Run 40: ``make signoff`` from a clean clone, both levels
========================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit e77d767 with an empty ``build/``, started 1 minute
into the session (07:33 to 11:51). It ran to its end without a stop. The lane is signed off; the top is not::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: lvs; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``lvs`` failed only on its pending row: ``nothing fails under the pending row daisy_rdo:lvs: remove the
row``. Its trace of the GDS found no short and no open. The row is removed after this run. ``routing`` stays open
on 3 router markers (below).

How the run went
----------------

* Three commits came into the clone during the lane's flow, each before the first stage that reads it. Every
  stage ran on the content of the commit it was started under:

  * d40401d (the top's tree drives each lane's ``clk`` pin from a BUFx12 of its own) during the lane's detailed
    route, long before the top's tree;
  * 2bdd576 (the route repair removes the wire of a pin's net and routes again when the router stops on
    DRT-1231) and b862763 (the lane abstract keeps the lane's own shapes that lie in other pins' cuts) during the
    lane's hold change.

* The lane-views recipe was already read by the running ``make`` when b862763 came in, so the lane's abstract was
  cut by the older command line (without ``--def``). Between the lane's views and the top's synthesis, a script
  ran b862763's ``flow/abstract_pin_cutouts.py --def`` on the same run's lane (its ``final.odb``, ``final.def`` and
  SPEF, SS view written again in a scratch folder: SS Liberty and insertion file identical to the run's) and
  moved the result over the run's ``rdo_lane.lef`` at 08:50:10; the top's synthesis started at 08:50:44. The
  two cuts differ only in the 7 M6 rectangles that b862763 keeps::

     RECT  217.968 14.016 218.044 14.048 ;    RECT  218.005 3.200 218.051 3.232 ;
     RECT  217.968 39.680 217.996 39.712 ;    RECT  218.012 3.200 218.140 3.232 ;
     RECT  217.968 39.680 218.003 39.712 ;    RECT  218.101 3.200 218.147 3.232 ;
     RECT  218.005 14.016 218.051 14.048 ;

  The top's synthesis database holds 231 M6 obstructions for ``rdo_lane``, the count of the new LEF.
* The lane's flow took 1 h 17 min (07:33 to 08:50), the top's 2 h 11 min (08:50 to 11:01), the sign-off of both
  levels and the own checks 50 min (11:01 to 11:51). The lane's databases and figures are those of runs 38 and 39.
* The route repair ran without a router stop: the hold change's routing left 3 markers, the repair took the
  wires of ``commit_data[105]`` and ``net6047`` off and routed them again, and the router kept the same 3 markers
  through 24 iterations, so the stage kept the hold change's database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 40
   * - lane sign-off: setup at SS, hold at FF, clock-pin slew, IR drop, power at TT
     - +11.4 ps, +2.1 ps, 28.0 ps, 0.207%, 49.7 mW
     - the same (the same databases)
   * - lane cells, cell area, utilization, delay cells
     - 25,871, 4,011.4 um2, 59.3%, 1,661
     - the same
   * - top router markers after the hold change, after the repair
     - 3, 3 (repair stopped on DRT-1231)
     - 3, 3, at the edges of ``u_lane2``
   * - top LVS
     - 1 short, ``cu_record[112]`` to ``cu_record[94]`` at ``u_lane1``
     - clean
   * - top setup at SS, hold at FF (sign-off)
     - +8.3 ps, +5.4 ps
     - +8.2 ps, +8.3 ps (hold at SS +14.4 ps)
   * - top clocks (port skew, clock-pin slew)
     - 17.4 ps, 38.9 ps
     - 17.4 ps, 36.5 ps
   * - top IR drop, power at TT
     - 1.455%, 230.8 mW
     - 1.455%, 230.8 mW (225.9 mW of it in macros)
   * - top cells, cell area, hold buffers after the tree, delay cells
     - 17,324, 2,789.1 um2, 62, 761
     - 17,299, 2,783.7 um2, 72, 760
   * - flat timing: worst setup at SS, worst hold
     - +8.3 ps; -4.2 ps at SS on 2 endpoints, +2.6 ps at FF
     - +8.2 ps; -16.5 ps at SS on 13 endpoints (TNS -69.1 ps), +8.3 ps at FF

The top's three markers, as sign-off's ``routing`` reads them::

   Metal Spacing/M3: commit_data[105] and inst:u_lane2 at 224.865 95.135 um
   Metal Spacing/M6: inst:u_lane2 and net6047 at 224.882 92.304 um
   Lef58SpacingEndOfLine/M6: inst:u_lane2 and net6047 at 224.882 92.304 um

``net6047`` is a buffer net to ``fork_addr[2]`` of ``u_lane2``. Its M6 wire ends on the track between the pins
``fork_addr[2]`` and ``fork_addr[0]`` (lane y 39.312 um), inside the pin cut at the lane's east edge, 0.005 um
from the lane's obstruction behind the cut (lane x 217.968 um). The M3 marker lies at the lane's north-east
corner. These are router markers against the abstract's obstructions; the trace of the merged GDS (``lvs``) finds
no short there and ``drc`` passes.

Trial (4 threads, a copy of this run's hold-change database; not in the flow): route repair rounds that put a
routing blockage over each marker between one net and a hardened block, stretched 0.2 um along the layer's
direction, and routed the nets again. The second round (3 blockages) ended on 4 markers: the same two places, and one more M3 marker of
``commit_data[105]`` 0.54 um further west along the lane's north edge; the third round was stopped. The router keeps returning to the same
places; the blockage rounds are not committed.

Flat timing and the lane clock driver
-------------------------------------

d40401d gave each lane's ``clk`` pin a BUFx12 of its own, since in run 39 the last BUFx2 of the balancing chain
drove the lane's 26.4 fF clock wire and the views read the clock at the pin 28 ps later than flat timing. The slew
at the pin dropped (39.5 ps on run 39's placement, against 175.8 ps), but flat hold at SS got worse: -16.5 ps on
13 endpoints, all ``u_nbr_arbiter.request_data[*]`` behind the lanes' ``nbr_req_data``, against -4.2 ps on 2 in
run 39. The worst path, from flat timing and from the top's sign-off on the lane's views::

   flat:  300.6  clock_block_drive_1/Y (u_lane1/clk just after); 555.2 at the lane register's clock pin;
          D arrives at 676.2, required 692.7, slack -16.5 (capture clock 672.3)
   views: 312.5  u_lane1/clk (slew 41 ps); 394.4 clk to nbr_req_data[1]; arrival 706.9; slack +14.4

The views now read the lane's own part, from its ``clk`` pin to the output, about 20 ps slower than flat timing
(394.4 against about 374 ps), where in run 39 the two matched (381.7 against 380.0 ps at 175.8 ps of slew), and the
gap between the two timings on these paths is 31 ps (28 ps in run 39). Flat timing shows the lanes' registers
clocked earlier against the top's than in run 39 (the lane register above at 555.2 ps against 599.1 ps, its
capture register at 672.3 against 695.2 ps). The top balances each lane on its arrival at the ``clk`` pin on the
placement estimate plus the lane's insertion (272.8 ps, measured with an ideal clock at the pin); that the
stronger driver moved the real arrival more than this balancing saw is a reading of these two paths, not checked. The driver did not close the gap; flat timing is the check that shows it, and the
hold change still aims its 18 ps allowance behind lane outputs only at FF.

Own checks
----------

``scan-shift-sim`` (2 lane chains, 8 top chains), ``four-state-sim``, ``reserved-m7`` (96,787 M7 shapes, none on
a reserved track) and ``slvt-share`` (lane 5.76%, top 9.35%) passed. ``flat-timing`` failed (above);
``lane-budgets`` failed with 52 (48 group placements over their split, 4 of them top setup parts, and the 4
``scan_input`` placements without a setup path in ``func``; ``doc/budgets.rst``, As built, from this run);
``floorplan-check`` failed with the lane's utilization of 59.3% against 54% +/- 3%.

Also from this run: the layout pictures ``runs/*.png``, ``doc/pin_plan.csv`` (``make -f flow/flow.mk pin-plan``),
the flat-timing excerpts ``runs/40-flat-timing.rst``, the hand-off views (``views``, part of ``make flow``), and
the ``--record`` rows of both levels in ``runs/signoff.csv``.

``signoff run signoff/daisy_rdo.toml --only lvs,routing -j 6 --out build/signoff/only40_top`` on this run's
top after the ``daisy_rdo:lvs`` row was removed from ``signoff/pending``::

   PASS  lvs          7 of 7 items passed, 534 s
   OPEN  routing      5 of 8 items passed, 582 s
   SIGNOFF PARTIAL daisy_rdo (not signed off): 1 passed; open: routing; not run: ...

Release bars
------------

Not run: the lane's databases are those of run 39, whose ``--release`` passed (28 checks), and the top has an
open item.
