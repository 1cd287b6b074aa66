Protocol models
===============

Two parts of the design read shared state and write it later, and both are model-checked in Murphi beside the RTL. The decision model covers the messages between the command unit, the neighbor arbiter, the AXI master-table port and the lanes. The pipeline model covers the lane's context update loop cycle by cycle. Both lie in ``model/murphi`` and are checked with Rumur at the smallest size at which requests collide.

Running the models
------------------

You need the Debian package ``rumur``. Run the models with::

   make model

``model/murphi/run.sh`` generates each checker, compiles it with ``cc -O2 -mcx16``, runs it and prints its progress every 30 s. A model passes when Rumur reports no error and every ``cover`` case was reached. It fails on an error, on a cover case that was never reached and on a run that has no result within its limit. The models are not part of CI.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MURPHI_THREADS``
     - 2
     - checker threads
   * - ``MURPHI_LIMIT``
     - 300
     - time limit of each model in seconds
   * - ``MURPHI_WORK``
     - ``build/murphi``
     - generated C, checkers and logs

You can name the models to run, for example ``model/murphi/run.sh decision``. The checkers are generated with ``--deadlock-detection stuck``, so a state without any enabled rule is an error.

Measured with two threads on the shared build machine:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``decision``
     - 9,770,664
     - 35,068,092
     - 145 to 152 s
   * - ``update_pipeline``
     - 5,421,184
     - 37,930,336
     - 109 to 143 s

Decision model
--------------

``decision.m`` has two lanes and a master table of two words, each of two contexts. Software reads and writes context 0. Candidates adapt context 1, which shares word 0 with context 0, and context 2 in word 1. Context 3 never changes. A state takes one of two values, and the lanes, the values and the neighbor tags are symmetric.

Mode decision offers a command whenever ``cmd_ready`` is high, with commit, fork and neighbor update in every combination and either lane as winner, and a header to every released lane at any time. Software offers one AXI access to the master table at a time. Each lane runs the decision state machine of the lane front end (waiting for a fork, ready, requesting, looking up, running, waiting for the command).

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Modelled as
   * - ``nbr_req_ready`` (grant), ``nbr_rsp_valid``
     - top to lane
     - one message each; the lookup reads the neighbor store between them
   * - ``fork_valid``, ``commit_valid``, ``cmd_done``
     - top to lane
     - one message each, a fork word to both lanes at once
   * - ``commit_data``
     - lane to top
     - one message for each commit request
   * - ``lane_idle``
     - lane to top
     - its falling edge, sent when the lane registers its grant, and its rising edge are messages, taken in that order and each after any delay, as through the lane's output register and the top's arrival register; the grant shadow counts the lane as running from its grant until the top takes the fall, and the seen level from then until it takes the rise
   * - master-table port
     - AXI and command unit
     - one arbiter; an AXI write reads the word in one step, is answered with OKAY in the next and writes the merged word in a third

A lane asserts on every message that its state does not expect, so a message in the wrong state is an error.

A neighbor update moves the neighbor store to a new tag, and the arbiter records at each grant the tag that the lookup must return. A commit records the winner's merged states when it starts. The model also keeps the master table as software and the commands have left it, and updates that copy when an AXI write is answered and when a commit ends.

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - No fork word, commit request or ``cmd_done`` reaches a lane while it runs a candidate. No grant reaches a lane that is not requesting or was never forked, and the arbiter grants no lane that the top still counts as running. The top sees a ``lane_idle`` fall only from a lane whose grant shadow is set, and a rise only from a lane that it has seen low. Fork words are the only writes to a current snapshot, and the command unit and the AXI port the only writers of the master table, so a write out of turn shows in the data checks.
   * - Data
     - After every fork each lane's current snapshot equals the master table, and after commit and fork both equal the winner's merged states. The master table equals every AXI write that got OKAY and every completed commit, and during a commit each master word holds its state from before or after the commit. An AXI read returns the state from before or after a command.
   * - Order
     - Commit words arrive in order. A lookup returns the neighbor update of every command taken before its grant.
   * - Progress
     - At any point the offers can stop, after which every command, AXI access, lookup and candidate must complete and the model must settle with no message in flight. A state in which nothing can move is reported as a deadlock.

The cover cases show that the run reaches a command that waits for a granted lane, a command that waits for a lane that has registered its grant while its ``lane_idle`` fall has not yet reached the top, a command that waits for an AXI write, an AXI write that waits for a command, a lookup that waits for a command, a fork-only command sent while both lanes are released and idle, and a commit of a lane that was forked after its candidate.

Rules that the model needs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification must state each of these rules, since the model passes only with them:

1. The lane registers every input from the top with the same latency, so it sees grants, lookup responses, fork words, commit requests and ``cmd_done`` in the order in which the top drives them. The top drives ``cmd_done`` after the last fork word, so a lane writes its last fork word no later than the cycle in which it registers ``cmd_done``.
2. A lookup response reaches the lane's ports after the lane has registered its grant.
3. The top counts a lane as running from the cycle of its grant until ``lane_idle`` rises again, and a command starts its first step only when no lane counts as running. The top bridges the cycles between the grant and the fall of ``lane_idle`` as it sees it with a grant shadow that holds until that fall, not with a fixed count, so the rule holds however late ``lane_idle`` reaches the command unit. It is seen four cycles after the grant in the RTL, three at the lane's ports and one in the top's arrival register.
4. No lookup is granted while a command waits or runs, and the neighbor update has landed before ``cmd_ready`` rises.
5. One arbiter gives the master-table port either to an AXI access or to the first step of a command. An AXI access is not granted while a command is in its steps, and a command does not start while an AXI write is between its read and its write. A command that still waits for its lanes does not hold off an AXI access.
6. A commit copies the winner's merged states, which are its last candidate's adapted states over its current snapshot, also after a fork. Mode decision must not name a lane in a commit before its first fork after power-up, because its snapshots are then undefined.
7. ``cmd_done`` moves a lane that waits for a fork to ready only if the lane has taken a fork word since reset. It leaves a lane that is ready or requesting as it is.

What the decision model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two lanes stand for four, so the round-robin order, its fairness and the longest lookup latency are not checked. Two words stand for the 256 words of the two banks, and cycle counts (fork and lookup latencies, ``cmd_ready`` timing, the latency of ``lane_idle`` to the top) are not modelled. A candidate makes its writes in one step at its end, and adapts at most one context. AXI accesses go to context 0 only, every write changes the state, and the AXI clock, handshakes, responses, SLVERR and counters are left out. Resets are modelled only as the start state after a core reset, with the master table loaded and the lane snapshots undefined. The neighbor store holds a tag in place of entries. The progress check asks only that everything completes once offers stop, so a command that is delayed for ever by back-to-back AXI accesses is not found.

Pipeline model
--------------

``update_pipeline.m`` models one lane's update loop on one bank of three words, each holding two contexts. It has the current and next snapshots, the dirty vector, the two pipeline stages after the read, the two forwarding registers and the half-word write. In every cycle of a candidate a bin on any context can enter, or none, in any pattern. Between candidates, fork words can rewrite any word of the current snapshot, and a candidate start clears the dirty vector.

A state is named by the number of updates that the running candidate has made to it, counted modulo 3, and by its context. ``STALE`` stands for whatever an earlier candidate left in the next snapshot. A read of a next-snapshot word that is written in the same cycle returns ``GARBAGE``.

The cycle follows the plan. Bin n reads both snapshots at edge e0, its read data is registered at e1, and at e2 its state is selected, updated and written to the next snapshot with a half-word mask, and its dirty bit is set. The select takes the whole word from the first forwarding register if it holds the same word, else from the second, else each half from the next or current read data by its dirty bit. The written word, with the updated half and the other half as selected, enters the first forwarding register, and the registers shift every cycle.

A plain array of states, updated once for every bin, is the reference. The model checks that every bin selects a state that is not ``GARBAGE``, that belongs to its own context and that equals the reference, and that the merged states equal the reference once the candidate has ended. The cover case shows that a bin reaches the pattern in which its read meets a write of its own word and its own state is dirty, so only the second forwarding register holds the right state. This is the case of contexts A and B in one word, B already dirty, and bins on A, then C, then B.

Rules that the pipeline model needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The forwarding registers compare word addresses (bank and word), never context indices, and carry the whole merged word as written. The register of the previous bin has priority over the register of the bin before it.
2. The other half of a forwarded word is the other context's merged state as the bin selected it, because a later bin on that context takes it from the register.
3. The read data of a next-snapshot word that is written in the same cycle is never selected, since that word is always in the second forwarding register.
4. The dirty bit of a write must reach the select of the third bin after the write. A dirty bit that is set one or two cycles after its write passes, and one set three cycles after fails.
5. The current snapshot is written only between candidates.
6. A candidate starts only after the last write of the previous one has landed and both forwarding registers are empty, and its start clears the dirty vector.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One bank of three words stands for two banks of 128. Bin values, the two-rate update, the cost and the rate are left out, since a counted update shows every lost or repeated one. Bypass groups and elements without bins are cycles without a bin. The commit reads and fork writes of the other model are replaced by a check of the merged states at the end and by fork words between candidates.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Model
     - Case
     - Rule
     - Bench case that should cover it
   * - decision
     - After reset, a release (``0x00``) completes but lane 1 has not yet taken its ``cmd_done``. A fork-only command starts, lane 1 takes the first fork word and then the old ``cmd_done``, leaves the wait for a fork, is granted after the fork and then takes the fork's ``cmd_done`` while it runs.
     - 1
     - after a core reset, ``0x00`` and ``0x08`` back to back with headers waiting in every lane; no lane starts before the fork-only command completes, and every first rate uses the forked states
   * - decision
     - A lookup response reached the lane before its grant, and the lane rejected it.
     - 2
     - a lookup on each lane alone and on all four lanes together, checked for the grant-to-response order at the lane ports
   * - decision
     - A release was taken while lane 0 ran, and lane 0 was named as winner of the next command with commit. A model that dropped a released lane's adapted states lost that candidate's states.
     - 6
     - a release taken while lane 0 runs, then a commit that names lane 0; the master table must hold lane 0's adapted states
   * - decision
     - With the top counting a lane as running only once ``lane_idle`` has fallen, a command with commit taken just after lane 0's grant started before lane 0 had registered the grant, and its commit request reached lane 0 while the candidate ran.
     - 3
     - a command offered in exactly the cycle of a lane's grant, with the lane's candidate using adapted and forked contexts; no fork word may reach the lane before its rate
   * - update pipeline
     - None with the rules above.
     -
     - bins on contexts A, C and B of one word with B dirty, and back-to-back and one-apart bins on one context

Broken rules
------------

Each rule was broken once in a scratch copy of its model to confirm that Rumur reports it:

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Reported
   * - decision
     - a command starts while a lane runs
     - commit request to a lane that runs a candidate
   * - decision
     - the top counts a lane as running from its ``lane_idle`` fall, not from its grant
     - commit request to a lane that runs a candidate
   * - decision
     - the grant shadow ends when the lane registers its grant, before the top sees ``lane_idle`` low
     - commit request to a lane that runs a candidate
   * - decision
     - a command starts during an AXI write
     - lane snapshot differs from the master after a fork
   * - decision
     - an AXI write starts during a command
     - lane snapshot differs from the master after a fork
   * - decision
     - a lookup is granted while a command waits
     - lookup misses the neighbor update of the preceding command
   * - decision
     - the neighbor update lands after ``cmd_ready`` rises
     - lookup misses the neighbor update of the preceding command
   * - decision
     - a command waits for every lane to end a candidate, not for every lane to be idle
     - deadlock on a fork-only command to released lanes
   * - update pipeline
     - forwarding compares context indices
     - garbage read data reaches a state
   * - update pipeline
     - one forwarding register only
     - garbage read data reaches a state
   * - update pipeline
     - the second forwarding register has priority
     - bin sees a state other than the one that earlier bins left
   * - update pipeline
     - a fork word is written while a candidate runs
     - merged state differs from the reference after the candidate
   * - update pipeline
     - the dirty bit is set three cycles after its write
     - bin sees a state other than the one that earlier bins left
   * - update pipeline
     - candidate start keeps the dirty vector
     - merged state differs from the reference after the candidate
