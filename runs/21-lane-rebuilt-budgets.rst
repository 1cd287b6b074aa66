Run 21: the lane rebuilt on the re-split budgets
================================================

The lane was rebuilt from the frozen RTL through the whole flow, the route change included, and its LEF, Liberty
(SS, TT, FF) and GDS written from that run. What changed against run 17:

* port budgets re-split from the lane parts measured in run 18 (``doc/budgets.rst``): the lane carries 10 ps of
  the hold terms on the east edge and 30 ps on the west, instead of 40 everywhere;
* hold repair may use the kit's ``HB*xp67`` delay cells (``repair_hold`` in ``flow/common.tcl``);
* leaves of 10 flip-flops within 18 um, from 12 and 25 um, against the 66.8 ps of clock-pin slew at TT in run 18;
* routing blockages over the abstract's pin cutouts, except a corridor along each pin's track.

Stages that failed first
------------------------

* ``repair_design`` crashed after the tree, in the tree's own session (``Signal 11`` in
  ``sta::dbNetwork::findFlatDbNet``), twice, the second time with the unloaded tree buffers deleted through the
  timer. Repair now runs in a session of its own on the saved tree (``flow/cts_repair.tcl``) and ran clean.
* With the blockages at the minimum spacing from each pin, the router kept 1,409 M4 spacing markers between the
  pins and the blockages. At one pitch it still kept 416: the router reads each blockage as wide metal, which
  needs 0.072 um on M4 (``SPACINGTABLE`` of the technology LEF), and ``setEffectiveWidth`` on the blockages did not
  change that. No drawn shape is involved, since blockages are not written to the GDS, so the lane's router now
  stops after 12 iterations (``droute_end_iter``). Every one of the 416 markers in ``route_drc.rpt`` and
  ``route_eco_drc.rpt`` is of this kind (``srcs: obstruction: net:<pin>``).
* With 40 ps of hold in the lane on the west edge, the ``rate`` outputs missed hold by 7.4 ps at FF, and the
  repair added no buffer within their 190 ps setup budget (``RSZ-0064``). The west split became 50 ps at the top
  and 30 ps in the lane, and those groups share the room over both measured parts evenly (``rate`` 205 ps).
  The route change was then run again from the routed database.

Figures
-------

Flow reports with extracted parasitics, against run 17::

                                   run 21     run 17
   setup WNS at SS                 +10.6 ps   +14.5 ps
   hold WNS at FF                   -1.1 ps    +7.2 ps
   port registers from the mean    19.6 ps    31.4 ps   (SS)
   cells                           25,725     27,493
   cell area                       3,993.3    4,057.9 um2
   hold cells                      1,567      3,518
   hold cell area                  159.8      256.5 um2
   utilization (floorplan check)   59.1%      59.8%

Of the 1,567 hold cells, 1,560 are delay cells. The hold miss at FF is one scan path,
``rate_value[21]`` to the scan input of ``rate_value[22]``, which the route change could not mend (``RSZ-0064``,
-2.6 ps with the new nets estimated). Utilization stays 5.1 points over the 54% of the floorplan and outside the
check's 3-point band, so the floorplan check still fails on the lane. The whole ``signoff`` run of this lane is
run 24.
