Project checks
==============

``daisy_rdo`` and its lane ``rdo_lane`` are judged by the ``signoff`` command at each level. The targets that the command does not measure are covered by the scripts in ``scripts/signoff/``. Each script prints its progress and a verdict line, and exits with a non-zero status when a check fails or when an input is missing or cannot be read. A missing report section or an unparsed line is a failure, never a pass.

Running the checks
------------------

``flow/signoff.mk`` holds one target for each check and the target ``own-checks``, which runs them all and fails if any of them fails:

.. code-block:: sh

   make -f flow/signoff.mk own-checks
   make -f flow/signoff.mk own-checks CHECK_STAGE=place

By default the checks read the routed database (``final.odb``), the final netlist (``final.v``) and the extracted SPEF of each corner (``spef/LEVEL_ss.spef`` and ``spef/LEVEL_ff.spef``) of each level under ``build/flow/LEVEL/``. With ``CHECK_STAGE=place`` they read ``place.odb`` instead. The placed levels have no netlist or SPEF of their own, so ``scripts/signoff/placed_parasitics.tcl`` writes both into ``build/checks/place/``, with wire parasitics estimated from placement. The timing scripts then print that their figures are estimates and that the clocks are ideal, because a placed layout has no clock tree. ``CHECK_THREADS`` (default 4) limits the number of tool sessions that run at once.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Target of the specification
   * - ``scan-shift-sim``
     - ``scan_shift_sim.py``
     - every scan chain of both levels shifts
   * - ``four-state-sim``
     - ``four_state_sim.sh``
     - no control output is unknown after reset
   * - ``flat-timing``
     - ``flat_timing.py``, ``flat_timing.tcl``
     - flat setup and hold over both levels, both corners and both modes
   * - ``lane-budgets``
     - ``lane_budgets.py``, ``lane_budgets.tcl``
     - lane port budgets met in all four placements
   * - ``reserved-m7``
     - ``reserved_m7.tcl``
     - no top-level routing on a reserved M7 track
   * - ``lane-obstructions``
     - ``lane_obstructions.tcl``
     - no top wire inside a lane's obstruction (no routing violation at the top)
   * - ``slvt-share``
     - ``slvt_share.tcl``
     - at most 25% SLVT cells a level
   * - ``floorplan-check``
     - ``scripts/check_floorplan.tcl``
     - lane utilization of 54% and channels of at most 12 um; every scan chain whole, each ending on a flip-flop clocked from ``clk`` through buffers alone
   * - ``clock-slew-grep``
     - none
     - no clock-path slew limit in the constraints

The target ``own-checks-cases`` runs every script on its bad input from ``tests/cases/`` and fails unless each of them is rejected with the expected message. Netlists and databases are never committed, so the bad inputs are made at test time from the good files of the chosen stage.

Scan shift
----------

``scan_shift_sim.py`` traces every chain in the scan-stitched netlist, from ``scan_out[k]`` back through buffers, inverters and the ``SI`` to ``QN`` connections of the scan flip-flops to ``scan_in[k]``. At the top it passes through the lane instance, whose chain lengths come from the lane netlist. Chain order and length are therefore read from the netlist and never typed in. The trace also fails when a chain net has two drivers, and when the ``SE`` pin of a scan flip-flop is not driven from ``scan_en`` through buffers.

The same pass proves the top's one timing exception, the setup false path from the ``scan_in`` ports in ``func``. It walks forward from every ``scan_in`` port through buffers and inverters and fails when a load is anything but a scan flip-flop's ``SI`` or a lane's ``scan_in``, and when a lane's ``scan_en`` pin is not driven from the ``scan_en`` port through buffers. The lane's own ``scan_in`` ports get the same walk. With ``scan_en`` held at 0, a ``scan_in`` port then changes no register.

The script then simulates the level in Icarus with ``scan_en`` held at 1 and every other input at a known value. It shifts a random pattern through all chains at once, for the longest chain's length plus 64 cycles, and compares ``scan_out`` with the pattern delayed by the chain's length. ``SDFHx*`` has only ``QN``, so a chain with an odd number of flip-flops and inverters inverts the pattern, and the expected value allows for it. The cell models are the kit's RVT models, copied at run time into LVT and SLVT twins. Their flip-flop outputs get 10 ps of delay, so that a flip-flop behind a deeper branch of the zero-delay clock tree still samples its neighbor's old value. SRAMs use the models in ``rtl/models/``.

.. code-block:: sh

   scripts/signoff/scan_shift_sim.py --level rdo_lane --netlist build/flow/rdo_lane/final.v
   scripts/signoff/scan_shift_sim.py --level daisy_rdo --netlist build/flow/daisy_rdo/final.v \
     --lane-netlist build/flow/rdo_lane/final.v

``--trace-only`` checks the chains' structure without simulating. The lane simulation takes about 4 minutes and the top 15 to 30.

Bad input: ``tests/cases/scan_shift_sim_se_tied_low.py`` ties the ``SE`` pin of one lane scan flip-flop to 0. The script reports ``SE is driven from 1'b0, not from scan_en`` and fails.

Bad input: ``tests/cases/scan_in_feeds_logic.py`` moves one input of a lane NAND2 gate onto ``scan_in[0]``. The script reports ``scan_in[0] reaches ... not only scan inputs`` and fails (``make -f flow/signoff.mk scan-in-fanout-case``).

Four-state reset
----------------

``four_state_sim.sh`` compiles the RTL of ``design.json`` with the macro models and the kit's cell model of ``ICGx1_ASAP7_75t_R``, and runs its own driver ``four_state_driver.sv`` in Icarus (``iverilog -g2012``). The driver holds every input at a known value from time 0, toggles ``axi_phase`` in every core cycle, and releases each reset after its minimum length: ``rst_n`` after 8 core cycles and ``s_axi_aresetn`` after 4 edges of the fabric's AXI clock. It then checks in each of 64 core cycles that none of these outputs is unknown:

* ``cmd_ready``, ``seN_ready`` and ``rateN_valid``
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``
* ``lane_idle``, ``nbr_req_valid`` and ``bin_costed`` of each lane instance

It runs once with ``axi_phase`` starting at 0 and once starting at 1.

Bad input: ``tests/cases/four_state_sim_ready_without_reset.sh`` removes the reset of the AXI slave's ready registers, and the script reports ``s_axi_awready`` unknown in the first cycles after reset.

Flat timing
-----------

``flat_timing.py`` runs ``flat_timing.tcl`` in ``sta`` for each mode (``func``, ``scan_shift``) and corner (SS with the slow cells, FF with the fast ones). Each session reads the top's netlist, links it with the lane's netlist in each of ``u_lane0`` to ``u_lane3`` (never the lane's Liberty view), reads the top's SPEF and the lane's SPEF with ``-path`` for each instance, then the top's SDC for the mode with its 5% derates. The lane's two-port SRAMs have only a typical view, so they get the lane's own 10% derate. Clocks are propagated on a routed layout. The script prints WNS and TNS of setup and hold for each mode and corner and fails on any negative slack. Path reports are written next to the logs.

Each session also runs ``report_parasitic_annotation -report_unannotated``. The check fails when a driver on a net has no parasitics, when any driver is only partially annotated, or when the report cannot be read. Driver pins without a net are counted but pass, because they have no wire to extract. On the routed design these are the outputs of the clock tree's dummy loads (``clkload*/Y``) and the top inputs that nothing reads (such as ``cmd_data[7:5]``).

The sessions read the kit's sequential views through ``held_open_gate_copy`` (``flow/held_open_gate.tcl``), which writes a run-time copy under the check's work folder with the ICG cells' falling-arc condition ``(ENA) + (!ENA * SE)`` removed, as the flow and sign-off read them. With the kit's views as they are, OpenSTA passes no rising edge through an ICG whose ``SE`` is held at 1, so in ``scan_shift``, where ``scan_en`` holds the top's row gates in ``u_nbr_store`` and the clock divider's gate so, the registers behind those gates would have no clock and their paths would go untimed while the slack still read as met. Each session therefore counts the register clock pins (``all_registers -clock_pins``) that lack a rising or a falling arrival, lists the first ten, and the check fails on any, or when the count is missing from a session's log or no register is found.

The inputs are set by ``FLAT_TOP_NETLIST``, ``FLAT_LANE_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_LANE_SPEF`` (``%corner%`` in a SPEF name is replaced by ``ss`` or ``ff``), and ``FLAT_CLOCKS`` (``propagated`` or ``ideal``). Each session takes about a minute on the placed design.

Bad input: ``tests/cases/flat_timing_heavy_top_spef.py`` multiplies every capacitance of the top's SPEF by 20. Setup in ``func`` at SS then fails. A second bad input, ``tests/cases/flat_timing_net_without_spef.py``, removes the first net with a cell driver and a cell load from the top's SPEF (target ``flat-timing-spef-case``). The script then reports ``FAIL unannotated drivers in func at SS: 1 on nets``. A third bad input is the kit's own sequential view: target ``flat-timing-gate-case`` runs ``scan_shift`` at FF with ``FLAT_GATE_VIEW=kit``, which reads the kit's files as they are, and the script must report ``FAIL unclocked registers in scan_shift at FF``.

Lane budgets
------------

``lane_budgets.py`` first runs ``scripts/check_budgets.py``, which checks that the two budgets of every port sum to at most 813 ps. It then measures each lane port path in two views:

* The top with the lane's timing view (``build/flow/rdo_lane/views/rdo_lane_ss.lib`` and ``_ff.lib``) gives the top's part at each of the four instances. For a lane input it is the arrival at the lane pin from the launch clock, and for a lane output it is the time from the lane pin to the capture clock (period less setup uncertainty less the required time at the pin). Both count from the mean clock arrival.
* The lane alone with its own constraints gives the lane's part, which is its budget less the slack on the port.

Setup parts are measured at SS and must not exceed the group's budget in ``constraints/lane_budgets.csv``. Hold parts are measured at FF and must reach the group's hold budget in the same table (on the east edge 70 ps for the top and 10 ps for the lane, on the west edge 50 and 30 ps). The script prints the worst part of each group in each placement and lists every group that misses. A lane pin that the mode holds constant is left out with a note, and so is a lane output that nothing reads at the top. The lanes' ``scan_in`` pins have no setup part at the top, since setup from the ``scan_in`` ports is a false path in ``func``, and are left out with a note too. Any other pin without a timed path fails, as does an output driven by a constant.

Bad input: ``tests/cases/lane_budgets_fork_top_100.csv`` is the budget table with the fork group's top budget cut to 100 ps. The check of the sums still passes, and the measured fork paths fail.

Reserved M7 tracks
------------------

``reserved_m7.tcl`` reads the routed top (``CHECK_ODB``, default ``build/flow/daisy_rdo/final.odb``) and checks every M7 wire and via shape of every net, special and regular, signal and supply, and every M7 pin shape. A shape fails when it overlaps the footprint of a reserved track, which is every third M7 track over the whole die. The pitch, the first track and the reserved phase come from ``flow/daisy_rdo/settings.tcl``. The script also reads the reserved track position that ``doc/specification.rst`` states and fails when the two disagree.

Bad input: ``tests/cases/reserved_m7_wire_on_track.tcl`` adds one regular 10 um M7 wire to ``scan_en`` on the reserved track nearest the middle of the die, and the script reports that wire.

Lane obstructions
-----------------

``lane_obstructions.tcl`` reads the routed top (``CHECK_ODB``, default ``build/flow/daisy_rdo/final.odb``) and fails when a wire or via shape of a top signal net overlaps an obstruction of a placed lane on the same layer. Such a shape shorts the lane's own wiring, which the lane's abstract hides from the top; the router reports it only where it gives up on it, and the check reads the shapes themselves. Each via counts with its boxes on both metal layers and its cut. The lane's pins are cut out of its obstructions (``flow/abstract_pin_cutouts.py``), so a wire that ends on a lane pin overlaps none. The SRAMs' views are the platform's, whose obstructions reach into their pins, so they are not read. The shape procedures are in ``flow/lane_obstructions.tcl``, which the top's routing stages also use: the route change, the hold change's routing and the setup change log the count, and the route repair routes every net with such a shape again (``flow/route_repair.tcl``). The script fails, as not run, on a database without signal wires or without a placed lane.

Bad input: ``tests/cases/lane_obstruction_wire.tcl`` adds a 2 um wire of ``scan_en`` in the middle of ``u_lane0``'s largest M6 obstruction (on the highest layer below M6 that has one, where the lane's view has none on M6), and the script reports ``FAIL: 1 top wire shapes of 1 nets lie inside lane obstructions``. ``make check-lane-obstructions-top-case`` (step ``top_lane_obstructions_bad_case`` of ``make test``) runs it on the top at global placement, where that wire is the top's only one; ``lane-obstructions-case`` runs it on the top of the chosen stage.

SLVT share
----------

``slvt_share.tcl`` counts the standard cells of each database, without macros, taps, fill and decaps, and the share of them whose master name ends in ``_SL``. It fails when a share is above 25%. By default it reads ``place.odb`` and ``final.odb`` of both levels, and ``CHECK_ODB`` can name other databases.

Bad input: ``tests/cases/slvt_share_swapped.tcl`` swaps every second logic cell of the lane to its SLVT twin, and the script reports a share of about 53%.

Floorplan and clock slew
------------------------

Lane utilization and the channel widths between lanes are checked by ``scripts/check_floorplan.tcl``, which the target ``floorplan-check`` runs on both levels of the chosen stage. The script also walks every signal and clock wire with the wire decoder and fails when any step of it lies above the level's top routing layer (M6 in the lane, M7 at the top).

The script follows every scan chain from ``scan_in[k]`` to ``scan_out[k]`` and fails when a chain breaks or leaves a scan flip-flop out. The last flip-flop of a chain drives ``scan_out[k]``, so it is a port register, which sign-off's ``clocks`` check holds within 47.15 ps of the registers' mean clock arrival. Behind a clock gate it would keep its gated branch, which the tree's balancing moves only as a whole, so the script fails when a chain's last flip-flop is clocked from anything but the port ``clk`` through buffers and inverters. ``make test`` runs it on the top at global placement (step ``top_floorplan``), where the top's chains are stitched, on the views of the placed lane. No test of ``make test`` measures port skew itself: that needs the top's clock tree and routing, on the lane's routed views, which only ``make flow`` and ``make signoff`` build.

Bad inputs: ``tests/cases/floorplan_west_pin_on_east_edge.tcl`` moves the lane port ``se_valid`` to the east edge, and ``make check-floorplan-case`` runs it on the lane at global placement. ``tests/cases/floorplan_lane_wire_on_m7.tcl`` adds a 10 um M7 wire to the lane's ``scan_en`` in the middle of the die, and the script reports ``FAIL: 3 signal wire shapes lie above M6``. The count is of decoder steps (the new path and its two points), not of shapes. The target ``floorplan-check-case`` runs this case on the lane of the chosen stage, and ``make check-floorplan-wire-case`` runs it on the routed lane. ``WIRE_CASE_ODB`` and ``WIRE_CASE_BUILD`` name another database and output folder for the latter. ``tests/cases/floorplan_scan_tail_gated.tcl`` moves the clock pin of the top's chain 0's last flip-flop to the output of a left-column row gate of the neighbor store, and ``make check-floorplan-top-case`` (step ``top_floorplan_bad_case`` of ``make test``) requires the script to fail on it with ``FAIL: chain 0 ends on ..., clocked from {cell ... GCLK}, not from the port clk``.

The constraints set no slew limit on clock paths (``set_max_transition -clock_path``). If one is ever added, the target ``clock-slew-grep`` fails, since such a limit must then be measured at every pin of the clock tree.

Run-B context proof
-------------------

The synthesized lane netlist has no flip-flop for ``u_front.build_run_b_ctx[8]``, so ``signoff/rdo_lane.toml`` lists it under ``[[retimed]]``, and the rtl check's random runs never change ``u_front.u_bin_emitter.held_b_ctx[8]``, which it feeds. A SymbiYosys proof shows that this is expected. The derive stage sets the run-B context to ``LASTY`` (279) plus an offset of 0, 3, 6, 10 or 20. The emitter loads ``held_b_ctx`` from it and steps it up by at most 1 for each of up to 15 run-B bins, so bit 8 stays 1.

The harness ``tests/formal/run_b_ctx.sv`` connects ``rdo_ctx_derive`` to ``rdo_bin_emitter`` as ``rdo_lane_front`` does and leaves every other input free, including ``take``. It asserts these properties, the first from the first derive load on and the others from the first ``take`` after it:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Property
   * - ``derived_range``
     - run-B context of the derive stage from 279 to 299
   * - ``held_lower``
     - ``held_b_ctx`` at least 279
   * - ``held_upper``
     - ``held_b_ctx`` plus ``held_b_length`` at most 314
   * - ``held_bit8``
     - bit 8 of ``held_b_ctx`` is 1

``tests/formal/run_b_ctx.sby`` proves them by k-induction (``smtbmc yices``, depth 20). Run it with ``make run-b-ctx-proof``, which is also a step of ``make test``. The target runs ``scripts/run_b_ctx_proof.sh``, which writes into ``build/formal_ctx8`` (``FORMAL_WORK``) and takes about 4 seconds for both tasks. The script fails on anything but a proof by k-induction, so a tool error, an undecided proof (UNKNOWN) and a time-out fail. sby stops a task after 120 s, and the script kills it after 300 s (``FORMAL_TIME_LIMIT``).

Bad input: ``tests/cases/run_b_ctx_lasty_250.sh`` writes a copy of ``rtl/lane/rdo_ctx_derive.sv`` with ``LASTY = 9'd250`` into the work folder, and the task ``lasty_250`` runs the same harness on it with ``--keep-going``. Its base case fails ``held_bit8`` at step 2, together with ``derived_range`` and ``held_lower``, and the script fails unless ``held_bit8`` is among the failed assertions.
