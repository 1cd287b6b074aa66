Lane port budgets
=================

The lane is hardened once and placed four times, so one set of port budgets must hold in every placement. Each budget splits the time of one path between the two levels. The lane's budget is the lane's part of the path as measured on the routed lane, plus a margin. The top's budget is the rest of the path limit and covers its launch or capture register and its wire to the lane pin.

The first budgets came from the planned floorplan alone, with the top's part estimated from Steiner-tree wire lengths. Those lengths stay in the budget table as the planned lengths of the top's wires (see Planned wire lengths). The current budgets start from the lane parts measured on the routed lane of run 18, and the derivation below gives run 18's measurements. The parts as built in run 85 are given at the end of this page.

``scripts/budgets.py`` holds the measured lane parts and the planned floorplan coordinates and writes two files:

* ``constraints/lane_budgets.tcl``, which the lane's functional SDC sources after it has set ``outside`` from ``at_mean_arrival``
* ``constraints/lane_budgets.csv``, the top's budget table with one row for each port group

Run it from the repository root with ``python3 scripts/budgets.py``. It prints the table as it writes the files.

Path limit
----------

Every path between the levels starts and ends at a register, and the two budgets of a path must sum to at most

   943 - 30 - 60 - 40 = 813 ps.

The terms are the period, the setup uncertainty, 60 ps for the port registers of both levels (each may sit up to 30 ps from its own level's mean clock arrival) and about 40 ps of OCV on the clock paths that the two levels do not share. ``doc/specification.rst`` derives them.

The lane's own timing check already subtracts the 30 ps of uncertainty but knows nothing of the other 100 ps. The lane's SDC therefore carries the top's budget plus those 100 ps:

   -max = 943 - 30 - lane budget = top budget + 100 ps.

For the fork group, the top's budget is 403 ps and the lane's 410 ps, so ``set_input_delay -max`` is 503 ps. The lane's check then allows 943 - 30 - 503 = 410 ps from its fork pins to the setup of its fork registers. Outputs work the same way with ``set_output_delay``.

Hold
----

At FF the same clock terms apply. The port registers take 60 ps as at SS. The unshared clock path has about 40% of its SS delay at FF (about 140 ps), and 5% early on one side with 5% late on the other costs about 14 ps, which is rounded up to 20 ps. Every path must therefore carry 80 ps of minimum delay beyond what each level's own hold check asks for.

The top's share is the minimum delay that it guarantees at FF from its launch register to the lane pin, or from the lane pin to its capture register less that register's hold time. The lane covers the rest of the 80 ps, so its ``-min`` value is the top's share less 80 ps.

.. list-table::
   :header-rows: 1

   * - Lane edge
     - Port groups
     - Top share (ps)
     - Lane share (ps)
     - Lane ``-min`` (ps)
   * - east
     - every group from ``fork`` to ``scan_output``
     - 70
     - 10
     - -10
   * - west
     - ``se``, ``se_ready``, ``rate``
     - 50
     - 30
     - -30

On the east edge the top carries most of the 80 ps. Its wires to the lane pins are about 110 to 236 um long and have repeaters, so they already supply much of the minimum delay. A hold buffer that the top adds on a broadcast group also serves all four lanes, whereas a hold buffer in the lane is built four times. On the west edge the top has only its port buffer between the die port and the lane pin, and it carries 50 ps there. With 40 ps in the lane, the lane's ``rate`` outputs of run 21 missed hold by 7.4 ps at FF, and repair could not add that delay inside their setup budget. Where the top's share falls short, as on the ``se`` inputs, whose external minimum input delay is 0, the top's hold change (``flow/hold_eco.tcl``) puts the smallest delay cell that covers the lane view's hold need in front of the lane pin. Every hold repair before it (after the tree, at global route and in the route change; ``repair_hold`` in ``flow/common.tcl``) leaves the lane input pins alone, since ``repair_timing -hold`` inserts one master for every repair, ``HB4xp67``, which takes 104 ps at SS in front of a lane pin (run 83: 565.8 ps of top part at ``se_data[50]`` of ``u_lane2`` against 483 ps, for a hold need of a few ps at FF).

In ``scan_shift`` the lane's SDC (``constraints/rdo_lane.scan_shift.sdc``) sets ``-min`` to -10 ps on ``scan_in`` and ``scan_out``, as in the functional budgets, and to 0 on every other port. Its ``-max`` values are the tester budgets of 3 ns.

Lane budgets
------------

The lane's part of a group was measured at SS on the routed lane of run 18 (the route-repaired database of run 17 with the sign-off parasitics). For each group it is the largest value of the lane budget less the setup slack over the group's 300 worst paths. Run 18 was built with -40 ps on every port, so where a path has hold buffers, part of its measured delay served the 40 ps of hold that the lane then carried.

On the east edge the lane now carries 10 ps, and the 30 ps handed to the top free some of those hold buffers. A hold buffer is about 2.3 times slower at SS than at FF (``BUFx2_ASAP7_75t_R`` in run 18, 36 ps against 15 ps), so 30 ps at FF free at most 69 ps at SS. The freed delay of a group is the smaller of 69 ps and the hold-buffer delay measured on its path. On the west edge the lane hands 10 ps to the top, which frees at most 23 ps at SS. The lane's budget is

   lane budget = measured part - freed delay + 20 ps,

rounded up to the next 5 ps, and the top's budget is 813 ps less the lane's. The west-edge groups take the larger of 20 ps and half the room that the lane's part and the top's part of run 16 leave of the 813 ps, so that both levels keep the same margin there.

``lane_idle`` keeps no margin. Its two measured parts, 169.5 ps in the lane (run 18) and 639.5 ps at the top (run 16), sum to 809 of the 813 ps, with no margin left on either side (0.5 ps in the lane and 3.5 ps at the top). Those parts were measured while ``lane_idle`` still fed the command unit's grant logic before any top register. The command unit now registers it on arrival (design review B3), so the top's part ends at that register: 107.6 to 197.4 ps in run 85. The budget stays as derived.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - Lane part, run 18 (ps)
     - Hold buffers (ps)
     - Freed (ps)
     - Lane budget (ps)
     - Top budget (ps)
   * - ``se``
     - ``se_valid``, ``se_data``
     - in
     - 332.6
     - 137.5
     - 23.0
     - 330
     - 483
   * - ``se_ready``
     - ``se_ready``
     - out
     - 193.1
     - 0.0
     - 0.0
     - 285
     - 528
   * - ``rate``
     - ``rate_valid``, ``rate_value``
     - out
     - 166.2
     - 0.0
     - 0.0
     - 205
     - 608
   * - ``fork``
     - ``fork_valid``, ``fork_addr``, ``fork_data``
     - in
     - 456.1
     - 264.0
     - 69.0
     - 410
     - 403
   * - ``commit_request``
     - ``commit_valid``, ``commit_addr``
     - in
     - 370.1
     - 209.1
     - 69.0
     - 325
     - 488
   * - ``commit_data``
     - ``commit_data``
     - out
     - 251.8
     - 0.0
     - 0.0
     - 275
     - 538
   * - ``cmd_done``
     - ``cmd_done``
     - in
     - 327.4
     - 148.7
     - 69.0
     - 280
     - 533
   * - ``lane_idle``
     - ``lane_idle``
     - out
     - 169.5
     - 0.0
     - 0.0
     - 170
     - 643
   * - ``bin_costed``
     - ``bin_costed``
     - out
     - 208.8
     - 47.7
     - 47.7
     - 185
     - 628
   * - ``nbr_req``
     - ``nbr_req_valid``, ``nbr_req_data``
     - out
     - 306.1
     - 0.0
     - 0.0
     - 330
     - 483
   * - ``nbr_req_ready``
     - ``nbr_req_ready``
     - in
     - 297.9
     - 127.9
     - 69.0
     - 250
     - 563
   * - ``nbr_rsp``
     - ``nbr_rsp_valid``, ``nbr_rsp_data``
     - in
     - 371.7
     - 150.7
     - 69.0
     - 325
     - 488
   * - ``cu_record``
     - ``cu_record``
     - out
     - 315.1
     - 0.0
     - 0.0
     - 340
     - 473
   * - ``rst_n``
     - ``rst_n``
     - in
     - 448.8
     - 329.1
     - 69.0
     - 400
     - 413
   * - ``scan_input``
     - ``scan_en``, ``scan_in``
     - in
     - 404.8
     - 261.8
     - 69.0
     - 360
     - 453
   * - ``scan_output``
     - ``scan_out``
     - out
     - 227.6
     - 0.0
     - 0.0
     - 250
     - 563

In the SDC every ``-max`` value is the top's budget plus 100 ps.

The scan groups are timed in ``func`` because ``scan_in`` reaches a data pin of the first flip-flop of each chain. ``constraints/lane_budgets.tcl`` holds the ``func`` budgets only.

Top parts in run 16
-------------------

The top's parts below were measured at SS on the routed top of run 16, taking the largest over the four lanes. The planned top part comes from the planned wire lengths (see Planned wire lengths), and the measured sum adds the lane's part of run 18 before any hold buffers are freed.

.. list-table::
   :header-rows: 1

   * - Group
     - Planned top part (ps)
     - Top part, run 16 (ps)
     - Top budget (ps)
     - Left (ps)
     - Measured sum (ps)
   * - ``se``
     - 440
     - 443.8
     - 483
     - 39.2
     - 776.4
   * - ``se_ready``
     - 500
     - 443.6
     - 528
     - 84.4
     - 636.7
   * - ``rate``
     - 500
     - 576.6
     - 608
     - 31.4
     - 742.8
   * - ``fork``
     - 230
     - 447.0
     - 403
     - -44.0
     - 903.1
   * - ``commit_request``
     - 230
     - 403.9
     - 488
     - 84.1
     - 774.0
   * - ``commit_data``
     - 210
     - 278.9
     - 538
     - 259.1
     - 530.7
   * - ``cmd_done``
     - 250
     - 354.6
     - 533
     - 178.4
     - 682.0
   * - ``lane_idle``
     - 160
     - 639.5
     - 643
     - 3.5
     - 809.0
   * - ``bin_costed``
     - 160
     - 490.8
     - 628
     - 137.2
     - 699.6
   * - ``nbr_req``
     - 240
     - 162.8
     - 483
     - 320.2
     - 468.9
   * - ``nbr_req_ready``
     - 230
     - 247.7
     - 563
     - 315.3
     - 545.6
   * - ``nbr_rsp``
     - 290
     - 528.5
     - 488
     - -40.5
     - 900.2
   * - ``cu_record``
     - 240
     - 433.4
     - 473
     - 39.6
     - 748.5
   * - ``rst_n``
     - 280
     - 403.6
     - 413
     - 9.4
     - 852.4
   * - ``scan_input``
     - 290
     - 265.2
     - 453
     - 187.8
     - 670.0
   * - ``scan_output``
     - 260
     - 82.4
     - 563
     - 480.6
     - 310.0

Every group fits its top budget except two. ``fork`` takes 447.0 ps against 403 ps, and ``nbr_rsp`` takes 528.5 ps against 488 ps. Their measured sums, 903.1 ps and 900.2 ps, exceed 813 ps, so no split of the budgets can close them. Even with the full 69 ps freed and no margin they come to 834.1 ps and 831.2 ps. These two groups stay open until the top's parts come down. The top's parts in run 16 are about 220 ps above the planned 230 ps and 290 ps (217.0 ps and 238.5 ps), and the cause is not yet known.

Planned wire lengths
--------------------

The lane pins are grouped as in the pin table of ``doc/specification.rst`` (Floorplan). The plan placed lanes 0 and 1 R0 and mirrored lanes 2 and 3 about the x axis, so that the bus pins of every lane face the middle of the die. The built floorplan places all four R0 (``doc/specification.rst``, Floorplan), and ``scripts/signoff/lane_budgets.py`` checks the budgets on the built placements. Each group is evaluated at both ends of its pin span, because the worst bit of a group is one of its end bits. The top endpoints below are typed into the script from the planned floorplan. Each is evaluated at its center height plus and minus the half-height given, because the registers of a wide group are spread along y.

.. list-table::
   :header-rows: 1

   * - Top endpoint
     - x (um)
     - y (um)
     - Half-height (um)
   * - fork launch registers
     - 215.3
     - 99.0
     - 20
   * - commit request register
     - 219.3
     - 99.0
     - 3
   * - commit select and registers
     - 223.3
     - 99.0
     - 20
   * - command unit (``cmd_done``, ``lane_idle``, ``LANE_PERF``)
     - 217.3
     - 111.0
     - 4
   * - neighbor registers (arbiter, request, response, update select)
     - 260.3
     - 99.0
     - 12
   * - core reset register
     - 232.0
     - 4.0
     - 0
   * - scan ports
     - 250.0
     - 2.0
     - 0

The lane east edge is at x = 207.3 um and the west edge at x = 5.0 um. Three kinds of connection occur:

* A broadcast group connects one top endpoint to the same pin of all four lanes, so each of its bits is a tree of five terminals.
* A single-lane group connects one lane's pin to its top endpoint. It is evaluated for each of the four lanes, and the worst lane is kept.
* A west-edge group crosses the port buffer column from the die port straight to the lane pin opposite it, 5 um.

For two terminals in the rectilinear plane every monotone path is a shortest one and has the length ``|dx| + |dy|`` ("Optimal Networks" by A. O. Ivanov and A. A. Tuzhilin, Section 1.1, Connecting Two Points). The estimate of a single-lane group is that distance.

For five terminals the script computes the rectilinear Steiner minimal tree exactly. Its length is the smallest length of a minimal spanning tree over the terminals together with added Steiner points ("Optimal Networks", Section 1.2.2, Shortest tree: Fermat–Steiner Problem). A tree on n terminals needs at most n - 2 Steiner points ("The Steiner Problem on Narrow and Wide Cones" by A. Lee, J. Lytle, D. Halverson and D. Sampson, Section 2, Preliminaries), and by Hanan's grid theorem they can be taken where the vertical and horizontal lines through the terminals cross. The script tries every set of up to three such points (at most 26 trees for these terminals) and keeps the shortest. It builds each minimal spanning tree with Prim's algorithm, as described in Section 6 (The n-point problem) of the same paper.

As a check, the script also computes the minimal spanning tree of the terminals alone and stops unless the ratio of the two lengths lies above 1/2 and at most 1, the bounds on the Steiner ratio of any metric space ("Optimal Networks", Section 4.1, Steiner Ratio of a Metric Space, Assertion 4.1 and Corollary 4.2). The ratios found are 0.90 to 1.00. They are close to 1 because the four lane pins of a bit lie on one vertical line, so a Steiner point saves only part of the endpoint's own branch. Section 1.2.3 of "Optimal Networks" (Minimizing over Different Ambient Spaces: Minimal Fillings) shows a case in the rectilinear plane where a Steiner point saves a quarter, a tree of 3/2 against a spanning tree of 2.

Length is converted to delay at 0.75 ps/um for a buffered M6 or M7 line at SS with the 5% late derate. This figure lies in the upper part of the 0.5 to 0.8 ps/um expected for such lines, because the top's repeaters will mostly be small. The whole tree length is charged to every sink, which bounds the path to the farthest lane and leaves room for the load of the other branches. The lengths and delays are in ``constraints/lane_budgets.csv`` (columns ``steiner_um``, ``spanning_um`` and ``wire_ps``).

.. list-table::
   :header-rows: 1

   * - Group
     - Worst lane
     - Steiner tree (um)
     - Spanning tree (um)
     - Wire delay (ps)
   * - ``se``
     - any
     - 5.0
     - 5.0
     - 3.8
   * - ``se_ready``
     - any
     - 5.0
     - 5.0
     - 3.8
   * - ``rate``
     - any
     - 5.0
     - 5.0
     - 3.8
   * - ``fork``
     - all four
     - 151.0
     - 152.0
     - 113.2
   * - ``commit_request``
     - all four
     - 157.0
     - 169.0
     - 117.8
   * - ``commit_data``
     - 0
     - 119.5
     - 119.5
     - 89.6
   * - ``cmd_done``
     - all four
     - 178.0
     - 188.0
     - 133.5
   * - ``lane_idle``
     - 3
     - 110.0
     - 110.0
     - 82.5
   * - ``bin_costed``
     - 3
     - 110.5
     - 110.5
     - 82.9
   * - ``nbr_req``
     - 0
     - 151.0
     - 151.0
     - 113.2
   * - ``nbr_req_ready``
     - 0
     - 151.1
     - 151.1
     - 113.3
   * - ``nbr_rsp``
     - all four
     - 234.0
     - 260.0
     - 175.5
   * - ``cu_record``
     - 0
     - 159.5
     - 159.5
     - 119.6
   * - ``rst_n``
     - all four
     - 214.4
     - 214.4
     - 160.8
   * - ``scan_input``
     - all four
     - 235.2
     - 235.2
     - 176.4
   * - ``scan_output``
     - 0
     - 235.7
     - 235.7
     - 176.8

Broadcast groups list "all four" because their tree reaches every lane. The planned top part adds these estimates at SS to the wire delay and is rounded up to the next 10 ps:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Applies to
   * - clock-to-output of a top launch register
     - 70 ps
     - top to lane
   * - first repeater, slews and the lane pin loads
     - 40 ps
     - top to lane, lane to top
   * - port buffer
     - 50 ps
     - west-edge groups
   * - reset mask ahead of the port buffer
     - 20 ps
     - ``se_ready``, ``rate``
   * - 4:1 select of the winning lane
     - 45 ps
     - ``commit_data``, ``nbr_req``, ``cu_record``
   * - setup of a top capture register
     - 35 ps
     - lane to top
   * - input delay of mode decision
     - 380 ps
     - ``se``
   * - output delay to mode decision
     - 420 ps
     - ``se_ready``, ``rate``

These planned top parts were the top budgets of the first derivation. They are kept for comparison only and set no budget.

Checking the budgets
--------------------

``python3 scripts/check_budgets.py`` reads ``constraints/lane_budgets.tcl`` and ``constraints/lane_budgets.csv``. It takes the period and the setup uncertainty of ``core_clk`` from ``signoff/rdo_lane.limits.toml`` and the lane ports from the Lane ports table of ``doc/interface.rst`` and from ``rtl/lane/rdo_lane.sv``, which must agree. It fails with exit status 1 when:

* a file is missing, or a line of the Tcl file cannot be read
* a port pattern matches no lane port, or a port of the other direction
* a lane port other than ``clk`` lacks one ``-max`` value, one ``-min`` value or one row of the table
* the top's budget and the lane's budget of a port sum above 813 ps
* the two hold shares of a port cover less than 80 ps

``tests/cases/lane_budgets_sum_814.tcl`` is a copy of the Tcl file in which the fork group's ``-max`` value is 502 ps instead of 503 ps, so its two budgets sum to 403 + 411 = 814 ps. When the budgets change, you regenerate the case from the new Tcl file in the same way. Running the check on it

.. code-block:: sh

   python3 scripts/check_budgets.py --constraints tests/cases/lane_budgets_sum_814.tcl

prints one failure for each of ``fork_addr``, ``fork_data`` and ``fork_valid`` and exits with status 1.

As built
--------

The tables below give each group's measured parts on the final databases of run 85 (a clean ``make signoff``, commit ef57558), in all four placements, beside its budgets. Release 1.0 rests on run 44. ``scripts/budgets_as_built.py`` writes them from the measurements of ``make -f flow/signoff.mk lane-budgets`` (``build/checks/lane_budgets/final``)::

   python3 scripts/budgets_as_built.py --work build/checks/lane_budgets/final --run "run 85" \
     --output doc/budgets_as_built.inc

The top's repairs time the lane pins against the lane views' arcs, which leave 150 to 190 ps of setup slack on paths whose top part is over the split (run 84: ``cu_record`` of ``u_lane1`` 515.2 ps against 473 ps, ``nbr_rsp`` of ``u_lane3`` 507.8 ps against 488 ps). The setup change therefore measures each lane pin's top part as the check does (``flow/lane_split.tcl``) and swaps the top's cells on every path over its budget less 5 ps to their SLVT twins, keeping only the swaps after which each cell's outputs hold 24 ps of hold slack at FF in both modes (``flow/setup_eco.tcl``). In run 85 that took 16 cells on the paths of ``cu_record[3]`` and ``cu_record[4]`` of ``u_lane1`` and ``nbr_rsp_data[45]`` of ``u_lane3``, and no setup part of the top is over its split.

49 group placements miss. 45 are hold parts, all at the top (worst ``nbr_req`` of ``u_lane1``, -23.5 ps against 70 ps), whose hold change meets the lane views' own hold values and not the 70 ps and 50 ps shares. ``scan_input`` has no setup path in ``func``, where the top's ``scan_in`` ports are false paths, and the check counts those 4 placements as misses too. Flat timing of the same run misses hold at FF by up to 15.0 ps on 7 paths from the top into ``u_lane2``'s input registers and meets every other path (``runs/85-clean-make-signoff.rst``); the 12 hold sums under 80 ps below are where the split's hold terms are not covered. The budgets are left as they are. The open findings on the split are B1 to B6 in ``doc/design_review.rst``.

.. include:: budgets_as_built.inc
