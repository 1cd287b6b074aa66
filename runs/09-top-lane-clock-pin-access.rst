Top: no access point on the lane clock pin
==========================================

The top's global-route stage stopped in pin access, before any routing::

   [INFO DRT-0076]   Complete 3000 pins.
   [ERROR DRT-0073] No access point for u_lane0/clk (rdo_lane).

The same error came without the clock layer range, so it is not the clock net's settings, and the net carries no
non-default rule. The pin is the lane's northernmost east pin, an M4 rectangle from y = 41.516 to 41.548 um in a
42.66 um lane. It lies on an M4 track of the top (0.012 um offset, 0.048 um pitch, lane origins on a 0.192 um grid)
and no wire of the top lies on M4 within 2 um of it. The lane's abstract covers M1 to M6 with one obstruction from
y = 1.057 to 41.608 um, which ends 0.06 um above the pin. The pins further from that edge found access points.

The likely cause is the obstruction's edge next to the pin, which leaves no legal landing for the access wire's
line end. The lane's floorplan places ports in name order from the top of each edge, so the first port sits
within one track of the outline's corner. The fix to try is to start the east and west port columns a few tracks
below and above the core edges, or to place clk in the middle of the east edge, where it also shortens the
lane's own clock trunk. Either needs a new lane floorplan and is not done in this run.

The top was therefore not routed. Its figures stop at the clock-tree stage, on the lane's post-tree timing view.
