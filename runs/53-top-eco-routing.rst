Trials 53 to 59: the top's routing after its edits on the routed database
===========================================================================

In run 52 (``runs/52-clean-make-signoff.rst``) the route change of the top stripped every signal wire and routed
the top again on its old guides and on the incremental router's guides for the changed nets. Its detailed route
had 104 markers after 15 iterations of 4 to 24 minutes, where the top's first detailed route had reached 0 in 15
iterations and 50 minutes, and run 52 was stopped there, 5 h 25 min after its start. The hold change's FF session
routes the whole top again after it, so a clean ``make signoff`` of both levels takes longer. Seven trials ran on copies
of run 52's build folder (its signed-off lane and its top's databases up to the first detailed route, commit
41cfe49), none of them a clean run. Times are wall-clock times on this machine with other trials beside them.

Trial 53: keep the wires of the nets that the edits leave alone
----------------------------------------------------------------

A route change that stripped only the wires of the nets whose pins changed and of the nets on every added, resized
or moved cell, and kept the other wires (not kept in the flow). On run 52's ``route.odb``, 4
threads:

* the repair was run 52's: 329 cells added or resized, 650 nets with changed pins. The incremental global router
  had already taken the wires off the nets that it routed again: 700 signal nets had no wire after it (39 before),
  so the stage stripped none and kept 17,403;
* with the kept nets' guides in place, the router's first iteration counted 575,859 markers at 60% of the die; it
  was stopped there;
* with the kept nets' guides set aside while the router ran, its first iteration (``-droute_end_iter 1``) ended at
  941,597 markers, with 2,430 ``checkConnectivity break`` errors on kept nets;
* a plain ``detailed_route`` on run 52's ``route.odb``, with no edit and every wire kept, stopped at 20% of its first
  iteration on ``[ERROR DRT-1231] Pin u_nbr_store.nbr_rsp_data\[60\]$_DFF_P_/SE does not have access point``, with
  and without an incremental global route before it (2 threads each).

With the wires of unchanged nets kept, the router's first iteration counted 50 to 80 times the markers that it
counts with every wire stripped (12,064 in run 52), and the cause was not found. The change was dropped. A clean
``make signoff`` with this change (``FLOW_THREADS=11``) had been started at 00:26; it was stopped at 00:59 in the lane's
detailed route and gave no figures.

Trial 54: the route change on a global route from scratch
---------------------------------------------------------

Every signal wire stripped as before, then the top routed globally from scratch, as the global route stage does
(``grt::clear_route_guides``, ``pin_access``, ``global_route -congestion_iterations 30 -allow_congestion``), then
the detailed route (8 threads):

* the repair was run 52's: extracted setup -11.2 ps at SS and hold -13.3 ps at FF, +8.5 and +10.0 ps after it;
* the detailed route went 10,917, 2,654, 2,366, 528, 254, 143, 99, 37, 37, 6, 1, 1 and 0 markers in 13 iterations
  and 48 minutes (run 52's route change on the old guides: 12,064, 3,110, 2,976, 936, 722, 514 after six; the
  first detailed route: 10,694, 2,422, 2,055, 264, 152, 91); 0 antenna violations; the stage took 54 minutes;
* the hold change's SS session that followed (14 threads) stopped in its second slew pass:
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4342/Y' and net 'net4341' ...: found
  route to 1 pins, expected 62``.

Trial 55: the top without its route change
------------------------------------------

The hold change repairs slew at SS on the extracted route and hold at FF, and the setup change repairs setup, so
trial 55 ran the hold change on run 52's first detailed route with no route change, and routed its FF session on a
global route from scratch as in trial 54 (not kept in the flow). 6 threads to the end of the hold
change, 14 after it:

* SS session: extracted setup -11.2 ps at SS (``u_nbr_store.u_above_luma.u_macro/ce_in``), hold +12.2 ps at SS;
  the slew repair added or resized 284 and then 41 cells and took the wires off 572 nets;
* scan_shift session at FF: hold -42.7 ps, 1,262 endpoints under the 24 ps target;
* FF session: 215 delay cells, 2 endpoints left; its detailed route went 11,248, 2,699, 2,750, 651, 413, 285,
  273, 252, 251, 248, 153, 45, 37, 30, 30, 29, 29, 29, 13, 13, 13, 3, 2 and 1 markers in its 24 iterations (76
  minutes); the marker left is a short of ``_09783_`` with the M4 pad of a VDD via stack (M2 rail to M5 strap at
  x = 227.35 um);
* route repair: round 1 moved ``_13269_`` 0.054 um and routed 5 nets again, 1 marker after 24 iterations, not
  saved; rounds 2 and 3 had nothing new to try;
* setup change: -9.1 ps to +4.6 ps at SS with 4 cells swapped to SLVT;
* ``signoff run signoff/daisy_rdo.toml -j 14`` (no ``--record``)::

     SIGNOFF FAIL daisy_rdo (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical, record

  ``routing``, ``lvs`` and ``drc`` (``M4.AUX.3``, two bends) fail on the one short. ``slack``: setup +6.0 ps; hold
  -23.2 ps at FF, 2 of 8,887 endpoints, ``u_master_table.write_word[11]$_DFF_P_/QN`` to
  ``u_master_table.u_lower.u_macro/wd_in[11]``. ``electrical``: 17 pins over their slew limit at SS, worst
  ``u_lane1/fork_data[122]`` at 285.8 ps against the lane pins' 100 ps. ``record`` fails because the run was made
  without ``--record``. Setup and hold at SS, clocks, IR drop (1.378%), power (220.3 mW) and the other 24 checks
  pass.

The global route from scratch in the hold change's FF session moves nets off the routes on which its SS session
repaired slew. The slew misses at the lane pins and the hold misses into the SRAM were read after that routing; where
they arose was not traced. Without the route change the top misses sign-off, so the route change stays.

Trials 56 and 57: a blockage over the supply marker
---------------------------------------------------

Trial 55's ``route_hold.odb`` and its one marker, with a routing blockage on the marker's layer over the marker,
two track pitches wider each side, while the route repair routes the signal net again (not kept in the flow):

* trial 56: from round 2, where the block-edge blockages of ``block_edge_keepout_round`` start as well: 183, 20,
  18, 18, 17, 17 markers after six iterations, stopped to free the cores;
* trial 57: from round 1 alone, 4 threads: 130, 20, 18 and 18 markers after four iterations, stopped.

The blockage brought markers of its own, which were not examined, and the change was not kept.

Trial 58: the route change on a global route from scratch, the hold change as before
------------------------------------------------------------------------------------

Trial 54's ``route.odb`` with the hold change of commit 34a3f90, whose second slew pass repairs a net that stops
``repair_net`` with RSZ-0074 after the others, on the placement estimate (10 threads; the trial ran that code before
a comment in ``flow/route_eco.tcl`` was reworded):

* SS session: extracted setup +31.5 ps and hold +21.6 ps at SS; net4341 stopped the pass with RSZ-0074 and was
  repaired on the placement estimate; ``route_slew.odb`` saved;
* scan_shift session at FF: hold -35.0 ps, 1,231 endpoints under the 24 ps target;
* FF session: hold -35.0 ps at FF in func, 212 delay cells, 2 endpoints left; every signal wire stripped and the
  top routed on the old guides and the incremental router's: 14,517, 5,078, 4,785, 2,265, 1,665, 1,375, 1,185,
  1,154 and 1,104 markers after its first nine iterations, about an hour on 10 threads, where the trial was stopped
  (trial 55, on a global route from scratch: 413 after five iterations).

Trial 59: the same edits, the hold change routed on a global route from scratch
-------------------------------------------------------------------------------

Trial 58's ``route_slew.odb`` and the lists of its SS and scan_shift sessions, the FF session with a global route
from scratch before its detailed route, 4 threads beside trial 58: the same 212 delay cells and 2 endpoints left;
11,517 markers after the first iteration (trial 58: 14,517), where the trial was stopped.

What this leaves
----------------

The top's flow since 34a3f90 is trial 54's route change (a global route from scratch before its detailed route)
followed by the hold change as it was, with the fallback of trial 58's SS session. The top's later stages and its
sign-off have not run on it, and the lane's flow is unchanged.

The hold change's full reroute is now the longest step of the top's flow: on the old guides it converges slowly
(trial 58), and on a global route from scratch it moves nets off the routes on which slew and hold were repaired
(trial 55).

A clean ``make signoff`` on it would take the lane's flow (1 h 38 min in run 52), the top's stages to its first
detailed route (1 h 28 min in run 52), the route change (54 minutes in trial 54, 8 threads), the hold change, the
route repair, the setup change, the final stage and views, and the top's sign-off (42 minutes in run 44). The hold
change's routing on the old guides did not end in trial 58's hour.
