Specification
=============

daisy-rdo estimates the CABAC rate of mode-decision candidates for one VVC encoder core. Four identical lanes each take the syntax elements of one candidate on a 64-bit valid/ready stream. A lane binarizes the elements, derives the context of every context-coded bin, costs each bin against its own copy of the context states and returns a 24-bit rate. When mode decision names the winning lane, the top copies that lane's adapted states into a master table and then forks the master table back to all four lanes.

Everything that is seen at the ports and registers (element words, bins, contexts, costs, the decision protocol, resets and the AXI4-Lite map) is specified in ``doc/interface.rst``. This page describes the structure that implements it, the floorplan, the power and clock plans, and derives the main sizes and margins. The lane port budgets are derived in ``doc/budgets.rst``.

Each lane costs one context-coded bin or one group of bypass bins in every cycle, so the design sustains four bins per cycle while candidates of 256 bins or more run. This also holds when each stream pauses for at most 7 cycles and each pause starts only after the stream's ``seN_ready`` has fallen. Commit and fork stall the lanes between decisions.

The design is built in the ASAP7 PDK for a 943 ps clock (1.06 GHz) at the SS corner (0.63 V, 100 C) with 5% OCV. Hold is also met at FF.

Levels
------

The design has two levels. The lane ``rdo_lane`` is hardened once and placed four times in the top ``daisy_rdo``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
     - First synthesis
   * - top
     - ``daisy_rdo``
     - 1
     - 13,000 of its own
     - 2 ``fakeram7_128x64``, 2 ``fakeram7_2048x39``
     - 13,705 at the first synthesis (13,736 at freeze)
   * - lane
     - ``rdo_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 24,000 each
     - 4 ``fakeregfile_128x64`` each
     - 22,853 at the first synthesis with a 16-entry queue (23,540 at freeze with 24 entries)
   * - whole design
     -
     -
     - 109,000
     - 20
     - 105,117 at the first synthesis (107,896 at freeze)

The planned cell counts are estimates. The depth of the lane's element queue (``SE_QUEUE_DEPTH``) moves the lane's size most. It is planned at 16 entries and accepted from 8 to 24. Below 16, bursty input lowers the throughput under four bins per cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 943 ps
     - ``func``
   * - ``axi_clk``
     - ``clk`` through the divider's clock gate
     - 1,886 ps
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - ``scan_shift``

Case analysis holds ``scan_en`` at 0 in ``func`` and at 1 in ``scan_shift``. Every clock has 30 ps of setup uncertainty and 10 ps of hold uncertainty.

The top's ``func`` constraints carry one timing exception. Setup from the ``scan_in`` ports is a false path, because with ``scan_en`` at 0 every scan flip-flop takes its functional input and ``scan_in`` changes no register. The hold check from those ports stays. The scan shift simulation (``scripts/signoff/scan_shift_sim.py``) walks forward from every ``scan_in`` port of both levels through buffers and inverters and fails when it reaches anything but a scan flip-flop's ``SI`` or a lane's ``scan_in``, or when a scan flip-flop's ``SE`` or a lane's ``scan_en`` is driven from anything but the ``scan_en`` port through buffers. The shift paths themselves are timed in ``scan_shift``. Without the exception the ``scan_in`` ports carried the 380 ps input delay of every core input in ``func`` and missed setup by 38.5 ps at the lanes' ``scan_in`` pins (run 26).

The divider (``rdo_clock_divider``) contains an enable register and the clock-gate wrapper ``rdo_clock_gate``. The enable register follows ``axi_phase`` in every core cycle and has no reset, so ``axi_clk`` rises on the same core edges as the fabric's AXI clock from the first cycles after power-up and keeps running through both resets. The AXI domain is a generated clock of the core clock. Paths between the two domains are timed as synchronous paths of at most 943 ps and need no synchronizer.

Resets
------

Both resets are active low and synchronous, because no ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` is registered at the boundary on ``clk`` and ``s_axi_aresetn`` on ``axi_clk`` (``rdo_reset_regs``). The registered core reset drives the top's core domain and the ``rst_n`` pin of each lane, and each lane registers it once more before its own reset tree. The minimum length of each reset, what a reset of one domain alone clears, and how soon the ports take transfers again are given in ``doc/interface.rst`` (Clocks and resets). Memories are not reset.

Lane
----

A lane is a pipeline with one context-coded bin per cycle at its center. Elements enter at the west edge, and the state memories and the bus registers to the top are at the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - element queue
     - ``SE_QUEUE_DEPTH`` entries of 64 bits
   * - binarizer
     - turns each element into bins in VVC coding order and costs a run of bypass bins as one group at one bit each
   * - context derivation
     - context index of each context-coded bin, from the element, the neighbor entry and the residual template
   * - residual template
     - absolute levels of the already-coded positions of the current transform block, for the sig, gtx and Rice contexts
   * - context update
     - reads the state, applies the two-rate update and writes the next snapshot, one bin per cycle
   * - cost
     - fractional-bit cost from the pre-update probability by table, accumulated into the rate
   * - snapshot control
     - dirty vector, fork writes into the current snapshot, commit reads

Context states
~~~~~~~~~~~~~~

A lane keeps two snapshots of the 512 context states. The current snapshot is the committed state that every candidate starts from, and only a fork writes it. The next snapshot holds the states that the running candidate has adapted. A 512-bit dirty vector in flip-flops marks the contexts that the running candidate has written. A read takes the next snapshot's state where the dirty bit is set and the current snapshot's state otherwise. Starting a candidate clears the dirty vector in one cycle, so a candidate never waits for a copy.

Each snapshot is two 128x64 two-port SRAMs. The lower SRAM holds contexts 0 to 255 and the upper one contexts 256 to 511, two contexts to a word, so one bin reads one word of each snapshot.

Update loop
~~~~~~~~~~~

Bin n reads both snapshots at edge e0, and the read data is registered at e1. At e2 the state is selected, updated and written through the write port with a half-word mask. Bins n+1 and n+2 read before that write has landed, so two forwarding registers supply the word whenever either of them reads the word that bin n writes. The forwarding registers compare word addresses, not context indices, and carry the whole merged word. This matters because bin n+2 reads in the same cycle as bin n's write, and the two-port SRAM returns an unknown word when a word is read and written in one cycle, even for the half that is not written.

Three paths must close in one cycle:

* the SRAM read into its register (about 240 ps of access time with the 10% derate of a typical-only view)
* the update from that register into the SRAM write pins (about 50 ps of write setup plus the derate)
* the loop from a forwarding register through the select and the update back into it

Cost lookup and rate accumulation are pipelined behind the update.

Residual template
~~~~~~~~~~~~~~~~~

For regular residual coding of a transform block of up to 32x32 coefficients in reverse scan, the template keeps the current 4x4 subblock, the top two rows of the last coded subblock in each subblock column, and the left two columns of the last coded subblock in each subblock row. For each subblock row it also keeps the top-left level of the subblock that its entry last replaced, which is the diagonal neighbor of position (3,3). That is about 152 levels. Transform-skip residual coding runs in forward scan and takes its neighbors from the left and above, so the template also keeps the bottom row of the last coded subblock in each subblock column and the right column of the last coded subblock in each subblock row, with their signs.

Candidates
~~~~~~~~~~

The first element of a candidate is its header. The lane sends one neighbor lookup for the header once the previous decision's command has completed, so that the answer includes that decision's neighbor update. The lookup's latency is part of the stall between decisions. The rate is accumulated with more fraction bits than it is returned with and rounded once. After its candidate ends, a lane raises ``lane_idle`` and starts no other candidate until the top reports with ``cmd_done`` that a command has completed. After reset a lane waits for a fork.

Protocol rules
~~~~~~~~~~~~~~

The decision protocol and the lane's update pipeline were model-checked before their RTL was written (see doc/models.rst). Writing the models settled the rules below, and the RTL must keep every one of them.

Decisions:

1. The lane registers every input from the top with the same latency, so it sees grants, lookup responses, fork words, commit requests and ``cmd_done`` in the order in which the top drives them. ``cmd_done`` follows the last fork word.
2. A lookup response reaches the lane after the lane has registered its grant.
3. The top counts a lane as running from the cycle of its grant until it has seen ``lane_idle`` low and then high again, and starts a command only when no lane counts as running. ``lane_idle`` falls three cycles after the grant at the lane's ports, and the command unit registers it on arrival, so it sees the fall four cycles after the grant. A grant shadow, not a fixed window, holds the lane as running until that fall is seen, so the rule holds for any latency of ``lane_idle`` to the command unit.
4. No lookup is granted while a command waits or runs, and the neighbor update is written before ``cmd_ready`` rises.
5. One arbiter gives the master-table port either to an AXI access or to a command's first step. A command that still waits for its lanes does not hold off AXI, and no command starts between the read and the write of an AXI write.
6. A commit copies the winner's merged states, also after a fork. Mode decision must not name a lane in a commit before that lane's first fork after power-up.
7. ``cmd_done`` releases a lane that waits for a fork only if the lane has taken a fork word since reset. It leaves a lane that is ready, or that waits for its grant, as it is.

Update pipeline:

1. Forwarding compares word addresses (bank and word) and carries the whole merged word as written. The register of the previous bin has priority over the older one.
2. The other half of a forwarded word is the other context's merged state as selected.
3. Read data of a word that is written in the same cycle is never selected, because that word is always held in a forwarding register.
4. The dirty bit of a write must reach the select of the third bin after that write. It may be set up to two cycles late.
5. The current snapshot is written only between candidates.
6. A candidate starts only after the last write of the previous one has landed, and its start clears the dirty vector.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - command unit
     - ``rdo_cmd_unit``
     - takes ``cmd_data``, waits until every lane is idle and no AXI access to the master table is in progress, and runs commit, fork and neighbor update in that order
   * - commit path
     - ``rdo_commit_path``
     - requests the winning lane's merged states one word a cycle for 128 cycles and writes them into the master table
   * - fork path
     - ``rdo_fork_path``
     - reads the master table and broadcasts 128 bits a cycle for 128 cycles to the current snapshots of all lanes
   * - master table
     - ``rdo_master_table``
     - 512 states of 32 bits in two 128x64 single-port SRAMs, also read and written from AXI
   * - neighbor store
     - ``rdo_nbr_store``, ``rdo_nbr_arbiter``
     - above row in two 2048x39 single-port SRAMs (luma tree and chroma tree), left column of the current CTU in flip-flops, and the round-robin arbiter for the four lanes' lookups
   * - performance registers
     - ``rdo_lane_perf``
     - ``LANE_PERF`` for each lane, counted from its ``bin_costed`` pulses in the core domain
   * - AXI4-Lite slave
     - ``rdo_axi_slave``, ``rdo_regs``
     - handshakes in the AXI domain, register file and master-table window
   * - clock divider
     - ``rdo_clock_divider``
     - enable register and clock gate that make ``axi_clk``
   * - reset registers
     - ``rdo_reset_regs``
     - boundary registers of both resets

The performance registers are cleared by the core reset, so they are core-domain registers. The AXI slave reads them over the synchronous crossing.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Planned cycles
     - Limit
   * - fork word, master SRAM read to lane SRAM write
     - 3
     - 6
   * - neighbor lookup, lane request register to lane response register
     - 4, or 7 behind three other lanes
     - 8
   * - commit word, lane SRAM read to master SRAM write
     - 4
     - none

The fork and lookup counts are derived under `Sizes and margins`_.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Level
     - Count
     - Power
   * - current and next snapshots
     - ``fakeregfile_128x64`` (two-port)
     - 8.36 x 33.6
     - lane
     - 4 a lane, 16 in all
     - 3 mW each
   * - master table
     - ``fakeram7_128x64`` (single-port)
     - 16.72 x 21.6
     - top
     - 2
     - 2.5 mW each
   * - neighbor above row
     - ``fakeram7_2048x39`` (single-port)
     - 20.33 x 166.6
     - top
     - 2
     - 5 mW each

Every SRAM sits behind a wrapper (``rdo_sram_2p_128x64``, ``rdo_sram_1p_128x64``, ``rdo_sram_1p_2048x39``) with one cycle of read latency. The kit ships no usable simulation model for these macros, so ``rtl/models`` holds models under the macros' own pin names. Two behaviours of the models must be respected by the RTL. The two-port model returns an unknown word when the word being read is written in the same cycle, and the single-port models return an unknown word after a write cycle. Every macro has only a typical timing view, so its cell delays get a 10% derate and every figure that rests on them is an estimate. All pins of the three macros are on their west edge, on M4, and the macros obstruct M1 to M4 only.

Floorplan
---------

The die is a 1.6:1 rectangle of 321.84 x 200.88 um (316.8 x 198.0 um in the first estimate, see `RTL freeze`_). Mode decision abuts the west edge, where all lane streams, rates and the commit command land, and AXI4-Lite enters on the south edge. The four lanes are stacked along the west edge, lane 0 at the north, behind a column of the top's port buffers 5 um wide. The lanes are separated by plain channels 12 um wide, and the commit command crosses to the east in the middle channel between lanes 1 and 2.

Each lane is a strip with its pipeline running west to east. The element queue is at the west edge, the binarizer and the template in the middle, and the four SRAMs stand in one row at the east end with the update logic beside their pins. The fork and commit registers are at the east edge. All four lanes are placed R0, so one abstract and one pin order serve every placement.

East of the lanes is the top's strip, 109.5 um wide. Its west side, facing the lane east edges, holds the fork and commit bus registers and the command unit around mid-height. The master table SRAMs stand just east of them at mid-height, so that the four lanes are about equally far. The two 2048x39 SRAMs stand at the east edge with their pins facing west, 6 um apart so that the pins of the eastern one can be reached. The neighbor arbiter, the left-column store and the neighbor registers fill a band between them and the master table, with the request and response registers at mid-height. The AXI slave, the divider and the reset registers sit at the south end beside their pins.

The table gives the floorplan as built by ``flow/daisy_rdo/floorplan.tcl`` (read from the floorplan database of run 28).

.. list-table::
   :header-rows: 1

   * - Object
     - Lower-left corner (um)
     - Size (um)
     - Orientation
   * - ``u_lane0``
     - (6.912, 156.672)
     - 218.16 x 42.66
     - R0
   * - ``u_lane1``
     - (6.912, 104.832)
     - 218.16 x 42.66
     - R0
   * - ``u_lane2``
     - (6.912, 52.992)
     - 218.16 x 42.66
     - R0
   * - ``u_lane3``
     - (6.912, 1.152)
     - 218.16 x 42.66
     - R0
   * - master table SRAMs (``u_master_table``, upper and lower)
     - (241.488, 77.76) and (241.488, 101.52)
     - 16.72 x 21.6 each
     - R0
   * - neighbor SRAMs (``u_nbr_store``, chroma and luma)
     - (268.704, 32.4) and (300.24, 32.4)
     - 20.33 x 166.6 each
     - R0

The first estimate placed the lanes at 202.3 x 40.5 um, mirrored lanes 2 and 3 about the x axis and put the neighbor SRAMs at y = 15.7 um. The lanes grew with their east-edge column (see `Lane area`_), and the mirroring was dropped so that a single abstract serves all four placements.

As built (``flow/daisy_rdo/floorplan.tcl`` and ``flow/rdo_lane/floorplan.tcl``), the four lanes are all placed R0, without mirroring, 9.18 um apart. Each lane's pin columns keep 1.5 um clear at both ends of its core edge, and its ``clk`` pin stands in the middle of the east edge; the first lane floorplan put ``clk`` at the north-east corner, where the top's pin access found no access point (run 09). The port groups keep the order of the pin table below, spread evenly over the rest of the edge.

Pins
~~~~

On the die's west edge, the ports of each lane (``seN_*`` and ``rateN_*``) stand opposite that lane's pins, so each crosses the port buffer column in a straight line. ``cmd_valid``, ``cmd_ready`` and ``cmd_data`` stand at the middle channel. The south edge holds ``clk``, ``rst_n``, ``axi_phase``, ``s_axi_aresetn``, the AXI4-Lite slave and the scan ports.

The lane pins are grouped as below. Offsets are measured in the lane's own frame from its south edge. East-edge pins use the horizontal layers M4 and M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Offset (um)
   * - west
     - ``se_valid``, ``se_ready``, ``se_data``
     - 66
     - 2.0 to 24.0
   * - west
     - ``rate_valid``, ``rate_value``
     - 25
     - 26.0 to 38.0
   * - east
     - ``fork_valid``, ``fork_addr``, ``fork_data``
     - 136
     - 1.0 to 13.0
   * - east
     - ``commit_valid``, ``commit_addr``, ``commit_data``
     - 136
     - 13.0 to 25.0
   * - east
     - ``cmd_done``, ``lane_idle``, ``bin_costed``
     - 3
     - 25.0 to 26.0
   * - east
     - ``nbr_req_valid``, ``nbr_req_data``, ``nbr_req_ready``, ``nbr_rsp_valid``, ``nbr_rsp_data``
     - 98
     - 26.0 to 32.0
   * - east
     - ``cu_record``
     - 64
     - 32.0 to 36.0
   * - east
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``clk``
     - 7
     - 36.0 to 39.5

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - lane
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, M6 pins
   * - top, own area
     - M1 to M7
     - M1 and M2 rails, M5 and M6 straps
   * - top, over the lanes
     - M7 only, north to south
     - M8 and M9 straps over the whole die

Over a lane the top has only M7, which runs north to south, so every east-west top wire runs in a channel or in the top strip. The broadcast and the commit buses run north to south on M7 in the top strip and drop to M6 and M4 at the lane east edges.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The encoder core reserves every third M7 track over the whole die for its frame-store fabric. M7 is vertical with a pitch of 0.064 um, and the platform's track setup starts the grid at x = 0.016 um. Track i lies at x = 0.016 + 0.064 i um, and a track is reserved when i mod 3 is 2 (x = 0.144 + 0.192 k um). The top's M7 track grid is therefore two grids of pitch 0.192 um with offsets 0.016 and 0.080 um. The phase of the reserved tracks must match the encoder core's fabric grid, which chip integration confirms; it is set once, as ``m7_reserved_phase`` in the top's flow settings. The top uses no horizontal M7, since any horizontal segment would cross a reserved track. Every M7 shape of the power grid, such as a pad in a via stack from M8 down to M6, must also stay clear of the reserved tracks. The gap between two reserved tracks, less the M7 spacing of 0.032 um on each side, leaves 0.096 um, so each such pad is at most 0.096 um wide and is centered between two reserved tracks.

Power
-----

The lanes have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top has the same grid in its own area and M8 and M9 straps over the whole die, which connect to the lane M6 pins. The encoder core feeds the die on M9.

The static IR-drop limit of 3% of the supply is shared between the levels, because a lane cell sees the top's drop at the lane's M6 pins plus the lane's own drop. The top gets 2.5% and the lane 0.5%. The split follows where the drop builds up. The top's M8 and M9 mesh carries the whole die's current from the feed points over tens of micrometers, while the lane's grid carries only its own current to M6 pins spread over the whole lane. The SRAMs alone draw 63 mW (16 x 3 + 2 x 2.5 + 2 x 5), about 1.0 W/mm2 over the die, and the whole die is estimated at 1.6 to 1.9 W/mm2.

The top's analysis is fed at the encoder core's M9 feed points, not over every M9 strap. The feed points form a grid with a pitch of 40 um in both directions:

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 18.4 + 40 i, i = 0 to 7
     - 19.0 + 40 j, j = 0 to 4
   * - VSS
     - 38.4 + 40 i, i = 0 to 6
     - 19.0 + 40 j, j = 0 to 4

The top's M9 straps must pass through these x positions. A mesh fed at points 50 um apart was estimated at about 2.7% (``doc/design_review.rst``, R8). The drop of a uniformly loaded mesh grows with the square of the feed pitch, so 40 um gives about 1.7%, an estimate until the ``ir`` check measures it.

As built, M8 repeats every 2.5 um and M9 every 10 um, and M7 straps stand every 0.576 um over the lanes (``flow/daisy_rdo/pdn.tcl``). Each lane draws about 70 mA at the bench workload, and it reaches the lane's M6 pins only through M7, whose minimum-width straps have 12.5 ohm/um. With M8 and M9 every 20 um and M7 every 4.608 um the ``ir`` check read 10.1% (run 26). The ``ir`` check feeds the block over all of its M9 pins, not at the feed points above, and none of the feed points' x positions lies on an M9 strap of its net. Both are open integration items (``doc/integration.rst``).

Clock
-----

The top builds one tree from ``clk`` on the south edge to its own flip-flops, the clock pins of its four SRAMs, the divider's clock gate and the four lane ``clk`` pins. The SRAM clock pins hang on the register tree, not on a separate macro tree. The lane builds its own tree from its ``clk`` pin, and the flow writes the mean insertion delay of that tree at SS beside its timing views (``rdo_lane_ss.insertion``). The top balances each lane ``clk`` pin earlier than its own registers by that mean, so that the lane registers and the top registers share one mean clock arrival. The view's ``max_clock_tree_path`` gives the latest lane register, not the mean: balanced to it plus a 40 ps allowance, the tops up to run 31 clocked the lanes' registers 99.5 ps (SS) and 39.3 ps (FF) before their own on average, which flat timing showed and sign-off on the views could not. The AXI domain hangs behind the divider's clock gate, whose output is balanced to the same mean at the AXI registers.

In the lane, the tree builder keeps its buffers off the SRAM row, so the registers east of it (the fork, commit, neighbor and ``cu_record`` registers) first hung on taps west of the row by 70 um wires and were clocked up to 60.5 ps after the mean (run 11). ``flow/cts.tcl`` now moves the leaf buffers east of the SRAM row onto two taps of their own in that strip, fed from the root buffer's net, and delays the taps by buffers until their registers sit at the mean.

At the top, the tree builder's trees behind the store rows' clock gates ignore the cluster diameter, and some of its main leaves came out wide too: in run 29 a leaf whose registers spread over 40 um added 93 ps at SS behind its branch buffer and left six command-unit port registers up to 70.8 ps after the mean, and a gated leaf over 43 um gave 72.8 ps of clock-pin slew at TT. ``flow/clock_leaves.tcl`` now splits every leaf whose registers span more than 24 um (half perimeter) into parts, each with its own copy of the leaf buffer at its centre, and puts each port register that the placement estimate finds more than 20 ps from the mean on a tap of its own, fed two tree levels above its leaf and delayed to the mean by the same balancing as the gated branches. The AXI registers behind the divider's gate keep their tree, since they are held to their own clock's mean.

Each level's sign-off lets the registers on port paths sit up to 30 ps from that level's mean clock arrival, and the clock-pin slew must stay within 60 ps at the typical corner.

Budgets
-------

Every top-level path starts and ends at a register, and every path between the levels has a register on each side. One set of lane port budgets serves all four placements. For each path the lane's budget and the top's budget sum to at most 813 ps, and the hold budgets carry the matching clock terms at FF. The budgets come from the planned top-level wire lengths, estimated as rectilinear Steiner minimal trees over the pin plan for the worst of the four lanes. ``doc/budgets.rst`` derives every figure and gives the table. ``scripts/budgets.py`` writes ``constraints/lane_budgets.tcl``, which the lane's functional SDC sources, and ``constraints/lane_budgets.csv`` for the top. ``scripts/check_budgets.py`` fails when a path's two budgets sum above 813 ps or a lane port has no budget.

Flat timing over both levels remains the final judge of every path between the levels.

The lane's timing views give each input one setup and one hold value, taken with a BUFx2 driving the port, and a lane's first cells behind its east ports are delay cells, whose delay grows with the input slew. In run 29 one top inverter drove a fork bit into all four lanes (69.7 fF), the bit reached a lane's first delay cell with 548 ps of slew at SS, and flat timing read -80.5 ps on a path that sign-off passed. The views therefore give every data input a slew limit of 100 ps (``view_input_max_transition`` in ``flow/rdo_lane/settings.tcl``, written by ``flow/views.tcl``), which the top's repair meets and sign-off's ``electrical`` check holds.

Sizes and margins
-----------------

Lane area
~~~~~~~~~

A lane of 24,000 cells is estimated at 3,300 um2 of cells after scan insertion, clock tree and repair (about 0.14 um2 a cell). Its four SRAMs take 4 x 8.36 x 33.6 = 1,123.6 um2. Utilization counts the SRAMs with the cells, as the placer's design-area report does, so at 54% the lane needs

   (3,300 + 1,123.6) / 0.54 = 8,191.9 um2.

The lane height is set by the SRAM row. A 33.6 um SRAM with a 1.08 um halo above and below needs 35.8 um, and the next convenient height is 150 placement rows of 0.27 um, which is 40.5 um. The width is then 8,191.9 / 40.5 = 202.3 um. The first estimate of 205 x 40 um is the same area at a height of 40 um.

The SRAM row at the east end takes about 64 um of that width: four macros of 8.36 um, three pin channels of about 6.5 um between them, the halos, and a column of about 8.6 um for the east-edge registers.

As built, the east-edge column is 25.92 um wide (``east_logic_width`` in ``flow/rdo_lane/settings.tcl``). At 8.64 um it had no room for the hold buffers (run 03), and at 17.28 um its 529 port registers and their buffers stood at 76% cell density and overflowed global routing where the buses turn west over the SRAM row (run 13); at 25.92 um the lane routed with no overflow and no router violation (run 15). The core keeps its width, so the SRAM row sits 8.64 um further west.

Lane cell area, measured: 2,915.8 um2 at synthesis with a 16-entry queue and 3,231.6 um2 with 24 entries; 3,583.5 um2 placed, with the port buffers and repair (runs 00 and 10). The measured outline is given under `RTL freeze`_.

Die
~~~

The lane stack sets the die height:

   4 x 40.5 + 3 x 12 = 198.0 um.

At 1.6:1 the die is 1.6 x 198.0 = 316.8 um wide, and its area is 62,726 um2. The first estimate of 314 x 196 um came from lanes 40 um tall. The top strip is what remains east of the port column and the lanes:

   316.8 - 5.0 - 202.3 = 109.5 um.

SRAM fit
~~~~~~~~

The top strip is the tight dimension. From west to east it is divided as follows:

.. list-table::
   :header-rows: 1

   * - Band
     - Width (um)
   * - gap to the lane east edges
     - 2.0
   * - bus registers and command unit
     - 22.0
   * - gap
     - 2.0
   * - master table SRAMs
     - 16.72
   * - gap
     - 2.0
   * - neighbor store logic and left column
     - 16.1
   * - gap
     - 2.0
   * - western 2048x39
     - 20.33
   * - pin channel of the eastern 2048x39
     - 6.0
   * - eastern 2048x39
     - 20.33
   * - total
     - 109.5

The 2048x39 SRAMs are 166.6 um tall, which leaves 15.7 um above and below them in a die 198 um tall. The two master table SRAMs stacked with a 1 um gap take 44.2 um at mid-height, and a lane SRAM with its halos takes 35.8 um of the lane's 40.5 um. The top has 13,000 cells, about 1,790 um2 at the lane's average cell size, against about 14,200 um2 of strip outside the macros, so the bands can spread north and south as far as their logic needs.

Top cell area, measured: 2,016.0 um2 at synthesis and 2,392.9 um2 placed (run 07).

Pin edges
~~~~~~~~~

A lane has 444 pins on its east edge (136 fork, 136 commit, 98 neighbor, 64 ``cu_record``, 3 control, 7 clock, reset and scan) and 91 on its west edge. M4 has 843 horizontal tracks and M6 has 632 on a 40.5 um edge, so the east edge uses 30% of the tracks of its two pin layers. The die's west edge holds 4 x 91 + 10 = 374 ports on 198 um.

M7 capacity
~~~~~~~~~~~

The M7 pitch is 0.064 um in the technology LEF and in the platform's track setup. The top strip, 109.5 um wide, therefore holds 1,710 M7 tracks, of which two thirds, 1,140, are left after the reserved tracks. M7 is free over the SRAMs, because they obstruct only M1 to M4.

The worst horizontal cut lies just north of the bus registers (y = 119 um). Every wire from lane 0 crosses it, and so does every lane 1 wire whose pin lies north of it:

.. list-table::
   :header-rows: 1

   * - Wires crossing the cut
     - Tracks
   * - broadcast trunks (``fork_*`` 136, ``commit_addr`` 7, ``nbr_rsp_data`` 78, ``cmd_done``, ``rst_n``, ``scan_en``)
     - 224
   * - lane 0 (``commit_valid``, ``commit_data`` 128, ``cu_record`` 64, ``nbr_req_*`` 19, ``nbr_rsp_valid``, ``lane_idle``, ``bin_costed``, ``scan_in`` 2, ``scan_out`` 2)
     - 219
   * - lane 1, the same groups
     - 219
   * - total
     - 662

The cut needs 662 of the 1,140 usable tracks (58%), which leaves the rest for the top's own wiring.

Fork and lookup cycles
~~~~~~~~~~~~~~~~~~~~~~

A fork word is read from the master table at edge 0, registered in the top's fork launch register at edge 1 and in the lane's fork register at edge 2, and written into the lane SRAM at edge 3. That is 3 cycles against the limit of 6. The broadcast wire of about 151 um, the longest part of that path, costs about 113 ps (see ``doc/budgets.rst``), so a single cycle carries it and no stage needs to be added.

A lookup leaves the lane's request register at edge 0 and is granted into the top's request register at edge 1. The SRAM samples the address at edge 2, the response register takes the above entry and the left entry at edge 3, and the lane's response register takes them at edge 4. That is 4 cycles against the limit of 8. The arbiter grants one lookup a cycle in round-robin order, so a lookup behind the three other lanes waits 3 more cycles and takes 7.

Budget sum
~~~~~~~~~~

   943 - 30 - 60 - 40 = 813 ps.

The 30 ps is the setup uncertainty. The 60 ps covers the port registers of both levels, each of which may sit up to 30 ps from its own level's mean clock arrival. The 40 ps is OCV on the clock paths that the two levels do not share, estimated at about 350 ps at SS, which costs 5% early on one side and 5% late on the other (about 35 ps), rounded up to 40 ps. The matching hold terms at FF are derived in ``doc/budgets.rst``.

IR drop
~~~~~~~

   2.5% (top) + 0.5% (lane) = 3.0%.

A lane's own grid is estimated at about 0.2%, which leaves it more than half its share as margin. The top's mesh fed at the 40 um grid is estimated at about 1.7% against its 2.5%.

Estimates
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Status
   * - cells (lane, top)
     - 24,000, 13,000
     - measured: 23,540 and 13,736 at synthesis
   * - lane cell area
     - 3,300 um2
     - estimate; measured 3,583.5 um2 placed
   * - lane outline, die outline
     - 202.3 x 40.5 um, 316.8 x 198.0 um
     - derived from the estimates above
   * - SRAM sizes and pin edges
     - as listed
     - from the kit's LEF files
   * - M7 pitch and offset
     - 0.064 um, 0.016 um
     - from the technology LEF and the platform's track setup
   * - SRAM access and setup times
     - about 240 ps and 50 ps
     - typical-only views with a 10% derate, estimates
   * - unshared clock path and its OCV
     - about 350 ps, 40 ps
     - estimate until the first clock tree
   * - line delay on M6 and M7
     - 0.75 ps/um
     - estimate until the first placement
   * - IR drop (top, lane)
     - about 1.7%, about 0.2%
     - estimates until the ``ir`` check

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The lane's queue depth is 24 entries, the top of its accepted range, because that brings the lane nearest its planned 24,000 cells (23,540 at synthesis, against 21,480 with 16 entries). A later change to the RTL needs a reason from a report, a review or a failing test.

The outline follows from the measured areas. A lane holds 3,583.5 um2 of placed cells and 1,123.6 um2 of SRAM, so 54% utilization needs 8,716.9 um2 of core. At 150 rows (40.5 um) the core is 215.6 um wide, and with 1.08 um margins the lane is 217.73 x 42.66 um (9,288 um2). Four lanes with three 9.18 um channels and the top's margins make the die 200.88 um tall, and the 1.6:1 aspect makes it 321.84 um wide (64,651 um2).

Synthesis that keeps every register's RTL name (run 13) gives the lane 23,526 cells and 3,591.3 um2 before placement, so the floorplan script makes its core 216.00 um wide and the lane 218.16 x 42.66 um (9,307 um2). The die keeps its size, because its height follows the lane stack, and the top's strip is 0.43 um narrower.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - lane ``rdo_lane``
     - 217.73
     - 42.66
     - 9,288
   * - die ``daisy_rdo``
     - 321.84
     - 200.88
     - 64,651
