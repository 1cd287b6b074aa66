Scan enable timed at the core clock after the tree
==================================================

The first clock-tree run on the lane reported a setup slack of -1,995 ps before repair. The worst path started
at ``scan_en`` and ran through 63 buffers in series to the SE pin of a queue flip-flop::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_front.u_se_queue.entry[10][110]$_DFFE_PP_
      390.0  717.3 v input external delay
       36.3  758.9 v input2591/Y (BUFx2_ASAP7_75t_L)
       44.6  803.6 v load_slew771/Y (BUFx16f_ASAP7_75t_R)
      ...
       38.5 3147.3 v load_slew399/Y (BUFx12f_ASAP7_75t_R)
                            -1995.0   slack (VIOLATED)

The flow frees ``scan_en`` from its case analysis, so that the shift paths get hold repair along with the
functional ones. With the functional SDC this also times the enable itself at 943 ps. ``repair_design`` had
built the enable's 4,900-pin net as a chain of slew buffers, which is harmless because the enable is constant
in both the functional and the shift mode. Sign-off never times a path from it.

The flow now sets a false path from ``scan_en`` after it frees the port, in every stage that repairs timing.
The SDC files are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS before repair (ps)
     - Hold WNS before repair (ps)
   * - Enable timed
     - -1,995.0
     - -95.6
   * - False path from ``scan_en``
     - 80.5
     - -95.6
