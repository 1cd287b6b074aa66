Run 14: top routed to GDS on the lane's new abstract
====================================================

The top was synthesized again (13,988 cells, register arrays mapped as they are read) on the lane abstract of
run 13, with its pins at their layers' wire widths and cut out of the cover obstruction. Pin access found an
access point on every lane pin, where runs 09 and 12 had stopped at ``u_lane0/clk`` and ``u_lane0/cmd_done``.
The tree, the repair after global route, the global route (no overflow, M7 at 9.8% use) and the detailed
route followed::

   [INFO DRT-0199]   Number of violations = 9857.
   [INFO DRT-0199]   Number of violations = 1899.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations after detailed route: 0
   checked 3158 M7 wire points: 0 on reserved tracks

The top therefore has a routed database, a DEF, a netlist, extracted parasitics and a GDS (19,567 cells,
2,833.1 um2). It is not a consistent hand-off yet, for two reasons. The lane of run 13 was not routed, so the
top's tree was balanced against that lane's post-tree timing view, and its GDS merges the routed lane of run
12, whose outline is 0.43 um narrower and whose M4 pins are 0.032 um tall.

The stage reports, one corner a session with the flow's extraction, show two clock faults that the flow's
two-corner repair sessions did not see::

   func SS  setup_wns_ps -140.4  setup_tns_ps -1659.2  hold_wns_ps -80.8
   func FF  setup_wns_ps 204.2   hold_wns_ps -94.5     hold_tns_ps -2806.0

The setup misses end at the neighbor SRAMs, whose own clock taps arrive at 494 ps against 612 ps at the
launching registers. The balancing step estimated the taps from placement and stopped 69 ps early in its
second round, and routing widened the gap. The hold misses end in the last rows of the left-column store
(``gen_left_row[30]``), whose gated branch is clocked about 140 ps after its neighbors at FF. Both need the
branch balancing to measure the routed clock, or a scripted clock ECO on the routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow or DRC
   * - tree (both corners)
     - +9.4
     - +5.0
     - n/a
   * - global route (one corner a session)
     - -47.4
     - -87.9
     - 0 overflow
   * - final, extracted
     - -140.4
     - -94.5
     - 0 violations

A first ``signoff run -j 10 signoff/daisy_rdo.toml`` stopped in its netlist reader, since the tree's delay
buffers and their nets shared names (``clock_delay2864``). The 45 nets were renamed on the final database by
``flow/rename_nets.tcl``, and ``flow/cts.tcl`` now names the delay nets apart. The second whole run (output in
``build/signoff/daisy_rdo_run14``) was still in its layout checks when these results were written, so ir, drc,
lvs, mutants and levels are not recorded here. Of the checks it finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, coverage, bench, exceptions, constrained, sdc
     - pass
   * - crossings, parasitics, corners, grid, placement, gatesim, macros, power, routing
     - pass (each failed only because its pending row was still listed)
   * - structure
     - two constant AXI response bits and seven unread input bits; now listed under ``[[allow]]`` with their reasons, after which the check passed on its own
   * - slack
     - setup -132.0 ps at SS into the neighbor SRAMs, hold -89.5 ps at SS and -95.0 ps at TT in the left-column store
   * - clocks
     - one port register 52.3 ps from the mean (limit 47.2 ps), 60.9 ps clock-pin slew at TT on 3 pins
   * - electrical
     - 99 pins over the slew limit at SS, worst 591 ps
   * - equiv, rtl
     - every register pairs with the RTL; the lanes' ``scan_in`` pins and ``s_axi_rresp[1]`` differ
