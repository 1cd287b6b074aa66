Hold buffers overfill the lane's east strip
===========================================

With the enable fixed, repair after the clock tree inserted 2,932 hold buffers, and the legalizer then failed::

   [INFO RSZ-0032] Inserted 2932 hold buffers.
   after repair: setup WNS 65.4 ps, hold WNS 10.0 ps
   [INFO DPL-0034] Detailed placement failed on the following 430 instances:
   [INFO DPL-0035]  nbr_rsp_data_in\[74\]$_DFF_P_
   [INFO DPL-0035]  u_front.u_decision_fsm.left_entry\[38\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

Most of the failed cells were port registers of the east edge and the hold buffers in front of them. Every
east port is registered inside the lane, and each input arrives 40 ps before the mean clock arrival at the fast
corner, so most of the 1,000 or so hold endpoints are in that strip. The strip east of the SRAM row was
8.64 um wide (about 350 um2), which held the 600 port registers and their buffers at placement but left no room
for hold buffers. The nearest free rows lie west of the 53 um SRAM row, beyond the legalizer's reach of 500
sites.

The strip was widened to 17.28 um (``east_logic_width``). The core size follows the cell area as before, so only
the SRAM row moved west. The lane was placed again from the floorplan.

.. list-table::
   :header-rows: 1

   * - East strip (um)
     - Hold buffers
     - Legalization
     - Setup WNS (ps)
     - Hold WNS at FF (ps)
   * - 8.64
     - 2,932
     - failed on 430 cells
     - 65.4 (before legalization)
     - 10.0 (before legalization)
   * - 17.28
     - 3,344
     - legal, 32.9 um largest move
     - 30.9
     - 6.7

Both rows are at the end of the tree stage with placement parasitics. The second row's setup and hold come from
the stage report with both corners loaded.
