Run 17: slew and hold repair on the routed lane
================================================

Run 15 left the lane 8.8 ps short of hold at FF (6 endpoints) and 23 pins over the slew limit at SS, figures
that only the extracted layout shows. ``flow/route_eco.tcl``, a stage of its own after detailed routing in
``lane-route``, works on the routed database of run 15:

* extracts it with the platform's rules and reads the result into both corners (``extracted: setup WNS 7.3 ps,
  hold WNS -8.8 ps``, the same as the flow's final reports and ``signoff``);
* repairs slew and capacitance 20% under the limits (13 violations: 4 cells resized, 10 buffers) and hold with a
  10 ps margin (``eco_hold_margin``; 164 endpoints, 171 buffers), 185 cells added or resized in all;
* legalizes only those cells, with every other cell locked, and gives them their rows' orientation (0 turned);
* routes again.

The first version stripped only the wires of the 371 nets that the edits touched. Its detailed route stopped with
``Error: checkConnectivity break, net se_data[43]``. The stage now strips every signal wire and routes again on
the guides of the old global route and of the incremental one: 0 violations after 22 minutes on 8 threads,
0 antenna violations. The lane was then finished and its views written as before
(``make -f flow/flow.mk lane-final lane-views``).

Flow reports with extracted parasitics, against run 15::

   setup WNS at SS   +14.5 ps   (+7.3)
   hold WNS at FF     +7.2 ps   (-8.8)
   port registers from the mean at SS  31.4 ps  (31.7)

Its whole ``signoff`` run is run 18.
