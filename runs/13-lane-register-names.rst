Run 13: lane synthesized with its register names kept, and routed through global-route overflow
===============================================================================================

The lane was synthesized again with its register arrays mapped to flip-flops as the sources are read and its
state machines left in their RTL encoding (``flow/rdo_lane/synth_canonicalize.tcl`` and ``-nofsm``, commit
cc78569), so that the ``rtl`` check can pair every register by name (run 12). It has 23,526 cells at synthesis,
46 more than in run 12, and a core 216.00 um wide, so the lane is now 218.16 x 42.66 um. The M4 pins are 0.024
um tall, the layer's wire width, and the abstract cuts every signal pin out of its cover obstruction (commit
8f15fea), after which the top's pin access passed on its placed database.

The clock tree and its east taps behaved as in run 12 (port registers within 31.4 ps of the mean at SS with
placement parasitics). The route did not. In the repair session the global router stayed in its 23rd extra
iteration for over ten minutes, and the final global route of the repaired placement ended with 133 edges over
capacity, all of them one to three tracks over, in the rows above the SRAM row and at the north end of the
east strip::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              198286         96231           48.53%             2 /  0 / 15
   M3              257075        127598           49.63%             0 /  2 / 32
   M4              234469         71187           30.36%             2 /  0 / 28
   Total          1076012        352004           32.71%             7 /  5 / 133

Both global routes now stop after a bounded number of iterations and leave the overflow to detailed routing.
Detailed routing then converged slowly::

   [INFO DRT-0199]   Number of violations = 13441.
   [INFO DRT-0199]   Number of violations = 4763.
   [INFO DRT-0199]   Number of violations = 4545.
   [INFO DRT-0199]   Number of violations = 2792.
   [INFO DRT-0199]   Number of violations = 2586.
   [INFO DRT-0199]   Number of violations = 2571.
   [INFO DRT-0199]   Number of violations = 2513.
   [INFO DRT-0199]   Number of violations = 2513.
   [INFO DRT-0199]   Number of violations = 2503.

against 12,758, 2,846 and 2,272 in the first three iterations of run 10. The rows above the SRAM row are the
only place where the east-west buses can cross the row on M2 and M4, since the SRAMs block M1 to M4, and the
rebuilt netlist puts more wire there. A floorplan that gives the buses more room across the SRAM row (a wider
middle channel, or the SRAMs lower in the core) is the next thing to try.

The route was stopped after its ninth iteration, about 75 minutes in, since it had stopped converging. The
lane of this run therefore has no routed database. Its tree-stage views served the top of run 14, and the
routed lane of run 12 stays the lane's last complete layout and its last whole ``signoff`` run.
