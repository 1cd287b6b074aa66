Lane rebuilt with a 24-entry element queue
==========================================

The element queue of ``rdo_lane`` went from 16 to 24 entries (``SE_QUEUE_DEPTH``), so the lane was built again
from synthesis. The flow settings were unchanged.

Synthesis and placement reported::

   level rdo_lane stage synth
   cells 23540
   flip_flops 4912
   cell_area_um2 3231.6

   level rdo_lane stage place
   cells 23450
   cell_area_um2 3677.9
   share_SL 0.054
   worst slack max 103.2
   worst slack min -29.4

The floorplan script sizes the core from the cell area, so the lane's core grew to 215.57 x 40.50 um at the same
54% target. Placement timing is still comfortable at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Cells after placement
     - Cell area (um2)
     - Flip-flops
     - Setup WNS (ps)
   * - 16
     - 21,421
     - 3,314.7
     - 4,384
     - 116.0
   * - 24
     - 23,450
     - 3,677.9
     - 4,912
     - 103.2
