Trials 71 to 74: the commit logic out of the channel mouth
==========================================================

The top's detailed routes converged slowest at the mouth of the channel between ``u_lane1`` and ``u_lane2``, where
it opens into the strip between the lanes' east edges (x = 225.07 um) and the master table's SRAMs (x = 241.49 um)
(``runs/60-top-flow-time.rst``). The trials below ran on copies of run 52's build folder (commit 41cfe49, the same
top netlist as the current flow): each added placement blockages to run 52's ``pdn.odb`` and ran the top's global
placement to its global route (``global_place.tcl`` to ``global_route.tcl``, 3 to 4 threads).

What sits at the mouth
----------------------

Run 52's legalized placement (``place.odb``) has 424 cells in the channel's east 20 um (x 205 to 226.2 um, between
the lanes' keep-outs, y 96.73 to 103.75 um): AND2, AO21, OR2, OA21 and OA211 gates of the commit multiplexers, 63
scan flip-flops and repeaters, at 39% to 42% of the area in 5 um bins (the channel west of x = 205 um holds under
1%). Their nets reach the ``commit_data`` pins of all four lanes (45, 14, 50 and 36 of them), the ``fork_data`` pins
of lanes 1 and 2 and the master table, so every one of them leaves the channel through its 7 um mouth.

Trials
------

Guides are the global route's guide boxes that cross the mouth (x 224.5 to 225.6 um, y 96.73 to 103.75 um) and the
strip's middle (x 230 to 236 um, y 85 to 115 um), summed over M1 to M7.

.. list-table::
   :header-rows: 1

   * - Trial
     - Blockages
     - Global route overflow, wire
     - Guides at the mouth, in the strip
     - Setup, hold at global route (SS)
   * - Run 52
     - none
     - 0, 419,148
     - 1,283, 12,787
     - +1.4 ps, -10.0 ps
   * - 71
     - soft, the strip level with the master table (x 226.15 to 240.41 um, y 76.68 to 124.20 um) at 40% of the
       placement density
     - 48 edges (12 units), 430,586
     - 1,707, 7,020
     - -41.6 ps, +1.0 ps
   * - 72
     - as 71, and a hard blockage at the mouth (x 226.37 to 230.07 um, y 92.65 to 107.83 um)
     - 79 edges (42 units), 436,960
     - 1,864, 6,531
     - +3.4 ps, -2.6 ps
   * - 73
     - soft over the channel's east 30 um (x 195.07 to 225.07 um, between the lanes' keep-outs)
     - 0, 417,635
     - 448, 11,065
     - -89.8 ps, -28.3 ps
   * - 74
     - as 73, and the strip at 70% of the placement density
     - 0, 410,131
     - 397, 7,969
     - +2.8 ps, -0.5 ps

In trials 71 and 72 global placement moved the strip's cells into the channel (up to 50% of the area in the
channel's east 15 um), and the overflowing edges stood at the mouth (x 224.0 to 225.7 um, y 94.6 to 106.0 um),
congested horizontally by ``commit_data`` nets. The global placer holds a soft blockage's density limit as a
share of its target density: trial 71's 40% left the strip at 14% to 30% of its area in 4 um bins after global
placement, against 36% to 71% in run 52.

Trial 74's global route was then routed in detail on 4 threads, with a marker report after every iteration and up
to 13 iterations: 8,947, 1,524, 1,127, 45, 5, 5 and 0 markers, 0 after the seventh iteration (46 minutes beside
the lane's flow of the clean run and a CI run). Run 52's first detailed route of the same netlist went 10,694,
2,422, 2,055 and 264 markers after its first four iterations, 91 after six (84 of them in the strip), and 0 after
15.

Commit e89d69d keeps trial 74's two blockages in the top's floorplan (``channel_keepout_length``,
``strip_max_density``).

Trial 74 to the top's sign-off
------------------------------

Trial 74's routed top (0 markers) then ran the route change and every later stage of the flow at 8a01128 on 14
threads (``make -f flow/flow.mk`` with a trial make file, alone on the machine but for short probes), run 52's
signed-off lane beside it, and the top's sign-off without ``--record``. It is not a clean run: the first detailed
route went to 0 markers where the flow stops it after four iterations, and its netlist is run 52's.

* Route change, 18 minutes: setup -15.6 ps and hold -14.2 ps extracted, +20.1 ps and +10.0 ps after its repair
  (340 cells added or resized), then 9,461, 1,508, 1,142 and 33 markers in its four iterations.
* SS session: setup -33.2 ps and hold +15.8 ps at SS, seven setup misses in ``u_cmd_unit`` and
  ``u_nbr_arbiter`` (worst ``u_cmd_unit.state[0]``); slew repair 277 cells in pass 1, and pass 2 listed ``clk``
  (334.6 ps, left to the tree) and three data nets (8 cells). The pass had first stopped with ``STA-0100``
  (unsupported object type Port) on the port ``clk``, fixed in 8a01128.
* scan_shift session: hold -36.5 ps at FF, 1,177 endpoints under 24 ps.
* FF session: 102 delay cells, 9 endpoints left: eight ``wd_in`` pins of the master table's SRAMs at -28.2 to
  -36.5 ps, each needing more than one delay cell, and ``u_cmd_unit.cmd_ready`` (hold -19.0 ps, setup -28.2 ps at
  SS). Its routing on the old guides went 10,740, 2,123, 1,790, 130, 11, 3, 2, 2 and 0 markers, 0 after nine
  iterations in 16 minutes (trial 58 on run 52's placement: 1,104 after nine), so the route repair had nothing to do.
* Setup change: setup +2.9 ps and hold +7.7 ps at SS extracted, 5 cells swapped to SLVT, setup +13.5 ps; one pin
  within 2% of its slew limit, ``clkbuf_0_clk/A`` at 319.75 ps against 320 ps.

The same FF session, run again at 8a915d2 on the SS session's ``route_slew.odb`` with its detailed route stubbed
out, put an HB4 and an HB1 cell before each of the eight ``wd_in`` pins: 118 delay cells, 1 endpoint left
(``cmd_ready``). That session's routing was not run.

The flow from the route change to the views took 62 minutes (18:16 to 19:18, the SS session's stop and rerun
included). ``signoff run signoff/daisy_rdo.toml -j 10`` then judged the top:

* ``slack`` failed: hold -18.6 ps at FF in func and in scan_shift, ``u_master_table.write_word[13]`` to
  ``u_master_table.u_lower.u_macro/wd_in[13]``, 7 of 8,887 endpoints short by 85.1 ps in all: the ``wd_in`` pins
  that the FF session had left. Setup +13.5 ps at SS.
* ``clocks`` failed: port skew 49.3 ps against 47.15 ps at SS (func), 2 of 21 port registers over, worst
  ``u_nbr_store.gen_left_tree[1].gen_left_row[17].entry[7]`` at 748.3 ps against a mean of 698.9 ps; it is clocked
  through its row's clock gate. In a probe on the final database the port ``clk`` drove 34.0 fF to
  ``clkbuf_0_clk`` at SS, which the setup change had listed at 319.75 ps of slew against 320 ps.
* ``record`` failed against run 44's figures in ``runs/signoff.csv`` (the run had no ``--record``): 13,671 cells
  at synthesis against 13,988, 220.42 mW against 230.78 mW, and the hold slack.
* The other 27 checks passed, ``routing`` (0 markers), ``drc`` (35 minutes), ``lvs``, ``ir``, ``electrical`` and
  ``levels`` among them::

     SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen,
     antenna, rebuilt, faults

Trial 78: the hold change's two-cell chains routed
--------------------------------------------------

Trial 74's database again from the SS session's ``route_slew.odb``, with the flow at 586e952 (8a915d2's chains and
setup guard; the guard file from trial 74's SS session, written at 150 ps), 14 threads: the FF session placed 118
delay cells with 1 endpoint left (``cmd_ready``), and its routing went 10,696, 2,128, 1,937, 201, 27, 17 and 0
markers (0 after seven iterations); the setup change read setup +1.9 ps and hold +11.1 ps at SS, swapped 5 cells
and left +13.2 ps. ``signoff run --only slack,clocks,electrical,routing`` (own ``--out``):

* ``slack`` and ``routing`` passed;
* ``clocks`` failed as in trial 74: port skew 50.3 ps against 47.15 ps at SS, 2 of 21 port registers over (the same
  ``u_nbr_store`` register, 751.2 ps against a mean of 700.9 ps);
* ``electrical`` failed: slew at SS of ``clkbuf_0_clk/A`` 323.5 ps against 320 ps (the port ``clk``'s unbuffered
  net to the tree's root, from the port at x = 226.5 um on the south edge to the root at y = 116.1 um; run 52's
  root stood at y = 109.6 um) and of ``u_lane3/fork_data[103]`` 101.8 ps against 100 ps (driver ``wire5751``,
  ``BUFx2`` without an SLVT twin), both listed by the setup change as left to sign-off.

