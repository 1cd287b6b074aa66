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
     - rate checker for one lane, with an optional second acceptable rate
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
* ``cmd_ready`` falls after every command that it takes.

A transfer in the first cycle of a reset is cleared with everything else, so that cycle is exempt. A run prints ``BENCH FAIL`` with the place of each mismatch, stops after 20 of them, and ends with ``BENCH PASS`` only when none was seen. A watchdog ends a run after 300,000 core cycles, and every wait has its own limit (an AXI access gives up after 200 AXI cycles without a response).

Scenario replay
---------------

A decision is replayed as the scenario format requires. The bench streams all of the decision's candidates into their lanes at once and waits for every rate. It then reads ``LANE_PERF`` of each lane that had a candidate and compares bits 31:16 with the candidate's costing cycles (saturated at 0xFFFF). Only then does it send the command and wait for ``cmd_ready`` to rise again. ``MASTER_LOAD`` writes the 512 states over AXI and ``MASTER_CHECK`` reads them back and compares all 32 bits.

In bursty mode a lane's driver holds ``seN_valid`` low for 1 to 7 cycles (uniformly drawn) after the first element it places once the lane's ``seN_ready`` has been seen low, that is, once the queue has been full. Otherwise it offers an element in every cycle. A gap therefore never starts from a queue that is not full. With this shape a 16-entry queue never runs dry on the workload, while shallower queues do:

.. list-table::
   :header-rows: 1

   * - ``SE_QUEUE_DEPTH``
     - ``bins_per_cycle``, gaps up to 7 cycles
     - gaps up to 12 cycles
   * - 16
     - 4.000
     - 3.990
   * - 12
     - 3.996 to 3.997
     - 3.943
   * - 8
     - 3.943 to 3.950
     - 3.788

These figures were taken with the RTL's default depth changed in a scratch copy, since the bench does not override parameters.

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
     - reserved and empty elements, both binarizations, every neighbor rule, edge field values, commit without fork, release without steps
   * - ``+test=template``
     - ``template``
     - residual template, including the diagonal neighbor, budget exhaustion and transform skip
   * - ``+test=hazard``
     - ``hazard``
     - one context back to back, one and two apart, both halves of one word, adapted states that must not outlive a release
   * - ``+test=decisions``
     - ``decisions``
     - 36 random decisions with every command combination and winner
   * - ``+test=large``
     - ``large``
     - rates above 65,536 bits, the largest unsaturated rate and saturation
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
     - fork-only and stepless command durations, release to rate of a one-bin candidate on each lane alone and on all four together
   * - ``+test=workload +seed=1``
     - ``workload``
     - the sustained workload with bursty streams, for the throughput figures and the power activity
   * - ``+test=registers``
     - own
     - ``ID``, ``STATUS``, the counters and ``CONTROL``, unmapped addresses, byte strobes, a read and a write offered together, ``LANE_PERF`` span, counters through each reset

After every core reset in ``resets`` and ``phase`` the bench replays ``smoke`` from its start, which reloads the master table, forks it and checks every rate and the master table again. The first access after each reset is offered in the first cycle in which the reset is released: the first candidate of ``smoke`` after a reset in a candidate or a neighbor update, a fork-only command after a reset in a commit, and an ``ID`` read after the others. A write cut by a reset must leave the old or the new state in the master table, and one that returned OKAY must have landed. A read cut by a core reset must return SLVERR with 0, or OKAY with the old state.

In ``axi_collide`` a write against commit and fork must leave either the committed state (write first) or the written state (command first) in the master table, and the other context of the same 64-bit word must hold its committed state. A write against a fork-only command must land in the master table, and every lane's next candidate must cost the state from before the write or after it, the same in all four lanes. A read against commit and fork must return the state from before the commit or after it.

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
