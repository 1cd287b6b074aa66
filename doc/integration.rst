Integration
===========

``daisy_rdo`` is delivered as a hard block of 321.84 x 200.88 um for the encoder core. It contains four placements of the hardened lane ``rdo_lane`` (``u_lane0`` to ``u_lane3``), the top's own logic and four SRAMs, and it routes signals on M1 to M7 and power on M8 and M9. This page tells you what you receive, how it was built and checked, and what you must provide around the block. The ports and their behaviour are specified in ``doc/interface.rst`` and the structure in ``doc/specification.rst``.

Run 85 is the latest clean ``make signoff`` (``runs/85-clean-make-signoff.rst``, commit ef57558). The lane passes ``signoff`` in it (SIGNOFF PASS; its figures equal run 52's: 56.4% utilization, 47.1 mW at TT), the top does not (SIGNOFF FAIL on hold at FF, on the slew at the clock tree's root and on port skew; 220.4 mW at TT), and the own checks of flat timing and of the lane port budgets fail (see Estimates and open items), so the design is not signed off. The last layout that passed ``signoff`` at both levels is run 84's (``runs/84-clean-make-signoff.rst``, commit 97f4677). Release 1.0 rests on run 44 (``runs/44-clean-make-signoff.rst``, ``doc/release-1.0.rst``). The hand-off figures below were not measured again from runs 82 to 85 and stay those of the runs that they name. Each figure below names the run that measured it: run 44 (whose lane figures equal those of runs 38 to 42), 41, 40 or 39 where it is named, and otherwise run 33 for the lane from a clean checkout and run 34 for the top (on the lane of run 27).

Hand-off views
--------------

``make flow`` ends by building every view. Once both levels are laid out, you rebuild the views alone with:

.. code-block:: sh

   make -f flow/flow.mk views

The target first checks that the views come from the final databases of one run. The lane's timing views must have been written from its ``final.odb``, and every SPEF, GDS and view must be newer than the database it was made from. The top's ``final.odb`` must be newer than the lane abstract that it was laid out on, and the top's GDS newer than the lane's GDS that it merges. The target stops at the first file that breaks this. It then writes each timing view in an OpenROAD session of its own, one corner or mode a session, and collects the files in ``build/handoff/rdo_lane`` and ``build/handoff/daisy_rdo`` with a ``SHA256SUMS`` list. Only ``views`` writes that folder, and it empties it first.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Corner or mode
     - Checked by
   * - ``daisy_rdo.gds``
     - ``top-final``: the final DEF streamed with the cell and SRAM layouts and the lane's ``final.gds`` merged into each lane placement
     - none
     - ``drc`` and ``lvs`` of the top's ``signoff`` run
   * - ``rdo_lane.gds``
     - ``lane-final``: the lane's final DEF streamed with the cell layouts
     - none
     - ``drc`` and ``lvs`` of the lane's ``signoff`` run
   * - ``rdo_lane.lef``
     - ``lane-views``: ``write_abstract_lef`` on the lane's ``final.odb``, then ``flow/abstract_pin_cutouts.py``, which opens each signal pin in its layer's obstruction and puts back every shape of the lane's routed DEF that lies in the opening of another net's pin (on M6 the lane runs some pin wires on the tracks between other pins at its east edge)
     - none
     - ``macros`` of the top's ``signoff`` run
   * - ``rdo_lane_ss.lib``, ``rdo_lane_tt.lib``, ``rdo_lane_ff.lib``
     - ``lane-views``: ``write_timing_model`` on the lane's ``final.odb`` with its extracted SPEF and propagated clock
     - SS, TT, FF, mode ``func``
     - ``slack`` and ``clocks`` of the top's ``signoff`` run, which time the lanes through these views, and ``flat-timing``, which times the same paths on the lane netlist instead
   * - ``rdo_lane_ss.insertion``, ``daisy_rdo_ss.insertion``
     - ``lane-views`` and ``views``: the mean clock arrival at the level's registers at SS, from the clock pin, in the same session as the SS Liberty file
     - SS, mode ``func``
     - the lane's is what the top's tree balances each lane ``clk`` pin on (``flow/cts.tcl``); ``flat-timing`` shows whether both levels then share one mean
   * - ``daisy_rdo.lef``, ``daisy_rdo_ss.lib``, ``daisy_rdo_tt.lib``, ``daisy_rdo_ff.lib``
     - ``views``: ``flow/views.tcl`` on the top's ``final.odb``, with the lane views of the same corner
     - SS, TT, FF, mode ``func``
     - not checked
   * - ``rdo_lane.v``, ``daisy_rdo.v``
     - ``final`` and ``rename_nets`` of each level, scan chains stitched; the top instantiates ``rdo_lane`` as a module of its own
     - none
     - ``lvs``, ``equiv`` and ``gatesim`` of each level's ``signoff`` run, and ``scan-shift-sim``
   * - ``rdo_lane_ss.spef`` to ``rdo_lane_ff.spef``, ``daisy_rdo_ss.spef`` to ``daisy_rdo_ff.spef``
     - ``flow/parasitics.tcl`` on each level's ``final.odb``
     - SS, TT, FF
     - the flow's final timing reports, and ``flat-timing``, which reads the top's SPEF with the lane's under each placement
   * - ``rdo_lane.func.sdc``, ``rdo_lane.scan_shift.sdc``, ``daisy_rdo.func.sdc``, ``daisy_rdo.scan_shift.sdc``
     - ``flow/handoff_sdc.tcl``: the mode's SDC from ``constraints/`` read on the final database and written back with ``write_sdc``
     - ``func``, ``scan_shift``
     - the source SDCs are the ones that ``signoff`` and the flow time with; the written files are not read back by any check

The kit has one set of extraction rules, so the three SPEF files of a level carry the same parasitics and differ only in name. The cell delays of each corner come from the kit's libraries for that corner (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C).

The lane's timing views give each input one setup and one hold value, taken with a BUFx2 at the port, so ``flow/views.tcl`` adds a slew limit of 100 ps to every data input of the lane's Liberty files (the clock pin keeps none). The top's repair meets that limit at every lane pin and sign-off's ``electrical`` check holds it; a design that places the lane elsewhere must keep it too.

Every SRAM in the design has only a typical timing view, which serves every corner with a doubled derate (10% instead of 5%). The lane's Liberty views, the top's Liberty views and every slack of paths into or out of an SRAM are therefore estimates.

The port delays of the source SDCs are set against the register nearest the level's mean clock arrival. The written SDCs resolve that into ``-reference_pin`` on one register clock pin of the hand-off netlist, chosen at SS, so you must read them with that netlist. The lane's functional SDC carries the lane port budgets of ``constraints/lane_budgets.csv``, derived in ``doc/budgets.rst``.

Pin plan
~~~~~~~~

``doc/pin_plan.csv`` lists every die port and every lane pin with its side, layer, center and port group, and with the port delays and budget shares that the functional SDCs give it. You regenerate it from the final databases with:

.. code-block:: sh

   make -f flow/flow.mk pin-plan

``scripts/pin_plan.tcl`` reads ``build/flow/daisy_rdo/final.odb`` and ``build/flow/rdo_lane/final.odb`` (``PIN_PLAN_TOP`` and ``PIN_PLAN_LANE`` name other databases, and ``PIN_PLAN_LANE`` also takes the lane LEF). It fails, and writes no table, when a pin belongs to no group, has no shape or lies on no edge. ``make -f flow/flow.mk pin-plan-case`` shows that: ``tests/cases/pin_plan_lane_pins_broken.tcl`` renames the lane pin ``lane_idle`` and removes the shape of ``cmd_done``, and the script reports both.

Outline and placement
---------------------

The block is a 1.6:1 rectangle. Mode decision abuts its west edge and the AXI4-Lite fabric reaches its south edge. The four lanes are placed R0 in a column along the west edge, lane 0 at the north, behind a column of the top's port buffers. The top's strip with the master table SRAMs, the neighbor SRAMs and the AXI slave lies east of the lanes.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower-left corner (um)
     - Size (um)
   * - die ``daisy_rdo``
     - (0, 0)
     - 321.84 x 200.88
   * - ``u_lane0``
     - (6.912, 156.672)
     - 218.16 x 42.66
   * - ``u_lane1``
     - (6.912, 104.832)
     - 218.16 x 42.66
   * - ``u_lane2``
     - (6.912, 52.992)
     - 218.16 x 42.66
   * - ``u_lane3``
     - (6.912, 1.152)
     - 218.16 x 42.66

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Neighbor
   * - west
     - ``seN_valid``, ``seN_ready``, ``seN_data``, ``rateN_valid``, ``rateN_value``, each opposite its lane's pins
     - 364
     - M4
     - mode decision
   * - west
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``, in the channel between ``u_lane1`` and ``u_lane2``
     - 10
     - M4
     - mode decision
   * - south
     - ``clk``, ``rst_n``, ``axi_phase``, ``s_axi_aresetn``, the AXI4-Lite slave, ``scan_en``, ``scan_in``, ``scan_out``, in that order from west to east, east of the lanes
     - 135
     - M5
     - AXI4-Lite fabric and the test controller
   * - whole die
     - ``VDD``, ``VSS`` straps
     - 2
     - M9
     - the encoder core's power grid

The exact position of every port is in ``doc/pin_plan.csv``.

Reserved M7 tracks
------------------

The encoder core reserves every third M7 track over the whole block for its frame-store fabric. M7 is vertical with a pitch of 0.064 um, and track i lies at x = 0.016 + 0.064 i um (``m7_offset`` and ``m7_pitch`` in ``flow/daisy_rdo/settings.tcl``). Track i is reserved when i mod 3 equals ``m7_reserved_phase``, which is 2, so the reserved tracks lie at x = 0.144 + 0.192 k um in the block's frame.

The phase must match the encoder core's fabric grid once the block is placed. You must place the block with its M7 tracks on the encoder core's M7 grid, at an x offset that is a multiple of 0.064 um. At a multiple of 0.192 um the reserved phase stays 2. At any other offset, or if the fabric reserves another phase, ``m7_reserved_phase`` (and the specification's statement of it) must change and the top must be rebuilt.

The top's M7 track grid leaves out the reserved tracks, and it uses no horizontal M7. Its M7 power straps are 0.032 um wide on the first two tracks of a group of three (VSS on the first, VDD on the second), every 4.608 um over the whole die and every 0.576 um over the lanes. ``flow/daisy_rdo/pdn.tcl`` stops when a power strap lies off the free tracks. The lanes have no M7. ``flow/final.tcl`` stops the flow when a signal wire lies on a reserved track, and ``make -f flow/signoff.mk reserved-m7`` checks every M7 shape of the final database. On the top of run 34 it read 96,710 M7 shapes (1,678 signal wires on 18,619 routed nets, 3,362 power wires and every power via) and found none on a reserved track.

Power
-----

The lanes have M1 and M2 rails, M5 and M6 straps and their supply pins on M6. The top has the same grid in its own area and M8 and M9 straps over the whole die, which connect to the lane pins through M7. The block's supply pins are the M9 straps, 32 for each net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VSS to VDD spacing (um)
     - Pitch (um)
     - Centers (um)
   * - M8
     - horizontal
     - 0.8
     - 0.45
     - 2.5
     - VSS y = 2.08 + 2.5 k, VDD y = 3.33 + 2.5 k
   * - M9
     - vertical
     - 1.6
     - 0.8
     - 10.0
     - VSS x = 5.08 + 10 k, VDD x = 7.48 + 10 k

The straps are built by ``flow/daisy_rdo/pdn.tcl`` (M8 at an offset of 1.0 um and M9 at 4.0 um from the core edge). Each lane draws about 70 mA, which reaches its M6 pins through M7, so M8 repeats every 2.5 um and M7 is dense over the lanes. With M8 and M9 every 20 um the drop was 10.1% (run 26). The encoder core must feed VDD and VSS on the M9 straps. The specification plans its feed points on a 40 um grid (VDD at x = 18.4 + 40 i um, VSS at x = 38.4 + 40 i um, y = 19.0 + 40 j um). Note that these x positions do not lie on the M9 straps, so you must move each feed point onto the nearest strap of its net.

The static IR-drop limit of 3% of the supply is split between the levels, because a lane cell sees the top's drop at the lane's M6 pins plus the lane's own drop. The ``ir`` check feeds the top over all of its M9 pins and takes each lane's current in at the centres of the lane's M6 pin shapes, which is harsher than the lane's real, spread-out load.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - top (M9 feed to lane pins and top cells)
     - 2.5%
     - 1.455% on VDD, 1.232% on VSS (run 44, as in run 41; run 40: 1.455%, 1.23%)
   * - lane (M6 pins to its cells)
     - 0.5%
     - 0.207% on VDD, 0.207% on VSS (run 44, the same as runs 39 to 42)
   * - sum
     - 3.0%
     - 1.662% on VDD

Power consumption
~~~~~~~~~~~~~~~~~

The ``power`` check of ``signoff`` gives one figure a level, at TT (0.70 V, 25 C), with the switching activity of the
bench's sustained workload (``test=workload``, seed 1, 36.47 us at 943 ps) on the routed netlist with the sign-off
parasitics. It reports no other corner. The activity comes from a run without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - Part
     - ``rdo_lane`` (mW)
     - ``daisy_rdo`` (mW)
   * - standard cells (clock tree included)
     - 14.4
     - 4.9
   * - SRAMs, from their models' Liberty power
     - 23.3 (4 ``fakeregfile_128x64``)
     - 11.9 (2 ``fakeram7_128x64``, 2 ``fakeram7_2048x39``)
   * - SRAMs, the specification's figures added by the check
     - 12.0 (4 x 3)
     - 15.0 (2 x 2.5 + 2 x 5)
   * - lanes
     - none
     - 199.0 (4 x 49.7)
   * - total
     - **49.7**
     - **230.8**

The figures are from run 44: the totals are the figure ``power_mw`` of each level's ``build/signoff/<level>/report.json``,
and the split between cells and SRAMs is summed from the check's ``power/instances.tsv``. The check adds the
specification's power of each SRAM (3 mW a two-port, 2.5 mW a single-port 128x64 and 5 mW a 2048x39, in ``[power]``
of the limits) to what the SRAM models' Liberty gives, so the SRAM share is counted from both and is an estimate:
every SRAM model is a stand-in. Leakage, the SRAMs' included, is 0.55 mW a lane and 0.55 mW in the top's own cells and
SRAMs at TT. No power figure at SS or FF was run.

Clocks
------

The block has one clock port, ``clk`` on the south edge. The top builds one tree from it to its own registers, the clock pins of its four SRAMs, the AXI divider's clock gate and the ``clk`` pins of the four lanes, which stand in the middle of each lane's east edge. Each lane builds its own tree, and the top reaches each lane ``clk`` pin earlier by the lane's insertion delay, so that the registers of both levels share one mean clock arrival.

A BUFx12 of the top's tree stands beside each lane's ``clk`` pin and drives it alone (``clock_block_drive_<n>``, ``flow/cts.tcl``). The lane's clock wire runs 26.4 fF from its ``clk`` pin to its root clock buffer, and the lane's Liberty views lump that wire at the pin (27.56 fF at SS): driven by a weak cell, the views read the clock at the pin later than flat timing of both netlists does (28 ps with a BUFx2 in run 39). With the BUFx12 the slew at the pin is about 40 ps, but the gap between the views and flat timing on lane-to-top hold paths stayed (31 ps at SS in run 40, now in the lane's own part). The hold change's SS target of 40 ps behind the lanes' outputs allows for it (run 41: flat hold +15.2 ps at SS), and flat timing remains the check of those paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Insertion delay at SS, TT, FF
   * - ``core_clk``
     - ``clk``
     - 943 ps
     - ``func``
     - mean 625.0 ps at SS, 455.2 ps at TT, 361.0 ps at FF (run 44, as in run 41; run 40: 625.3, 455.5, 361.3 ps)
   * - ``axi_clk``
     - ``clk`` through the divider's clock gate
     - 1,886 ps
     - ``func``
     - mean 613.0 ps at SS, 448.4 ps at TT, 357.2 ps at FF (run 44, as in run 41; run 40: 614.2, 449.3, 358.0 ps)
   * - lane ``core_clk``
     - lane ``clk`` pin
     - 943 ps
     - ``func``
     - mean 363.7 ps at SS, 263.7 ps at TT, 210.8 ps at FF (runs 39 and 40, the same lane); 232.2 to 325.2 ps at SS, 180.9 to 257.5 ps at TT, 151.1 to 220.1 ps at FF (run 33)
   * - ``scan_clk``
     - ``clk``
     - 10 ns
     - ``scan_shift``
     - the tree of ``core_clk``

The lane's insertion delays are printed by ``report_clock_latency`` in ``build/flow/rdo_lane/logs/views_<corner>.log``, and the top's means by the ``clocks`` check of its ``signoff`` run (``clock_arrival_*`` figures in ``report.json``). Every clock has 30 ps of setup and 10 ps of hold uncertainty and 5% OCV.

``axi_clk`` is made inside the block from ``clk``, so your fabric's AXI clock must be derived from the same core clock at half its rate, without a synchronizer between them. ``axi_phase`` tells the block the fabric clock's phase: you drive it high in the core cycle before each rising edge of the fabric's AXI clock, so it toggles in every core cycle. It is sampled on ``core_clk`` with an input delay of at most 380 ps and at least 0 ps, and ``axi_clk`` then rises on the same core edges as the fabric's clock. The AXI4-Lite ports, ``s_axi_aresetn`` included, are timed against ``axi_clk`` with 1,040 ps each way outside the block.

In scan shift the same port carries ``scan_clk`` at 10 ns, and with ``scan_en`` at 1 the divider's gate passes every edge of it, so the AXI registers shift at the same rate as the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (ps)
     - Output delay (ps)
   * - ``seN_*``, ``rateN_*``, ``cmd_*``, ``axi_phase``, ``rst_n``, ``scan_*``
     - ``func``
     - 0 to 380
     - 0 to 420
   * - ``s_axi_*``
     - ``func``
     - 0 to 1,040
     - 0 to 1,040
   * - every port but ``clk``
     - ``scan_shift``
     - 0 to 3,000
     - 0 to 3,000

The delays count from the mean clock arrival at the block's registers.

Resets
------

Both resets are active low and synchronous. ``rst_n`` is registered at the boundary on ``clk`` and ``s_axi_aresetn`` on ``axi_clk``. Memories are not reset, so the master table, the neighbor store and the lanes' snapshots keep their contents through either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ready again
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the control state of the core domain: the lanes (queues, pipelines, dirty vectors, decision state), the command unit, the commit and fork paths, the neighbor arbiter and the counters. Data registers are not reset, so ``cu_record`` keeps its value, unknown after power-up, until the lane starts its next candidate.
     - ``seN_ready`` and ``cmd_ready`` at most 4 cycles of ``clk`` after ``rst_n`` rises
   * - ``s_axi_aresetn``
     - 4 cycles of ``axi_clk`` (8 cycles of ``clk``)
     - the AXI slave: handshake state, outstanding responses and the AXI side of the request to the core domain
     - an access is taken at most 2 cycles of ``axi_clk`` after ``s_axi_aresetn`` rises and at most 4 cycles of ``clk`` after ``rst_n`` rises

The AXI slave takes no transfer while the core domain is in reset. After a core reset every lane waits for a fork, so mode decision must send a command with the fork bit before the first candidate. ``axi_clk`` keeps running through both resets.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge, all shifted by ``scan_clk`` with ``scan_en`` at 1. Top chain k passes through chain k mod 2 of lane k / 2 (rounded down), so chains 0 and 1 pass through ``u_lane0``, and it holds one share of the top's own scan flip-flops. Inside a lane, each of its two chains runs from its ``scan_in`` pin west along a horizontal slice of the lane and back east to its ``scan_out`` pin. ``flow/scan_stitch.tcl`` sets the order of the top's flip-flops on each chain and prints each chain's make-up in ``build/flow/daisy_rdo/logs/global_place.log``. The last flip-flop of each top chain drives ``scan_out[k]`` and is therefore a port register, so it is taken from the core clock's own net, not from behind a clock gate: where a chain's run ends on a gated flip-flop, the nearest flip-flop on the core clock's net is moved to its end from wherever it stood, and chains can differ in length by a few flip-flops. The figures below are from run 33's placement, which runs 30, 31 and 34 share in make-up.

.. list-table::
   :header-rows: 1

   * - Chain
     - Lane chain
     - Flip-flops in the top
     - Flip-flops in the lane
     - Length
   * - 0, 1
     - ``u_lane0`` chain 0, 1
     - 462 each
     - 2,452 each
     - 2,914 each
   * - 2, 3
     - ``u_lane1`` chain 0, 1
     - 462 each
     - 2,452 each
     - 2,914 each
   * - 4, 5
     - ``u_lane2`` chain 0, 1
     - 462 each
     - 2,452 each
     - 2,914 each
   * - 6, 7
     - ``u_lane3`` chain 0, 1
     - 462 each
     - 2,452 each
     - 2,914 each

In run 16 (the top of run 14 with the lane of run 15) every top chain held 2,914 flip-flops, 462 of them in the top and 2,452 in the lane, and none inverted its data. ``make -f flow/signoff.mk scan-shift-sim`` traces each chain in the netlists and shifts patterns through it, so the lengths of the hand-off netlists are in its report.

``scan_en`` is held constant in both modes (0 in ``func``, 1 in ``scan_shift``), so no path from it is timed. You must change it only while ``clk`` is stopped, or give it a full shift period to settle before the next edge. Only shift has a mode of its own, since the capture paths are the functional paths that ``func`` times.

Estimates and open items
------------------------

* Every SRAM has only a typical timing view. The timing of every path into or out of an SRAM, and the Liberty views of both levels, are estimates.
* The phase of the reserved M7 tracks is set in the top's settings and has not been checked against the encoder core's fabric grid.
* The feed points planned by the specification do not lie on the built M9 straps, and the top's IR drop has not been analysed with the encoder core's actual feed points.
* The written SDCs and the top's Liberty and LEF views are not read back by any check.
* No path from ``scan_en`` is timed in either mode.
* The lane's Liberty views give each output one clock-to-output arc, taken from the lane's late path, and the top's early derate of 0.95 is all that shortens it for hold. Against flat timing of both netlists, hold on lane-to-top paths read about 16 ps better on the views at FF (run 34) and 27.6 to 31.6 ps better at SS (run 40). The top's hold change therefore aims 18 ps higher at FF at the endpoints behind lane outputs, and at 40 ps at SS (``eco_block_output_hold_target_ss``, since run 41), and flat timing (``make -f flow/signoff.mk flat-timing``) is the check that covers those paths. In runs 41, 42 and 44 it met setup and hold in both modes at SS and FF (``runs/44-flat-timing.rst``).
* The lane's port budgets are timed from a register's clock pin near the mean arrival (``-reference_pin``). Sign-off derates that pin's latency like any clock path and the flow's timer does not, so a lane port path reads about 10.4 ps worse for hold at FF at sign-off than in the flow (run 37). The lane's hold touch-up stage (``flow/hold_touchup.tcl``) allows for it; a top that is timed on the lane's views meets the same derate in its own sign-off.
* The register that ``at_mean_arrival`` takes as that reference depends on the parasitics loaded when the SDC is read. Up to commit 4e17879 the flow read the SDC before them, and in run 48 (a clean ``make signoff`` on 4e17879) the lane was repaired against another register than sign-off's and failed sign-off on its port paths by 15.1 ps of setup and 16.1 ps of hold (``runs/48-clean-make-signoff.rst``). Since commit e42946d every flow session on a built tree reads the SDC after its parasitics. If you time these SDCs in a session of your own, read the SPEF first.
* Open items of run 85, the latest clean ``make signoff``, as ``signoff/pending`` lists them:

  * the top's ``signoff``: hold -1.0 ps at FF at ``u_lane2/nbr_rsp_data[24]``; ``clkbuf_0_clk/A`` 331.2 ps at SS against 320 ps, on the ``clk`` port net, which runs unbuffered from the port to the tree's root; port skew 50.5 ps at SS against 47.15 ps;
  * flat timing: hold -15.0 ps at FF on 7 paths from the top into ``u_lane2``'s input registers, which the lane views read up to 14 ps better;
  * the lane budget check: 49 group placements outside their split, 45 of them hold parts of the top (worst -23.5 ps against 70 ps) and 4 ``scan_input`` placements without a setup path; no setup part of the top is over its split.

* The top's routing around the lanes' east edges, where each lane has 449 M6 and 535 M4 pins along its 42.66 um edge, is where the hold change's routing leaves its last markers: in run 82, two M6 shorts of ``commit_data[262]`` with ``u_lane2``'s obstruction, which the route repair's first round removed (``flow/route_repair.tcl``); in runs 84 and 85 it left none. The own check ``lane-obstructions`` fails on any top wire inside a lane's obstruction.
