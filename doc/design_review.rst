Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was worked as a concrete failing case, and the plan was fixed before the RTL was written. A second reading of the plan added the cases S1 to S3. The budget re-split of the lane ports was read against the requirements and the floorplan before it was built, which added B1 to B7. The last column names the test or run that covers the finding; "open" means that it is not covered yet and stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The AXI clock divider took its phase from the block's own reset release. With the fabric's clock rising on odd core edges and the block's on even ones, an AXI input with 1,040 ps of external delay is captured 943 ps after launch and misses by 127 ps.
     - high
     - The input ``axi_phase`` marks the core cycle before each fabric AXI edge, and the clock gate's enable register loads it in every cycle.
     - bench runs ``test=resets`` and ``test=phase`` (both phases against reset release)
   * - R2
     - Clearing the divider under a joint reset either stopped ``axi_clk``, so the registered AXI reset never arrived, or ran it at the core rate.
     - high
     - The divider has no reset and follows ``axi_phase``, so ``axi_clk`` runs through every reset. The AXI reset is registered on ``axi_clk``.
     - bench run ``test=resets`` (both resets together, first access after each)
   * - R3
     - In an 8x8 block with levels at (4,4), (4,0) and (3,3), the template of (3,3) missed its (x+1, y+1) neighbor (4,4), which lies in neither the column store nor the row store.
     - high
     - Each subblock row keeps the top-left level of the subblock that its entry last replaced.
     - bench run ``test=template`` against the reference model
   * - R4
     - A throughput figure over the cycles in which all four lanes ran read 10.4 for lanes that ran at 0.8 bins per cycle, and bypass groups hid stalls.
     - high
     - Per lane, the costing cycles over the span from the first to the last costed bin of each candidate of 256 bins or more, a bypass group counting once, summed over the lanes. The raw figure is printed beside it.
     - bench run ``test=workload`` (``FIGURE bins_per_cycle``, goal ``bench_bins_per_cycle``); ``scripts/queue_depth_check.sh`` (4.000 at depth 24, 3.950 at depth 8)
   * - R5
     - In an 8x8 transform-skip block in forward scan, (0,0) of subblock (0,1) takes its contexts from (0,3) of subblock (0,0), which no store kept.
     - medium
     - The template also keeps the bottom row and right column of the last coded subblocks, with their signs.
     - bench run ``test=template`` against the reference model
   * - R6
     - With the SRAM read data used directly, about 618 ps were left for the selects, the update and the wires, against about 750 ps of logic.
     - medium
     - The read data is registered, the update writes from that register, and two forwarding registers cover the two previous bins.
     - placed timing at SS; bench run ``test=hazard``
   * - R7
     - Budgets summing to 913 ps pass at each level but leave about -95 ps of flat slack, because each level lets port registers sit 30 ps off its mean clock and the unshared clock paths carry about 35 ps of OCV.
     - medium
     - The two budgets of a path sum to at most 813 ps, and hold budgets carry the same clock terms at FF.
     - ``scripts/check_budgets.py``; ``scripts/signoff/flat_timing.py`` and ``scripts/signoff/lane_budgets.py`` (open until both levels are routed)
   * - R8
     - With the SRAMs at about 1.0 W/mm2 and the die at 1.6 to 1.9 W/mm2, an M8 and M9 mesh fed at 50 um points drops about 2.7%, above a 2% share for the top.
     - medium
     - The top gets 2.5% and the lane 0.5%, and the top is fed at the encoder core's M9 feed points.
     - ``ir`` check at each level: the lane reads 0.486% against its 0.5% share (run 11); the top is open until it is routed
   * - R9
     - In units of 1/256 bit a 24-bit rate saturates at 65,536 bits, which a 128x128 CU at low QP can pass.
     - medium
     - The rate is in units of 1/32 bit, accumulated wider and rounded once.
     - bench run ``test=large`` (above 86,000 bits, and saturation)
   * - R10
     - ``fakeram7_128x64`` has no write mask, so an AXI write is a read and a write two cycles later, and a fork starting between them loses the write or the fork word.
     - medium
     - A command waits for an AXI access to finish, both halves included, and an AXI access waits for a running command.
     - bench run ``test=axi_collide`` (a command in each cycle of an AXI write)
   * - S1
     - If the enable register of the AXI clock gate loads ``axi_phase`` itself, the gate passes the edge one core cycle after the fabric's, so every ``axi_clk`` edge is 943 ps away from the fabric's. Static timing against the block's own ``axi_clk`` and a bench that takes its AXI edges from that clock both pass.
     - high
     - The enable register loads the inverse of ``axi_phase``. The bench makes its own fabric clock, drives AXI inputs 1,040 ps after its edges and samples outputs on them.
     - bench runs ``test=resets`` and ``test=phase``
   * - S2
     - Contexts 10 and 11 share one word, 11 is already adapted, and bins on 10, 40 and 11 follow. Bin 11 reads the word while bin 10's half is written. Forwarding by context index finds no match, so the SRAM's output of the collision is used.
     - high
     - The forwarding registers compare word addresses and carry the whole merged word. The SRAM model returns an unknown word on a collision.
     - bench run ``test=hazard``; pipeline model ``update_pipeline.m``
   * - S3
     - A fork-only command between decisions can hang if ``lane_idle`` falls on release, or start queued candidates on the old states if it stays high.
     - medium
     - ``lane_idle`` is high whenever no candidate runs, including after reset and release. Commands block lookup grants, and mode decision holds back a new slice's headers until ``cmd_ready`` rises again.
     - decision model ``decision.m``; bench runs ``test=decisions`` and ``test=latency`` (a command swept over the cycles of a lookup grant, a release and a fork-only command back to back after reset)
   * - B1
     - The top's hold share on the east edge rose to 70 ps, but in run 16 six east groups had top hold parts at FF of -31.2 to 19.1 ps. Reaching 70 ps costs the top 117 to 233 ps at SS, more than the 69 ps credited to the lane.
     - high
     - Proposed: set the top's hold share of each group to its measured hold part less 5 ps, at most 70 ps, keep 40/40 where that part is below 40 ps, and credit the lane only 2.3 times the share above 40 ps.
     - open
   * - B2
     - The measured parts of ``fork`` (447.0 + 456.1 ps) and ``nbr_rsp`` (528.5 + 371.7 ps) sum to about 900 ps, above 813 ps for any split of the budgets.
     - high
     - Proposed: find why the top's parts are about 220 ps above the planned 230 and 290 ps, then move the launch and capture registers or add a top pipeline stage.
     - open
   * - B3
     - ``lane_idle`` leaves 0.5 ps in the lane and 3.5 ps at the top, so the top can add only about 1.5 ps of hold delay at FF on it.
     - high
     - The command unit registers all four ``lane_idle`` bits on arrival (reset value idle), so no top logic sits before a top flip-flop on those paths. It sees a lane's ``lane_idle`` fall 4 cycles after the grant instead of 3, and its grant shadow holds the lane as running until that fall is seen. ``STATUS`` reads the command unit's own view, as before.
     - decision model ``decision.m``, which now carries the fall of ``lane_idle`` to the top as a message of its own, delayed like the rise; the assertion in ``rdo_cmd_unit`` that a grant finds its lane counted as idle and the bench's check of one rate per lane and decision, in every bench run; bench run ``test=latency`` (the grant sweep). The top's part of the paths on a layout with the register is open until the next ``make signoff`` measures it (``lane_budgets``).
   * - B4
     - The measured parts of ``rst_n`` sum to 852.4 ps and fit only if the lane sheds 69 ps and the top's hold part is already 65.9 ps at FF. ``cu_record`` and ``commit_request`` fit only with top hold parts of at least 52.8 and 33.4 ps.
     - medium
     - Proposed: check these groups against the run-16 hold report. For ``rst_n``, add a second synchronous reset register near the lanes, at the cost of one cycle of minimum reset length.
     - open
   * - B5
     - ``se`` needs 50.7 ps more hold at FF, which costs about 117 ps at SS against 36.6 ps of setup left on the path. West-edge paths are charged two port-register terms where they have one.
     - high
     - Proposed: derive the west-edge terms on their own (843 ps setup, 50 ps hold, ``-max`` = top budget + 70 ps), and give the top no hold share on ``se``.
     - open
   * - B6
     - The top's repair stops at the lane view's own hold arcs plus its 5 ps hold margin, so a 70 ps top hold share is not built into the top.
     - medium
     - Proposed: give the top's repair sessions a hold target at the east lane pins, as extra hold margin on those endpoints or a repair-only minimum delay with a written reason.
     - open
   * - B7
     - In ``scan_shift`` the lane's SDC left 0 ps of the hold terms in the lane, so the top had to carry 80 ps on the scan pins.
     - medium
     - The lane's ``scan_shift`` SDC sets ``-min`` to -10 ps on ``scan_in`` and ``scan_out``, as in ``func``.
     - ``constraints/rdo_lane.scan_shift.sdc``; flat timing in ``scan_shift`` at FF on the rebuilt lane is not yet run
