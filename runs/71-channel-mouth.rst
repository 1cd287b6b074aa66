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
