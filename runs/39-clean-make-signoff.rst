Run 39: ``make signoff`` from a clean clone, both levels
========================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit 1b1fe85 with an empty ``build/``, started 1 minute
into the session. The lane is signed off; the top is not::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: lvs; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

How the run went
----------------

* The clone was fast-forwarded twice while the lane's flow ran, before any stage that the new commits touch:
  to 0b5b812 (the route repair's cell move, tried on run 38's database beside the run) during the lane's
  detailed route, and to 2c8ef04 (``make signoff`` runs ``signoff --record``, ``make release``) before the flow
  ended. Every stage ran on the content of the commit it was started under, and no stage's script changed under
  it.
* The lane's flow took 1 h 13 min (02:37 to 03:50), the hold touch-up made the same 30 swaps as run 38, and its
  databases and figures are those of run 38.
* The top's flow ran for 1 h 30 min and stopped in the route repair stage: the hold change's routing left 3
  markers, the stage took the wires of ``cu_record[112]`` and ``cu_record[119]`` off, and the router stopped in
  its first pass::

     [ERROR DRT-1231] Pin u_nbr_store.gen_left_tree\[0\].gen_left_row\[31\].entry\[18\]$_DFF_P_/D does not have access point

  on a flip-flop whose net (``u_nbr_store.u_above_chroma.wdata[18]``) kept its wire and is named by no marker,
  although the router's pin access step had counted no pin without an access point (``#stdCellPinNoAp = 0``).
  Probes on a copy of the database (3 threads): the incremental global router takes no wire off, and a plain
  ``detailed_route`` with every wire kept stops on the same DRT-1231 in its first pass, so the stop comes from
  the router's reading of that database, not from the stripping. The stage now
  keeps the hold change's database when the router stops (f907208, comments 47feb6b), and runs the incremental
  global router only around cell moves.
* The top was then continued by hand at commit f907208, with the flow's own commands (commits 47feb6b, comments
  only, and 798881f, the pending row of the top's routing, followed before the sign-off started): ``route_repair`` (stopped again on DRT-1231, database kept, 3 markers), ``setup_eco_extract``,
  ``setup_eco`` (8 cells to SLVT, WNS 8.3 ps), ``make -f flow/flow.mk top-final views FLOW_THREADS=12`` (05:31 to
  05:40), and the second half of ``make signoff``, ``make -k -j 2 signoff-levels own-checks`` (05:41 to 06:20).
  So run 39 is one clean build of both levels up to the top's route repair, and not one uninterrupted
  ``make signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 39
   * - lane setup at SS, hold at FF (sign-off)
     - +11.4 ps, -0.3 ps
     - +11.4 ps, +2.1 ps (``slack`` passes)
   * - lane cells, cell area, utilization, delay cells
     - 25,871, 4,011.4 um2, 59.3%, 1,661
     - the same (the touch-up swaps cells, adds none)
   * - lane IR drop, power at TT, clock-pin slew
     - 0.207%, 49.7 mW, 28.0 ps
     - the same
   * - top router markers after the hold change
     - 5 (1 after the repair, in run 38)
     - 3, at the east and south edges of ``u_lane1``; the repair stopped on DRT-1231
   * - top LVS
     - clean
     - 1 short, ``cu_record[112]`` to ``cu_record[94]`` (two output pins of ``u_lane1``)
   * - top setup at SS, hold at FF (sign-off)
     - +22.0 ps, +5.0 ps
     - +8.3 ps, +5.4 ps
   * - top clocks (port skew, clock-pin slew)
     - 21.5 ps, 33.0 ps
     - 17.4 ps, 38.9 ps
   * - top IR drop, power at TT
     - 1.455%, 230.8 mW
     - 1.455%, 230.8 mW (225.9 mW of it in macros)
   * - top cells, cell area, hold buffers after the tree, delay cells
     - 17,327, 2,789.9 um2, 343, 712
     - 17,324, 2,789.1 um2, 62, 761
   * - flat timing, worst setup at SS, worst hold
     - +19.5 ps, +1.8 ps at FF
     - +8.3 ps at SS; hold -4.2 ps at SS on 2 endpoints, +2.6 ps at FF

The top's three markers, as sign-off's ``routing`` reads them::

   rules/Lef58SpacingEndOfLine/M6: cu_record[112] and inst:u_lane1 at 224.882 108.048 um
   rules/Metal_Spacing/M6:         cu_record[112] and inst:u_lane1 at 224.882 108.048 um
   rules/Metal_Spacing/M3:         cu_record[119] and inst:u_lane1 at 222.093 104.862 um

Top nets ``cu_record[112]``, ``[94]`` and ``[119]`` are the pins ``cu_record[48]``, ``[30]`` and ``[55]`` of
``u_lane1``, on its east edge (M6, M6, M4; ``doc/pin_plan.csv``). ``lvs`` reports the short without a location;
the top's GDS (M6 shapes around the markers, read with KLayout) and the lane's DEF show it::

   top,  cu_record[112]:  M6 224.896 to 225.120 um at y 108.032 to 108.064, V6 at 224.885 and 225.077 um
   lane, cu_record[30]:   M6 ( 218028 3216 ) ( 218124 * ), M5 ( 218028 3216 ) ( * 5520 ) to its pin at 5.520 um

The top router jogged ``cu_record[112]`` on M6 between two M7 vias across the lane's east edge (225.072 um), into
the abstract's M6 obstruction where no pin cutout is, and left its two M6 markers there; in the merged GDS that
jog touches the lane's own M6 jog of ``cu_record[30]``, 0.04 to 0.13 um inside the lane edge, which the lane
router uses to reach its pin by M5 along the edge. The abstract was right; the top's router left a marker that
is a real short.

Flat timing's two hold misses are at SS, on ``nbr_req_data[16]`` of ``u_lane1`` and ``u_lane3`` into
``u_nbr_arbiter.request_data[33]`` and ``[67]``::

   58.6  658.1 ^ u_lane1/nbr_req_data[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   21.8  679.9 v u_lane1/_22708_/Y (INVx1_ASAP7_75t_R)
   30.6  710.5 v u_lane1/output3047/Y (BUFx2_ASAP7_75t_L)
    0.9  711.4 v u_nbr_arbiter.request_data[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         -4.2   slack (VIOLATED)

The top's sign-off, which times the lanes through their Liberty views, passes the same paths. The hold change
works at FF, where it aims 18 ps higher behind lane outputs for the views' optimism (flat FF hold +2.6 ps), and
nothing in the flow looks at flat hold at SS; the paths are in ``runs/39-flat-timing.rst``. The top's own final
timing report at SS (``final_func_ss_timing.rpt``, lane views) reads the same path at +26.4 ps::

   views: 359.7  clock network delay to u_lane1/clk (slew 175.8 ps), 381.7 clk to nbr_req_data[16], arrival 741.5
   flat:  331.4  at clock_delay4831/Y, the top's last cell before u_lane1/clk; D arrives at 711.4

The lane's own part matches (381.7 ps on the view, 380.0 ps flat from the same point); the 28 ps lie in the
top's clock arrival at the lane's ``clk`` pin, which the view-based timing reads later than flat timing. The
lane's SS view gives ``clk`` a pin capacitance of 27.56 fF, and the lane's SPEF has 26.39 fF on its ``clk`` net,
which runs from the pin to one BUFx12 (the lane's root clock buffer): the view lumps that wire at the pin, so the
top's BUFx2 before the pin sees all of it (175.8 ps of slew at the pin), where flat timing sees the wire's
resistance between them. Whether a root buffer next to the pin closes the gap was not tried.

Own checks
----------

``scan-shift-sim`` (2 lane chains, 8 top chains), ``four-state-sim``, ``reserved-m7`` (96,586 M7 shapes, none on
a reserved track) and ``slvt-share`` (lane 5.76%, top 9.33%) passed. ``flat-timing`` failed (above),
``lane-budgets`` failed with 57 (53 group placements over their split, 5 of them top setup parts, and the 4
``scan_input`` placements without a setup path in ``func``; ``doc/budgets.rst``, As built, from this run), and
``floorplan-check`` with the lane's utilization of 59.3% against 54% +/- 3%.

Also from this run: the layout pictures ``runs/*.png``, ``doc/pin_plan.csv`` (``make -f flow/flow.mk pin-plan``,
unchanged from run 37), the hand-off views (``views``, part of ``make flow``), and the ``--record`` rows of
both levels in ``runs/signoff.csv``. ``make model``, ``make cases`` (no file changed) and
``make run-b-ctx-proof`` passed in another clean clone during the run.

Release bars
------------

``signoff run signoff/rdo_lane.toml --release -j 4`` on the lane's databases of this run, in the run's clone,
with reports under ``build/signoff/release/rdo_lane`` (``report.json``: ``"release": true``)::

   SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It was not run on the top, which fails its sign-off and has an open item.
