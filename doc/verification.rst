Verification
============

The top-level testbench drives ``daisy_rdo`` only through its ports, as mode decision, the encoder core's clock unit and the AXI4-Lite fabric would. It is written from the interface specification and checks every rate, every ``LANE_PERF`` costing count, the master table, the AXI responses and the port behavior around resets. Expected rates come from the scenario files that the reference model writes into ``tests/cases`` (see ``tests/cases/FORMAT.rst``). The runs that use candidates of their own cost them with a small model inside the bench.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/daisy_rdo_tb.sv``
     - clocks, the design instance, port monitors, scenario replay and the test programs
   * - ``tb/rdo_axi_master.sv``
     - AXI4-Lite master on the fabric clock, with separate write and read channels and bus reset
   * - ``tb/rdo_se_driver.sv``
     - element stream driver for one lane, in every-cycle or bursty mode
   * - ``tb/rdo_rate_monitor.sv``
     - rate checker for one lane, with an optional second acceptable rate, or any rate for a test that judges the last rate itself
   * - ``tb/rdo_tb_pkg.sv``
     - error count, a repeatable random generator, the cost table, the state update and element words

The core clock runs at ``+period_ns`` (0.943 ns by default). The fabric's AXI clock is divided from it inside the bench, independently of the design, and ``axi_phase`` is driven high in the core cycle before each rising edge of that clock. Core-side inputs change 380 ps after a core edge. The AXI master samples the design's outputs at its own clock edge and drives its outputs 1,040 ps after that edge, which is after the next core edge. Because the AXI outputs are constrained with 1,040 ps of output delay, the bench also fails any AXI output that changes on a core edge between two fabric edges, which is what a design whose ``axi_clk`` runs one core cycle late does even where its handshakes still line up.

Every run starts with both resets asserted (``rst_n`` for 16 core cycles, ``s_axi_aresetn`` for 10 AXI cycles) and reads ``ID`` in the first AXI cycle after the AXI reset ends. The port monitors are armed from then on. They check that:

* ``seN_ready``, ``cmd_ready`` and ``rateN_valid`` are low from the second cycle of a core reset through the cycle in which ``rst_n`` rises, and that every ready rises at most 4 cycles after ``rst_n`` rises;
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the second AXI cycle of an AXI reset through the cycle in which ``s_axi_aresetn`` rises;
* no AXI address is taken after ``rst_n`` has been low for three core cycles, until it rises again;
* ``s_axi_awready`` equals ``s_axi_wready`` whenever both valid signals are high;
* no response arrives without an access outstanding, and a response is held until it is taken;
* every rate matches the next expected rate of its lane, and no rate arrives unexpected;
* a lane returns no second rate until a command has completed since its last one (a command taken in the first cycle of a core reset completes nothing);
* ``cmd_ready`` falls after every command that it takes.

The command unit also carries an assertion, which fails a run like a mismatch: a lookup grant must find its lane counted as idle. It is an immediate assertion, because Icarus Verilog, which runs the four-state simulation, takes no concurrent ones. Each check was seen to fail on a scratch copy of the RTL. With an arbiter that grants a lane again before it has seen the lane's request low, the assertion fails in ``smoke`` and ``latency``. With a grant shadow that ends two cycles after the grant, which fits ``lane_idle`` at the lane's ports but not through the top's arrival register, the grant sweep of ``latency`` fails on a rate. With a lane that leaves its wait for a command without ``cmd_done``, the rate check fails in ``latency``.

A transfer in the first cycle of a reset is cleared with everything else, so that cycle is exempt. A run prints ``BENCH FAIL`` with the place of each mismatch, stops after 20 of them, and ends with ``BENCH PASS`` only when none was seen. A watchdog ends a run after 300,000 core cycles, and every wait has its own limit (an AXI access gives up after 200 AXI cycles without a response).

Scenario replay
---------------

A decision is replayed as the scenario format requires. The bench streams all of the decision's candidates into their lanes at once and waits for every rate. It then reads ``LANE_PERF`` of each lane that had a candidate and compares bits 31:16 with the candidate's costing cycles (saturated at 0xFFFF). Only then does it send the command and wait for ``cmd_ready`` to rise again. ``MASTER_LOAD`` writes the 512 states over AXI and ``MASTER_CHECK`` reads them back and compares all 32 bits.

The workload is streamed in bursty mode. A lane's driver offers an element in every cycle until it sees the lane's ``seN_ready`` low, that is, until the queue has been full. After the next element that it places, it holds ``seN_valid`` low for a gap of 1 to 7 cycles (uniformly drawn), and then offers elements in every cycle again. A gap never starts from a queue that has not been full, and no gap is longer than 7 cycles. The other runs offer an element in every cycle.

A queue of the design's depth rides through every gap of this shape, while a shallow queue runs dry and the lane stalls inside its candidates. ``scripts/queue_depth_check.sh`` shows this. It builds the bench twice in ``build/verif/queue_depth``, on copies of the RTL in which the default of ``SE_QUEUE_DEPTH`` in ``rdo_lane`` is the design's own value and 8, runs ``+test=workload +seed=1`` on each, prints both ``bins_per_cycle`` figures and fails unless the first is 4.000 and the second is below 4.0. The copies are needed because the bench does not override parameters. The script takes about eight minutes with two build threads (``QUEUE_DEPTH_THREADS``).

.. list-table::
   :header-rows: 1

   * - ``SE_QUEUE_DEPTH``
     - ``bins_per_cycle``
   * - 24 (the design)
     - 4.000
   * - 8
     - 3.950

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Scenario
     - Covers
   * - ``+test=smoke``
     - ``smoke``
     - every element kind, a neighbor update and a master check
   * - ``+test=kinds``
     - ``kinds``
     - reserved and empty elements, both binarizations, truncated unary values 0 to 16, every neighbor rule, edge field values, commit without fork, release without steps, and every left-column entry of both trees written and read back
   * - ``+test=template``
     - ``template``
     - residual template, including the diagonal neighbor (also where the subblock between it and the coded position is uncoded and the lane holds it as a row's corner entry, with corner levels of 32 to 63), budget exhaustion and transform skip
   * - ``+test=hazard``
     - ``hazard``
     - one context back to back, one and two apart, both halves of one word, adapted states that must not outlive a release
   * - ``+test=decisions``
     - ``decisions``
     - 36 random decisions with every command combination and winner
   * - ``+test=large``
     - ``large``
     - rates above 65,536 bits, the largest unsaturated rate, saturation, sums of 2^20 bits and more (where the high part of the accumulator wraps), and every Rice escape length for each Rice parameter in both coefficient modes
   * - ``+test=axi_collide``
     - own
     - an AXI master-table access against a command offered in each core cycle from one cycle before the access to one cycle after its response: writes against commit and fork, writes against a fork-only command, reads against commit and fork
   * - ``+test=resets +seed=1``
     - ``smoke`` and own
     - each reset alone and both together, in a candidate, a commit, a fork, a neighbor update and a master-table write, at the minimum length and longer, an AXI reset while a master-table write waits for a fork, then a reset in each core cycle of a master-table write and read
   * - ``+test=phase +seed=1``
     - ``smoke`` and own
     - the same sequence with the fabric clock on the other core edges, so that every reset is released in the other phase of ``axi_phase``
   * - ``+test=latency``
     - own
     - fork-only and stepless command durations, release to rate of a one-bin candidate on each lane alone and on all four together, then the protocol cases below
   * - ``+test=workload +seed=1``
     - ``workload``
     - the sustained workload with bursty streams, for the throughput figures and the power activity
   * - ``+test=registers``
     - own
     - ``ID``, ``STATUS``, the counters and ``CONTROL``, unmapped addresses, byte strobes, a read and a write offered together, ``LANE_PERF`` span, counters through each reset

After every core reset in ``resets`` and ``phase`` the bench replays ``smoke`` from its start, which reloads the master table, forks it and checks every rate and the master table again. The first access after each reset is offered in the first cycle in which the reset is released: the first candidate of ``smoke`` after a reset in a candidate or a neighbor update, a fork-only command after a reset in a commit, and an ``ID`` read after the others. A write cut by a reset must leave the old or the new state in the master table, and one that returned OKAY must have landed. A read cut by a core reset must return SLVERR with 0, or OKAY with the old state.

In ``axi_collide`` a write against commit and fork must leave either the committed state (write first) or the written state (command first) in the master table, and the other context of the same 64-bit word must hold its committed state. A write against a fork-only command must land in the master table, and every lane's next candidate must cost the state from before the write or after it, the same in all four lanes. A read against commit and fork must return the state from before the commit or after it.

Protocol cases
--------------

The ``latency`` run ends with three cases taken from the counterexamples of the decision model, which Protocol models lists under Counterexamples, and one case for rule 7 of the specification's decision rules. Every candidate in them reads and adapts contexts 0 to 63 in order, one bin a cycle. A fork word that reached a running lane would change the state of a context before its bin reads it, so it would show in the rate, and a commit request would show in the master table.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - Stimulus
     - Pass condition
   * - Release, then fork, after reset
     - 1
     - After a core reset, with contexts 0 to 63 of the master table changed over AXI and a candidate queued in every lane, ``0x00`` and then ``0x08`` offered in the cycle in which the release completes. The case runs twice, with the release taken an even and then an odd number of cycles after the reset ends.
     - ``0x08`` is taken in the first cycle after the release completes, every rate is the rate of the forked states, and no rate arrives before the fork completes.
   * - Release alone after reset
     - 7
     - After a core reset, with contexts 0 to 63 of the master table changed over AXI and a candidate queued in every lane, ``0x00`` alone, then 150 cycles later ``0x08``. The case runs twice, with the release taken an even and then an odd number of cycles after the reset ends.
     - No rate arrives between the release and the end of the fork, and every rate is the rate of the forked states.
   * - Command at a lookup grant
     - 3
     - Every lane waits with a candidate queued while a commit without fork (``0x04``) runs. The swept command, ``0x08`` and then ``0x0C`` naming each lane in turn, is offered 0 to 13 cycles after the commit completes, one offset per decision.
     - Each rate is the model's rate for the lane's states from before the command or from after it. A lane on the old states returns its rate before the command completes, and a lane on the new states after it. The number of lanes on the old states never falls as the offset grows, and it is 0 at offset 0 and 4 at offset 13. Contexts 0 to 63 of the master table then hold the states that the order shown by the rates gives.
   * - Release while lane 0 runs, then commit
     - 6
     - ``0x00`` offered while lane 0 runs a candidate, then a commit naming lane 0 (``0x04``).
     - The release is taken before lane 0's rate and completes no earlier than it, and contexts 0 to 65 of the master table equal lane 0's merged states.

The release-alone case was added when the mutant ``forked`` inverted in ``u_lane3`` (``rdo_lane_core``) survived the other cases. A scratch copy whose ``forked`` flag flips in every cycle shows the failure that it stands for. The lane takes a release for its fork in one of the two phases after a reset. In the first case the fork-only command is taken in the next cycle and holds back that lane's lookup until the fork has completed, so only a release that stands alone shows it. The case fails on that copy in its second round, and the mutant is caught.

The grant cycle is not seen at the ports, so the sweep finds it from the rates. Because the count of lanes on the old states goes from 0 to 4, the sweep holds the cycle of each lane's grant and the four cycles after it. Before the sweep, contexts 0 to 63 are given rate index 0, whose fast update moves a state far enough in one bin that the rates before and after a command always differ. A lane that started before a fork-only command runs one more candidate after it, so that every lane again waits for the next command with its header queued.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Meaning
   * - ``FIGURE bins_per_cycle``
     - workload
     - for each lane, costing cycles over span (both from ``LANE_PERF``) summed over its candidates of 256 bins or more, then summed over the four lanes
   * - ``FIGURE raw_bins_per_cycle``
     - workload
     - all bins of the workload, bypass bins singly, over the core cycles from the first element taken to the last rate
   * - ``FIGURE cycles``
     - workload
     - those core cycles
   * - ``FIGURE fork_command_cycles``
     - latency
     - cycles in which ``cmd_ready`` is low for a fork-only command; at most 138
   * - ``FIGURE null_command_cycles``
     - latency
     - the same for a command without steps; at most 4
   * - ``FIGURE lookup_start_cycles``
     - latency
     - cycles from ``cmd_ready`` rising to the rate of a one-bin candidate on one lane alone, worst lane; at most 24
   * - ``FIGURE lookup_start_four_cycles``
     - latency
     - the same with all four lanes starting together; each lane at most 3 more than alone

The bench prints ``bins_per_cycle`` and does not judge it. The goal of at least 4.0 is held by the sign-off configuration.

Coverage and mutants
--------------------

The sign-off coverage and mutant checks run the same twelve runs. Both levels reach every line and branch, so no exclusion is listed. The lane level runs the lane where it stands in the top, through all four instances. The figures below are from ``signoff run -j 2 ... --only lock,design,bench,coverage,mutants`` at each level on commit 04b4744, which registers ``lane_idle`` on arrival in the command unit.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``daisy_rdo``
     - 1194 of 1194
     - 592 of 592
     - 29 of 30
     - 20 of 20
   * - ``rdo_lane``
     - 831 of 831
     - 403 of 403
     - 29 of 30
     - 18 of 20

These survivors remain. None of them was seen to change a port, and the reasons below suggest that none can, although the proofs did not settle them:

* ``rdo_cmd_unit``, ``fork_next`` without ``~commit_next``. A command with commit and fork then also starts a fork together with the commit. The commit reads each lane word about two cycles before the early fork writes it, and the real fork that follows rewrites every word, so nothing changes at the ports.
* ``rdo_decision_fsm``, the ``state == RUN && nbr_rsp_valid`` term of ``neighbors_valid`` stuck at 0 or inverted. In every run the first element reaches the decode stage only after the lookup response, so the term that lets it pass in the response cycle is not needed, and every rate and latency stays the same.
* ``rdo_lane``, reset value of the ``lane_idle`` output register. It changes ``lane_idle`` only while the lane is in reset, which ends one cycle after the top's. The command unit's arrival register takes that value once, at the first edge after its own reset, and holds it for one cycle. No command taken after the reset can wait for the lanes that early, so only a ``STATUS`` read in exactly that cycle could show it, and the bench makes none.

A mutant run of ``daisy_rdo`` takes 7 to 10 minutes on four cores and 16 to 18 minutes on two. One of ``rdo_lane`` takes about 5 minutes on four cores and 7 to 10 minutes on two.

Running the bench
-----------------

Build the bench from the repository root with Verilator, using at most two threads:

.. code-block:: sh

   verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
     --top-module daisy_rdo_tb -Mdir build/bench \
     tb/rdo_tb_pkg.sv tb/rdo_se_driver.sv tb/rdo_rate_monitor.sv tb/rdo_axi_master.sv tb/daisy_rdo_tb.sv \
     rtl/common/*.sv rtl/models/*.sv rtl/lane/*.sv rtl/top/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

The last file supplies the model of the clock-gate cell. Run each test from the repository root, since the scenario files are read from ``tests/cases``:

.. code-block:: sh

   build/bench/Vdaisy_rdo_tb +test=smoke +period_ns=0.943

The build takes about two and a half minutes. All twelve runs together take 12 to 20 seconds.

A few plusargs help when you chase a failure. ``+case=NAME`` replays ``tests/cases/NAME.mem`` in a replay run, ``+burst=0`` or ``+burst=1`` forces the stream shape, ``+gap=N`` sets the longest gap of the bursty shape, ``+error_limit=N`` lets a run go on past 20 mismatches, and ``+seed=N`` changes the random gaps, candidate values and reset offsets. A missing scenario file fails the run with ``BENCH FAIL: missing case``.

What is not covered
-------------------

* Scan shift. ``scan_en`` is held at 0 and ``scan_in`` at 0.
* Unknown values. Verilator simulates two states, so the bench cannot see an X on a control output. The four-state simulation after reset covers that.
* Behavior before the power-up reset has acted. The monitors are armed when ``rst_n`` first rises.
* More than one outstanding AXI access. The master offers at most one write and one read at a time, and unaligned addresses are never offered.
* ``STATUS`` bit 5 set. Only one AXI access is handled at a time, so the bench never reads ``STATUS`` while a master-table access is in progress.
* The lane ports inside the top (``bin_costed``, ``cu_record``, the fork, commit and lookup handshakes), which are seen only through rates, ``LANE_PERF`` and the master table.
* A lookup of a neighbor entry that was never written, whose value the specification leaves unknown.
* Other values of ``SE_QUEUE_DEPTH`` in the regular runs, since the bench does not override parameters.
