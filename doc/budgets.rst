Lane port budgets
=================

The lane is hardened once and placed four times, so one set of port budgets must hold in every placement. Each budget splits the time of one path between the two levels. The top's share covers its launch or capture register and its wire to the lane pin, estimated from the planned floorplan for the worst of the four lanes. The lane's share is what remains of the path limit.

``scripts/budgets.py`` computes the budgets from a few typed-in coordinates of the planned floorplan and writes two files:

* ``constraints/lane_budgets.tcl``, which the lane's functional SDC sources after it has set ``outside`` from ``at_mean_arrival``
* ``constraints/lane_budgets.csv``, the top's budget table with one row for each port group

Run it from the repository root with ``python3 scripts/budgets.py``. It prints the table as it writes the files. When the first floorplan is measured, you replace the coordinates at the head of the script and run it again.

Path limit
----------

Every path between the levels starts and ends at a register, and the two budgets of a path must sum to at most

   943 - 30 - 60 - 40 = 813 ps.

The terms are the period, the setup uncertainty, 60 ps for the port registers of both levels (each may sit up to 30 ps from its own level's mean clock arrival) and about 40 ps of OCV on the clock paths that the two levels do not share. ``doc/specification.rst`` derives them.

The lane's own timing check already subtracts the 30 ps of uncertainty but knows nothing of the other 100 ps. The lane's SDC therefore carries the top's budget plus those 100 ps:

   -max = 943 - 30 - lane budget = top budget + 100 ps.

For the fork group, the top's budget is 230 ps and the lane's 583 ps, so ``set_input_delay -max`` is 330 ps. The lane's check then allows 943 - 30 - 330 = 583 ps from its fork pins to the setup of its fork registers. Outputs work the same way with ``set_output_delay``.

Hold
----

At FF the same clock terms apply. The port registers take 60 ps as at SS. The unshared clock path has about 40% of its SS delay at FF (about 140 ps), and 5% early on one side with 5% late on the other costs about 14 ps, which is rounded up to 20 ps. Every path must therefore carry 80 ps of minimum delay beyond what each level's own hold check asks for.

The 80 ps are split evenly. The top guarantees at least 40 ps at FF from its launch register to the lane pin, or from the lane pin to its capture register less that register's hold time. The lane covers the other 40 ps, so every ``-min`` value in the file is 40 - 80 = -40 ps. A register-launched path in the top already has about 28 ps of clock-to-output at FF and at least one repeater. Where the top's share falls short, as on the ``se`` inputs, whose external minimum input delay is 0, the top adds hold buffers on its side.

Wire estimates
--------------

The lane pins are grouped as in the pin table of ``doc/specification.rst`` (Floorplan). The plan placed lanes 0 and 1 R0 and mirrored lanes 2 and 3 about the x axis, so that the bus pins of every lane face the middle of the die; the built floorplan places all four R0 (``doc/specification.rst``, Floorplan), and ``scripts/signoff/lane_budgets.py`` checks the budgets on the built placements. Each group is evaluated at both ends of its pin span, because the worst bit of a group is one of its end bits. The top endpoints below are typed into the script from the planned floorplan. Each is evaluated at its center height plus and minus the half-height given, because the registers of a wide group are spread along y.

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

Delay
-----

Length is converted to delay at 0.75 ps/um for a buffered M6 or M7 line at SS with the 5% late derate. This figure lies in the upper part of the 0.5 to 0.8 ps/um expected for such lines, because the top's repeaters will mostly be small. It is an estimate until the first placement measures it. The whole tree length is charged to every sink, which bounds the path to the farthest lane and leaves room for the load of the other branches.

The other terms of the top's budget are estimates at SS:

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

The sum is rounded up to the next 10 ps to give the top's budget, and the lane's budget is 813 ps less the top's.

Budget table
------------

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Worst lane
     - Wire estimate (um)
     - Top budget (ps)
     - Lane budget (ps)
     - Sum (ps)
   * - ``se_valid``, ``se_data``
     - in
     - any
     - 5.0
     - 440
     - 373
     - 813
   * - ``se_ready``
     - out
     - any
     - 5.0
     - 480
     - 333
     - 813
   * - ``rate_valid``, ``rate_value``
     - out
     - any
     - 5.0
     - 480
     - 333
     - 813
   * - ``fork_valid``, ``fork_addr``, ``fork_data``
     - in
     - all four
     - 151.0
     - 230
     - 583
     - 813
   * - ``commit_valid``, ``commit_addr``
     - in
     - all four
     - 157.0
     - 230
     - 583
     - 813
   * - ``commit_data``
     - out
     - 0
     - 119.5
     - 210
     - 603
     - 813
   * - ``cmd_done``
     - in
     - all four
     - 178.0
     - 250
     - 563
     - 813
   * - ``lane_idle``
     - out
     - 3
     - 110.0
     - 160
     - 653
     - 813
   * - ``bin_costed``
     - out
     - 3
     - 110.5
     - 160
     - 653
     - 813
   * - ``nbr_req_valid``, ``nbr_req_data``
     - out
     - 0
     - 151.0
     - 240
     - 573
     - 813
   * - ``nbr_req_ready``
     - in
     - 0
     - 151.1
     - 230
     - 583
     - 813
   * - ``nbr_rsp_valid``, ``nbr_rsp_data``
     - in
     - all four
     - 234.0
     - 290
     - 523
     - 813
   * - ``cu_record``
     - out
     - 0
     - 159.5
     - 240
     - 573
     - 813
   * - ``rst_n``
     - in
     - all four
     - 214.4
     - 280
     - 533
     - 813
   * - ``scan_en``, ``scan_in``
     - in
     - all four
     - 235.2
     - 290
     - 523
     - 813
   * - ``scan_out``
     - out
     - 0
     - 235.7
     - 260
     - 553
     - 813

Broadcast groups list "all four" because their tree reaches every lane. The Steiner and spanning tree lengths of every group stand in ``constraints/lane_budgets.csv``. In the SDC, every ``-max`` value is the top's budget plus 100 ps and every ``-min`` value is -40 ps.

The scan groups are timed in ``func`` because ``scan_in`` reaches a data pin of the first flip-flop of each chain. Their top endpoint is taken at the scan ports on the south edge, which bounds a connection through any of the top's own chain flip-flops. The file holds the ``func`` budgets only. The ``scan_shift`` SDC uses the tester budgets of 3 ns.

Every lane port is registered next to its pin, so the lane's own paths are short, about 100 ps from an input pin to the setup of its register and about 130 ps from a register to an output pin (estimates). The smallest lane budget, 333 ps on the west-edge outputs, leaves about 200 ps of that as margin.

Checking the budgets
--------------------

``python3 scripts/check_budgets.py`` reads ``constraints/lane_budgets.tcl`` and ``constraints/lane_budgets.csv``. It takes the period and the setup uncertainty of ``core_clk`` from ``signoff/rdo_lane.limits.toml`` and the lane ports from the Lane ports table of ``doc/interface.rst`` and from ``rtl/lane/rdo_lane.sv``, which must agree. It fails with exit status 1 when:

* a file is missing, or a line of the Tcl file cannot be read
* a port pattern matches no lane port, or a port of the other direction
* a lane port other than ``clk`` lacks one ``-max`` value, one ``-min`` value or one row of the table
* the top's budget and the lane's budget of a port sum above 813 ps
* the two hold shares of a port cover less than 80 ps

``tests/cases/lane_budgets_sum_814.tcl`` is a copy of the Tcl file in which the fork group's ``-max`` value is 329 ps, so its two budgets sum to 814 ps. Running the check on it

.. code-block:: sh

   python3 scripts/check_budgets.py --constraints tests/cases/lane_budgets_sum_814.tcl

prints one failure for each of ``fork_addr``, ``fork_data`` and ``fork_valid`` and exits with status 1.

Not covered yet
---------------

The budgets are not yet measured on the placed design. That needs the arrival at every lane pin in each of the four placements against the top's budget, and the lane's own slack against the lane's budget, and it is later work. Until then every wire length, delay and budget on this page is an estimate from the planned floorplan.
