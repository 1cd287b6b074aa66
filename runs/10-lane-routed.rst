Lane routed to GDS with a hold miss at the east ports
=====================================================

The lane was routed from the tree stage (see run 08) on 7 threads. Detailed routing went from 12,758 violations
after the first pass to none::

   [INFO DRT-0199]   Number of violations = 12758.
   [INFO DRT-0199]   Number of violations = 2846.
   [INFO DRT-0199]   Number of violations = 2272.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations after detailed route: 0

Fill, the final database, the DEF, the netlist, the GDS and the views followed. The stage reports, one corner a
session with extracted parasitics, gave::

   func SS        setup_wns_ps -3.6    setup_tns_ps -3.6    hold_wns_ps 7.9
   func FF        setup_wns_ps 205.8   hold_wns_ps -28.6    hold_tns_ps -614.7
   scan_shift FF  setup_wns_ps 6748.2  hold_wns_ps -28.6    hold_tns_ps -528.9

The hold misses end at the east port registers (``cu_record``, ``nbr_req_data``), which the tree clocks about
30 ps after the lane's mean. The lane's clock enters at the north-east corner and the tree builder starts its
H-tree at the centre of the sinks, so the east edge is the last one reached (skew 108.6 ps at the slow corner in
the view session). Repair at the tree stage held them with placement parasitics only, and the repair at global
route was left out in this run. The one setup miss (commit_valid_in to a dirty-vector read register) is 3.6 ps.

The next run needs the repair at global route back without the legalizer's spread (run 08), or an ECO hold
repair on the routed database, and a clock entry in the middle of the east edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow or DRC
     - Cells
     - Area (um2)
   * - tree
     - 30.9
     - 6.7
     - n/a
     - 27,236
     - 3,936.0
   * - global route
     - -5.0
     - -36.6
     - 0 overflow
     - 27,236
     - 3,936.0
   * - final
     - -3.6
     - -28.6
     - 0 violations
     - 27,236
     - 3,936.0
