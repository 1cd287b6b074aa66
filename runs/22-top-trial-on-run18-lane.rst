Run 22: the top flow's new stages, tried on the lane views of run 18
=====================================================================

The top was taken through the whole flow on the lane views of run 18 while the lane was rebuilt (run 21), to try
the flow's new top stages before the real top run: hold repair with the kit's delay cells, leaves of 10 flip-flops
within 18 um, repeaters every 80 um at placement and the route change stage (``flow/route_eco.tcl``) with the
clock branches balanced again on the extracted clock. It used the chain order of run 14 and the SRAM taps fed
from the tree's root, and its layout is not the design's: the lane views are not the final ones.

Hold buffers
------------

Hold repair after the tree found 2,526 endpoints and inserted 2,355 buffers, most of them ``HB*xp67`` delay cells,
against 3,623 ``BUFx2`` buffers in run 14. The repair at global route added 199. The resizer warned that a
repeater spacing under 151 um adds delay (``RSZ-0065``) and put 658 repeaters on 454 long nets, so the setting is
150 um from run 23 on.

Clock branches as routed
------------------------

With the parasitics extracted after detailed routing (0 violations), the branches stood against the registers'
mean arrival of 624.8 ps at SS as follows (``route_eco.log``)::

   clock_sram_tap_0/A   599.3 ps   25.5 ps early
   clock_sram_tap_1/A   599.0 ps   25.8 ps early
   u_lane0/clk          638.9 ps   14.1 ps late
   u_lane1/clk          674.7 ps   49.9 ps late
   u_lane2/clk          669.8 ps   44.9 ps late
   u_lane3/clk          623.3 ps    1.5 ps early
   every gated branch   within 37.2 ps late and 25 ps early

Run 16 had the SRAM taps 118 ps early and the left-column row 30 branch 180 ps late. The lanes came out 19 to
69 ps later against the mean than on the placement estimate, 43 ps on average, so the top's tree now allows
40 ps for the routed clock wire to each lane (``block_clock_allowance``).

The stage put 2 delay buffers on the SRAM taps, and legalization, incremental or full, left both off the site
grid (``DPL-0006 Site aligned check failed (2)``), which stopped it. The rebalancing after routing is therefore
off at the top (``eco_clock_balance 0``). Without it the stage legalized its 624 added and resized cells.

Timing
------

Extracted before the change: setup -126.8 ps at SS, hold -15.4 ps at FF. The change's repair (slew, setup to
zero, hold with a 10 ps margin, 553 hold buffers) ended at setup +0.3 ps and hold +10.1 ps with the new nets
estimated. The run was stopped during the change's detailed route, when the real top run needed the cores, so
no final figures exist for it.
