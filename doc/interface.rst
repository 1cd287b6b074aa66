Interface
=========

This page gives everything that is seen at the ports and registers of ``daisy_rdo`` and of its lane ``rdo_lane``. A testbench can be written from it alone. Rates, states and latencies are given exactly; where two requests can meet on one resource, the outcome is stated, or it is stated that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock ``core_clk``, 943 ps. In mode ``scan_shift`` the same port carries ``scan_clk`` at 10 ns.
   * - ``axi_phase``
     - in
     - High in the core cycle before each rising edge of the fabric's AXI clock. It toggles in every core cycle.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``s_axi_aresetn``
     - in
     - AXI reset, active low, synchronous to the fabric's AXI clock.
   * - ``scan_en``
     - in
     - Scan enable. Held at 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. ``scan_out`` is 0 in the RTL and is wired to the chains by scan insertion.

The AXI clock ``axi_clk`` is made inside the block by a clock gate on ``clk``. The gate's enable register loads the inverse of ``axi_phase`` in every core cycle and has no reset. If ``axi_phase`` is high in the cycle that ends at core edge E, the enable register is high in the cycle before E and the gate passes the rising edge at E. ``axi_clk`` therefore rises on exactly the core edges on which the fabric's AXI clock rises, from the second core edge after power-up and through every reset. The AXI domain is timed as a synchronous divided clock, so no synchronizer is used between the domains.

``rst_n`` is registered at the boundary and ``s_axi_aresetn`` is registered on ``axi_clk``. Each reset must be held low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the control state of the core domain: lanes (queues, pipelines, dirty vectors, decision state), command unit, commit and fork paths, neighbor arbiter and the counters. Data registers are not reset, so ``cu_record`` keeps its value, unknown after power-up, until the lane starts its next candidate.
   * - ``s_axi_aresetn``
     - 4 cycles of ``axi_clk`` (8 cycles of ``clk``)
     - the AXI slave: handshake state, outstanding responses, and the AXI side of the request to the core domain

Memories are not reset. The master table, the neighbor store (above row and left column) and the lanes' snapshots keep their contents through either reset.

A core reset alone clears the lanes and the command unit. A transfer taken in the cycle in which the reset is first seen low at the port is cleared with everything else. From the second cycle of ``rst_n`` low until ``seN_ready`` and ``cmd_ready`` rise again, no element or command is taken and no rate is returned. The AXI slave accepts no transfer while the core domain is in reset (its registers and the master table live there). A transfer that was accepted before the core reset completes with SLVERR. A write that is cut this way may or may not have reached the master table, and a cut read returns 0. A commit that a core reset cuts leaves each context of the master table with its old or its committed state. After a core reset every lane waits for a fork (see `Decisions`_).

An AXI reset alone clears the slave. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low after every ``axi_clk`` edge that samples ``s_axi_aresetn`` low and after the first edge that samples it high again. A master-table access that the core domain had already started completes there, and its response is dropped. Commands, candidates and rates are not affected.

With both resets asserted together each domain is cleared as above. ``axi_clk`` keeps running.

After a reset the ports take transfers again within a fixed number of cycles: ``seN_ready`` and ``cmd_ready`` rise at most 4 cycles of ``clk`` after ``rst_n`` rises, and the AXI slave takes an access at most 2 cycles of ``axi_clk`` after ``s_axi_aresetn`` rises and at most 4 cycles of ``clk`` after ``rst_n`` rises. A transfer offered in the first cycle after a reset ends is taken in the first cycle in which its ready signal is high.

Element stream
--------------

Each lane N (0 to 3) has one valid/ready stream from mode decision.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``seN_valid``
     - in
     - 1
     - an element is offered
   * - ``seN_ready``
     - out
     - 1
     - the lane's element queue has room; an element is taken in each cycle in which both are high
   * - ``seN_data``
     - in
     - 64
     - the element word
   * - ``rateN_valid``
     - out
     - 1
     - one-cycle pulse with the rate of the lane's candidate
   * - ``rateN_value``
     - out
     - 24
     - the rate in units of 1/32 bit

The element queue holds ``SE_QUEUE_DEPTH`` elements. ``seN_ready`` depends only on the queue's fill. The lane registers the port's handshake, so an element taken at the port reaches the queue two cycles later, and ``seN_ready`` is high only while the elements held and those on their way still leave room for one more. Mode decision must keep ``seN_data`` stable while ``seN_valid`` is high and ``seN_ready`` is low. ``rateN_valid`` has no ready: mode decision always takes a rate.

Every element word has its kind in bits 63:60 and ``last`` in bit 59. ``last`` marks the final element of a candidate. Reserved bits are ignored. An element other than a header that reaches the head of the queue between candidates is dropped when a command releases the lane, or at once if the lane is already released. Until then it holds its entry in the queue. A header inside a candidate is taken as an element without bins.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Bins
   * - 0
     - ``HEADER``
     - none; starts a candidate
   * - 1
     - ``REGULAR``
     - a syntax element binarized fixed-length or truncated unary, with context-coded and bypass bins
   * - 2
     - ``BYPASS``
     - a group of bypass bins
   * - 3
     - ``TB_START``
     - start of a transform block: coded block flag, transform-skip flag and last position
   * - 4
     - ``SUBBLOCK``
     - coded sub-block flag
   * - 5
     - ``COEF``
     - one coefficient of the current transform block
   * - 6 to 15
     - reserved
     - none

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - kind
     - 0
   * - 59
     - last
     - 1 for a candidate with no bins (rate 0)
   * - 57
     - ``avail_left``
     - the left neighbor entry is available
   * - 56
     - ``avail_above``
     - the above neighbor entry is available
   * - 55
     - ``tree``
     - 0 luma (or single tree), 1 chroma tree
   * - 54:50
     - ``row``
     - CU top edge in 4-sample rows inside the CTU (0 to 31)
   * - 49:39
     - ``col``
     - CU left edge in 4-sample columns of the frame (0 to 2047)
   * - 38:0
     - ``entry``
     - the CU's neighbor entry (below)

A neighbor entry is 39 bits. Bits 2:0 are ``log2w`` and bits 5:3 are ``log2h``, the CU's width and height as base-2 logarithms (2 to 7). Bits 38:6 are 33 flags that mode decision assigns (skip, intra, affine, merge and so on); the lane uses a flag only where a ``REGULAR`` element selects it.

The lane keeps the whole header word as its ``cu_record`` for the neighbor update.

Regular element
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 57
     - ``tu``
     - 0 fixed length, 1 truncated unary
   * - 56:55
     - ``rule``
     - context increment from the neighbors (below)
   * - 54:46
     - ``ctx_base``
     - first context index
   * - 45:42
     - ``nctx``
     - number of leading bins that are context-coded (0 to 15); the rest are bypass
   * - 41:39
     - ``cap``
     - largest increment taken from the bin index
   * - 38:33
     - ``sel``
     - neighbor entry bit for rules 1 and 2 (0 to 38; 39 to 63 read as 0)
   * - 32:31
     - ``set``
     - split set for rule 3
   * - 23:16
     - ``cmax``
     - fixed length: number of bits (values above 16 count as 16); truncated unary: largest value
   * - 15:0
     - ``value``
     - the element's value

Bins. Fixed length gives ``n = min(cmax, 16)`` bins, bin i being ``value[n-1-i]``. Truncated unary gives ``min(value, cmax)`` ones, followed by a zero if ``value < cmax``. A truncated-unary element with ``value > cmax`` is coded as ``value = cmax``.

The neighbor increment ``inc`` is taken once for the element, from the header's availability flags and the lookup's above entry A and left entry L:

.. list-table::
   :header-rows: 1

   * - ``rule``
     - ``inc``
   * - 0
     - 0
   * - 1
     - ``(avail_left & L[sel]) + (avail_above & A[sel])``
   * - 2
     - ``(avail_left & L[sel]) | (avail_above & A[sel])``
   * - 3
     - ``(avail_left & (L.log2h < log2h)) + (avail_above & (A.log2w < log2w)) + 3 * set``, with ``log2w`` and ``log2h`` from the candidate's header

Bin i, for i below ``nctx``, is context-coded with the context ``(ctx_base + inc + min(i, cap)) mod 512``. The remaining bins form one bypass group.

Bypass element
~~~~~~~~~~~~~~

Bits 15:0 give a count of bypass bins, costed as one group at one bit each.

Transform block start
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 58
     - ``cbf``
     - coded block flag
   * - 57
     - ``ts``
     - transform skip
   * - 56
     - ``chroma``
     - 0 luma, 1 chroma
   * - 55:53
     - ``log2w``
     - block width, 2 to 5
   * - 52:50
     - ``log2h``
     - block height, 2 to 5
   * - 49:45
     - ``last_x``
     - last significant column (regular coding)
   * - 44:40
     - ``last_y``
     - last significant row (regular coding)

The element codes, in order: the coded block flag (context ``CBF + chroma``); if ``cbf`` is 1, the transform-skip flag (context ``TSF + chroma``); if ``cbf`` is 1 and ``ts`` is 0, the last position. Each coordinate of the last position has a prefix ``p = group(v)`` coded truncated unary with ``cmax = group(size - 1)``, where ``size`` is the block's width for ``last_x`` and height for ``last_y``, and ``group`` is the table below. Prefix bin i of ``last_x`` uses context ``LASTX + offset + (i >> shift)``, and of ``last_y`` ``LASTY + offset + (i >> shift)``. For luma ``offset = 3 * (log2 - 2) + ((log2 - 1) >> 2)`` and ``shift = (log2 + 1) >> 2``; for chroma ``offset = 20`` and ``shift = min(2, (1 << log2) >> 3)``, with ``log2`` the width or height as used. A prefix p above 3 is followed by ``(p >> 1) - 1`` suffix bits. Both coordinates' suffix bits form one bypass group, costed after the ``last_y`` prefix; where there are none, there is no group.

.. list-table::
   :header-rows: 1

   * - v
     - 0
     - 1
     - 2
     - 3
     - 4, 5
     - 6, 7
     - 8 to 11
     - 12 to 15
     - 16 to 23
     - 24 to 31
   * - ``group(v)``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9

A ``TB_START`` clears the residual template, the coded sub-block flags and the regular-bin budget, and sets the budget to ``(7 << (log2w + log2h)) >> 2``. The budget is kept for the block as a whole and is not reset at a subblock.

Subblocks and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~

A transform block of ``2^log2w`` by ``2^log2h`` coefficients is coded in 4x4 subblocks. Regular coding visits the subblocks in reverse diagonal order from the subblock of the last position down to subblock (0, 0), and the positions of each subblock in reverse diagonal order. Transform-skip coding visits subblocks and positions in forward diagonal order. The diagonal order inside a 4x4 group, and of the subblocks inside the block, starts at (0, 0) and runs each diagonal from its bottom-left end to its top-right end: (0,0), (0,1), (1,0), (0,2), (1,1), (2,0), and so on, as (x, y).

``SUBBLOCK`` codes one coded sub-block flag:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 50:48
     - ``sx``, subblock column
   * - 42:40
     - ``sy``, subblock row
   * - 0
     - ``csbf``, the flag

Mode decision sends a ``SUBBLOCK`` for every subblock whose flag VVC codes, and none for a flag that is inferred (the last position's subblock and subblock (0, 0) in regular coding). In regular coding its context is ``CSBF + min(1, f(sx+1, sy) + f(sx, sy+1)) + 2 * chroma``; in transform-skip coding ``CSBF_TS + f(sx-1, sy) + f(sx, sy-1)``, where ``f`` is the flag of an earlier subblock of the block (1 for a subblock whose flag was coded as 1 or inferred, 0 otherwise and outside the block).

``COEF`` gives one coefficient:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 58
     - ``sig_inferred``
     - the significance flag is inferred as 1 and not coded
   * - 57
     - ``sign``
     - 1 for a negative level
   * - 52:48
     - ``x``
     - column in the block
   * - 44:40
     - ``y``
     - row in the block
   * - 15:0
     - ``level``
     - absolute level

Mode decision sends one ``COEF`` for every position that VVC visits, in that order: in a coded subblock all 16 positions (from the last position, in the last subblock), and in a subblock whose flag is 0 none. A ``SUBBLOCK`` element, or a ``COEF`` whose subblock ``(x >> 2, y >> 2)`` differs from the current one, ends the current subblock and starts the named one. A subblock started by a ``COEF`` has its flag inferred as 1.

Template
~~~~~~~~

The lane keeps the levels of the already-coded positions of the block, saturated at 63, and every template term below is taken from the stored level l. A position not yet coded in this block, or outside it, reads 0. For a position (x, y):

* Regular coding uses the five neighbors (x+1, y), (x+2, y), (x, y+1), (x, y+2) and (x+1, y+1). ``sum1`` is the sum of ``min(l, 4 + (l & 1))`` for ``l > 3`` and ``l`` otherwise over the five, ``num`` the number of them that are nonzero, and ``sum`` the sum of their saturated levels. With ``d = x + y``:

  - sig context ``SIG + min((sum1 + 1) >> 1, 3) + (d < 2 ? 8 : d < 5 ? 4 : 0)`` for luma, ``SIG_C + min((sum1 + 1) >> 1, 3) + (d < 2 ? 4 : 0)`` for chroma;
  - gtx offset ``o = min(sum1 - num, 4) + 1 + (d == 0 ? 15 : d < 3 ? 10 : d < 10 ? 5 : 0)`` for luma, ``min(sum1 - num, 4) + 1 + (d == 0 ? 5 : 0)`` for chroma, and ``o = 0`` for the block's last position (the first ``COEF`` of the block); the greater-than-1, parity and greater-than-3 flags use ``GT1 + o``, ``PAR + o`` and ``GT3 + o`` (``_C`` ranges for chroma);
  - Rice parameter ``k = rice(min(31, max(0, sum - 5 * b)))``, with ``b = 4`` in pass-one mode and ``b = 0`` in bypass mode, and ``rice`` the table below.

* Transform-skip coding uses the left (x-1, y) and above (x, y-1) neighbors, their levels and signs. ``n`` is the number of them that are nonzero. The sig context is ``SIG_TS + n``, the greater-than-1 context ``GT1_TS + n``, the parity context ``PAR_TS`` and the greater-than-3 context ``GT3_TS``. The sign is context-coded, with context ``SIGN_TS + 0`` if both neighbors are zero or their signed levels cancel in sign (one positive and one negative), ``SIGN_TS + 1`` if neither is negative, and ``SIGN_TS + 2`` otherwise. The Rice parameter is 1 in both modes.

.. list-table::
   :header-rows: 1

   * - s
     - 0 to 6
     - 7 to 13
     - 14 to 27
     - 28 to 31
   * - ``rice(s)``
     - 0
     - 1
     - 2
     - 3

Bins of a coefficient
~~~~~~~~~~~~~~~~~~~~~

With a budget of at least 4 at the start of a coefficient, the coefficient is coded in pass-one mode:

1. sig flag (``level > 0``), unless ``sig_inferred``;
2. if ``level > 0``: greater-than-1 flag (``level > 1``);
3. if ``level > 1``: parity flag (``(level - 2) & 1``) and greater-than-3 flag (``level > 3``);
4. one bypass group: in regular coding the sign bin if ``level > 0``; in transform-skip coding nothing for the sign, which is context-coded after the sig flag; then, if ``level > 3``, the Rice code of ``(level - 4) >> 1`` with parameter k.

Each context-coded bin of steps 1 to 3 decrements the budget. In transform-skip coding the context-coded sign comes directly after the sig flag and does not count against the budget.

With a budget below 4 the coefficient is coded in bypass mode: one bypass group of the Rice code of ``level`` with parameter k (``b = 0``), plus the sign bin if ``level > 0`` (in transform-skip coding too).

The Rice code of a value v with parameter k has ``(v >> k) + 1 + k`` bins if ``v >> k`` is below 5, and otherwise ``5 + 2m + 1 + k`` bins, where ``m = floor(log2((v >> k) - 5 + 1))``.

A coefficient is stored in the template only after its bins: the next coefficient sees it.

Context indices
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - First index
     - Count
   * - ``REGULAR`` elements
     - any
     - ``ctx_base`` chosen by mode decision
   * - ``LASTX``
     - 256
     - 23
   * - ``LASTY``
     - 279
     - 23
   * - ``CSBF``
     - 302
     - 4
   * - ``CSBF_TS``
     - 306
     - 3
   * - ``CBF``
     - 309
     - 2
   * - ``SIG``, ``SIG_C``
     - 311, 323
     - 12, 8
   * - ``GT1``, ``GT1_C``
     - 331, 352
     - 21, 11
   * - ``PAR``, ``PAR_C``
     - 363, 384
     - 21, 11
   * - ``GT3``, ``GT3_C``
     - 395, 416
     - 21, 11
   * - ``SIG_TS``, ``GT1_TS``
     - 427, 430
     - 3, 3
   * - ``PAR_TS``, ``GT3_TS``
     - 433, 434
     - 1, 1
   * - ``SIGN_TS``
     - 435
     - 3
   * - ``TSF``
     - 438
     - 2

Context states and cost
~~~~~~~~~~~~~~~~~~~~~~~

A context state is one 32-bit word: ``p0`` in bits 9:0, ``p1`` in bits 23:10, the rate index ``r`` in bits 27:24, and bits 31:28, which the lanes ignore on read and write as 0 when they adapt the state. The probability of a 1 is ``q = 16 * p0 + p1`` over 2^15.

A context-coded bin of value b costs ``COST[i]`` in units of 1/256 bit, where ``P = b ? q : 32768 - q`` and ``i = min(63, P >> 9)``, and ``COST[i] = round(-256 * log2((i + 0.5) / 64))``. The table is generated by ``model/cost_table.py``. The state is then updated with ``s0 = (r >> 2) + 2`` and ``s1 = (r & 3) + 3 + s0``:

* ``p0 = p0 - (p0 >> s0) + ((1023 * b) >> s0)``
* ``p1 = p1 - (p1 >> s1) + ((16383 * b) >> s1)``

Each bin is costed and updated with the state that every earlier bin of the candidate has left, however close together bins of one context come. A bypass group of n bins costs 256 n.

Elements whose fields lie outside the ranges above (a block size outside 2 to 5, a last position outside the block, a coefficient before any ``TB_START``) and ``SUBBLOCK`` or ``COEF`` elements out of the order in which VVC visits them give an undefined rate.

The rate is the sum of all the candidate's costs, rounded once to 1/32 bit as ``(sum + 4) >> 3`` and saturated at ``2^24 - 1``.

Lane timing
~~~~~~~~~~~

In each cycle the lane costs at most one context-coded bin or one bypass group. An element without bins (a zero-count ``BYPASS``, an empty ``REGULAR``, a reserved kind or a header inside a candidate) and a header marked ``last`` each take one cycle without bins. ``rateN_valid`` is high for one cycle, 2 cycles after the candidate's last cycle, with or without bins. Candidates of one lane return their rates in order.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``cmd_ready``
     - out
     - 1
     - the command unit is free; low from the cycle after a command is taken until the command has completed
   * - ``cmd_data``
     - in
     - 8
     - the command

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - winning lane
   * - 2
     - commit: copy the winning lane's adapted states into the master table
   * - 3
     - fork: copy the master table into every lane's current snapshot
   * - 4
     - neighbor update: write the winning lane's CU into the neighbor store
   * - 7:5
     - reserved, ignored

Each lane holds two snapshots of the 512 states. A candidate starts from the lane's current snapshot, and the states that it adapts are seen only by that candidate. A lane takes one candidate at a time and, after its candidate ends, starts no other until a command has completed.

A lane is idle whenever no candidate is running: after reset, while it waits for a command, and after a command has released it until its next candidate is granted its neighbor lookup. A candidate runs from the cycle after its lookup is granted until its rate has been returned.

The command unit takes a command whenever ``cmd_ready`` is high. It then waits until every lane is idle and no AXI access to the master table is in progress, and runs its steps in the order commit, fork, neighbor update. Each of commit and fork takes 128 cycles of 128 bits. When the last step is done (or at once, for a command with none of bits 2 to 4), every lane is released and ``cmd_ready`` rises again. A command with none of bits 2 to 4 releases the lanes with their states unchanged. A commit copies the winning lane's merged states: the states that its last candidate adapted, and its current snapshot elsewhere, even when the lane ran no candidate in this decision and a fork has replaced its current snapshot since.

From the cycle after a command is taken until it completes, no lane is granted a neighbor lookup. A lane that was granted its lookup before the command was taken, or in the same cycle, runs its candidate on the states from before the command, and the command waits until that candidate ends. A lane whose header is held in its queue, or whose lookup waits, starts after the command and sees its result.

After a core reset a lane starts no candidate until a command with the fork bit has completed. To start a new slice, software writes the slice's initial states to the master table over AXI and mode decision sends a fork-only command (``0x08``). Mode decision must hold back the new slice's headers until ``cmd_ready`` has risen again, since a header that reaches a released lane earlier can run on the old slice's states.

Neighbor store
~~~~~~~~~~~~~~

The top keeps an above row of 2048 entries for each tree (one for each 4-sample column of a frame up to 8,192 samples wide) and a left column of 32 entries for each tree (one for each 4-sample row of a CTU). When a candidate starts, its lane sends one lookup with ``{tree, row, col}``, and the lookup returns ``above[tree][col]`` and ``left[tree][row]``. A neighbor update writes the winning lane's header entry into ``above[tree][c]`` for each c from ``col`` to ``col + 2^(log2w - 2) - 1`` (ending at 2047) and into ``left[tree][r]`` for each r from ``row`` to ``row + 2^(log2h - 2) - 1`` (ending at 31). Mode decision must not request a neighbor update from a lane that has started no candidate since the last core reset. An entry that was never written reads as an unknown value, so mode decision clears ``avail_above`` and ``avail_left`` where there is no neighbor.

Lookups of the four lanes are granted one a cycle, in round-robin order from the lane after the last one granted. With no other lookups waiting, a lookup takes 4 cycles from the lane's request register to its response register, and a lookup that waits for the three others takes 7.


Latencies
~~~~~~~~~

These bounds are seen at the top's ports, with the lanes idle and no AXI access in progress:

* A fork-only command (``0x08``) keeps ``cmd_ready`` low for at most 138 cycles: 128 words, at most 6 cycles from a master SRAM read to the lane SRAM write, and 4 cycles to start and complete.
* A command without steps (``0x00``) keeps ``cmd_ready`` low for at most 4 cycles.
* A lane whose header is already at its queue head when ``cmd_ready`` rises returns the rate of a candidate of one context-coded bin at most 24 cycles later when it starts alone. When all four lanes start together, each returns its rate at most 3 cycles later than it does alone, since lookups are granted one a cycle.

AXI4-Lite
---------

The slave has 16-bit byte addresses and 32-bit data on ``axi_clk``. Accesses must be 32-bit aligned. ``s_axi_awaddr`` and ``s_axi_wdata`` are taken together: ``s_axi_awready`` and ``s_axi_wready`` rise together, in a cycle in which both valid signals are high. One access is handled at a time. The slave chooses the next access in the ``axi_clk`` cycle before it raises its ready signals. A write offered in that cycle (``s_axi_awvalid`` and ``s_axi_wvalid`` high) goes before a read, and an access offered later waits until the chosen one has completed. ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY (0) for a mapped address and SLVERR (2) for an unmapped one, where a write is ignored and a read returns 0. A write to a read-only register is ignored with OKAY. ``s_axi_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0xDA150001
   * - 0x0004
     - ``STATUS``
     - RO
     - bits 3:0 lane idle as the command unit counts it (low from the lane's lookup grant until the top has seen its ``lane_idle`` rise), bit 4 command waiting or running, bit 5 AXI master-table access in progress
   * - 0x0008
     - ``CONTROL``
     - WO
     - writing 1 to bit 0 clears ``CMD_COUNT``, ``COMMIT_COUNT``, ``FORK_COUNT`` and every ``LANE_PERF`` (a count in the same cycle as the clear is lost); reads 0
   * - 0x0010
     - ``CMD_COUNT``
     - RO
     - commands completed since reset
   * - 0x0014
     - ``COMMIT_COUNT``
     - RO
     - commands with commit completed
   * - 0x0018
     - ``FORK_COUNT``
     - RO
     - commands with fork completed
   * - 0x0020 + 4N
     - ``LANE_PERF``
     - RO
     - for lane N's last returned candidate: bits 15:0 the span (cycles from its first to its last costed bin, inclusive), bits 31:16 the costing cycles among them; each saturates at 0xFFFF, and both read 0 after a candidate without bins
   * - 0x1000 + 4c
     - ``MASTER``
     - RW
     - state word of context c (0 to 511) in the master table

The master table keeps all 32 bits of a state as written; the lanes ignore bits 31:28 and write them as 0 in every state that a candidate adapts. A fork copies all 32 bits, so a commit returns bits 31:28 as forked for a context that the last candidate did not adapt. A write to the master table is a read of the 64-bit word that holds two contexts, followed by a write of the merged word two cycles later. It waits for a running command, and a command waits for it (both halves). When a command and an AXI access to the master table are offered together, the order is free, but exactly one runs first and the other waits until it has completed; the AXI access returns the state from before the command or after it, never a mix.

Lane ports
----------

``rdo_lane`` is placed four times. Its ports, each registered inside the lane, are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset from the top's boundary register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains
   * - ``se_valid``, ``se_ready``, ``se_data``
     - in, out, in
     - 1, 1, 64
     - element stream
   * - ``rate_valid``, ``rate_value``
     - out
     - 1, 24
     - rate
   * - ``bin_costed``
     - out
     - 1
     - high for one cycle, 1 cycle after each cycle that costs a bin or a bypass group, so a candidate's last pulse comes one cycle before its ``rate_valid`` when its last cycle costs bins; the top's ``LANE_PERF`` counts it
   * - ``fork_valid``, ``fork_addr``, ``fork_data``
     - in
     - 1, 7, 128
     - fork word: bits 63:0 to word ``fork_addr`` of the lower snapshot SRAM (contexts 0 to 255), bits 127:64 to the upper (256 to 511)
   * - ``commit_valid``, ``commit_addr``
     - in
     - 1, 7
     - commit read request of one word
   * - ``commit_data``
     - out
     - 128
     - merged states of word ``commit_addr``, 3 cycles after the request at the lane's ports
   * - ``cmd_done``
     - in
     - 1
     - one-cycle pulse: the command has completed
   * - ``lane_idle``
     - out
     - 1
     - no candidate is running
   * - ``nbr_req_valid``, ``nbr_req_ready``, ``nbr_req_data``
     - out, in, out
     - 1, 1, 17
     - neighbor lookup ``{tree, row, col}``; taken in a cycle in which both are high
   * - ``nbr_rsp_valid``, ``nbr_rsp_data``
     - in
     - 1, 78
     - lookup response ``{left, above}``
   * - ``cu_record``
     - out
     - 64
     - header word of the lane's last started candidate

Word a of the state memories holds contexts 2a and 2a+1 (bits 31:0 and 63:32) in the lower SRAM and contexts 256+2a and 257+2a in the upper.

Handshakes between the top and a lane, as seen at the lane's ports (cycle t is the cycle in which the top drives a signal):

* Fork: the lane registers the word at the end of cycle t and writes it to its current snapshot in cycle t+1.
* Commit: ``commit_data`` holds the merged word of the request made in cycle t during cycle t+3. The top issues at most one request a cycle, for words 0 to 127 in order.
* Lookup: ``nbr_req_valid`` stays high, with ``nbr_req_data`` stable, until the lane has registered a cycle in which ``nbr_req_ready`` was high. ``nbr_req_ready`` is a one-cycle grant. The top gives a lane no second grant until it has seen that lane's request low. ``nbr_rsp_valid`` is a one-cycle pulse with the response.
* ``cmd_done`` is a one-cycle pulse to every lane at once. ``lane_idle`` falls at the lane's port three cycles after the grant, because the grant passes the lane's input register, its state machine and its output register. The top registers ``lane_idle`` on arrival and drives no logic from the port before that register, so it sees the fall one cycle later, four cycles after the grant. It therefore counts a lane as running from the cycle of its grant until it has seen ``lane_idle`` low and then high again, and starts a command only when no lane counts as running.
* A lookup response reaches the lane's ports after the lane has registered its grant, and ``cmd_done`` follows the last fork word. The lane registers every input from the top with the same latency, so it sees grants, responses, fork words, commit requests and ``cmd_done`` in the order in which the top drives them.
* ``cu_record`` and ``lane_idle`` are levels. ``cu_record`` does not change while the lane is idle.
