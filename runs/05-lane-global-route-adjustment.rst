Lane global route overflow at the east strip
============================================

The first global route of the lane used the platform's layer adjustment of 0.25 on M2 to M6. After 50 extra
iterations it still had 117 overflows and stopped::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              196763         94965           48.26%             2 /  0 /  6
   M3              256123        125135           48.86%             0 /  1 /  2
   M4              208509         65218           31.28%             2 /  0 / 55
   M5              194286         23862           12.28%             0 /  1 /  7
   M6              147123         33841           23.00%             1 /  0 / 47
   Total          1002804        343021           34.21%             5 /  2 / 117
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts every overflow between x = 196 and 210 um and y = 33 and 41 um. That is the corner
of the east strip beside the last SRAM, where the east ports' nets turn west over the rows above the SRAM row.
The SRAMs block M1 to M4, so that traffic is horizontal on M4 and M6 in a 5.8 um band. Usage over the whole lane
is low, so the adjustment, not the wiring, is what fails.

The adjustment is now 0.15 on M4, M5 and M6 and stays 0.25 on M2 and M3, where the cells' pins crowd the tracks.
Global route then ended with no overflow.

.. list-table::
   :header-rows: 1

   * - Adjustment M4 to M6
     - M4 resource
     - M6 resource
     - Overflow
     - Wire length (um)
   * - 0.25
     - 208,509
     - 147,123
     - 117
     - 256,345
   * - 0.15
     - 233,310
     - 166,520
     - 0
     - 252,088
