Release 1.0
===========

Release 1.0 has **not** been made. The release rests on one ``make signoff`` from a clean checkout with SIGNOFF
PASS at both levels and ``signoff run --release`` passing at both, and the latest such run, run 39
(``runs/39-clean-make-signoff.rst``), signs off the lane and not the top::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: lvs; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the lane's databases of run 39 (``make release`` runs it for both levels)::

   SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It was not run on the top, which fails its sign-off and has an open item, so its release bars cannot pass.

Run 39 was started on a clean clone of commit 1b1fe85. Its top stopped in the route repair stage on a router
error and was continued by hand from commit f907208 with the flow's own commands, so it is not one uninterrupted
``make signoff`` either.

What 1.0 is to contain
----------------------

* The frozen RTL of both levels (``rtl/``), the reference model and the scenario files that it generates
  (``model/``, ``tests/cases/``), the Murphi models (``model/murphi/``) and the self-checking top-level bench
  (``tb/``).
* The constraints of both levels by mode (``constraints/``) and the lane port budgets
  (``constraints/lane_budgets.csv``, ``doc/budgets.rst``).
* The physical flow of both levels from synthesis to GDS (``flow/``), the sign-off configurations (``signoff/``)
  and the project's own checks (``scripts/signoff/``, ``flow/signoff.mk``).
* The documents in ``doc/``, the pin plan (``doc/pin_plan.csv``, generated from the final databases), and the run
  records in ``runs/``.
* The hand-off views, which are not committed: ``make views`` builds both GDS, the lane abstract, the Liberty
  files, netlists, SPEF and SDC of both levels from the final databases of one ``make signoff`` run into
  ``build/handoff`` (``doc/integration.rst``). Run 39 built them.

What stands between run 39 and the release
------------------------------------------

Each item is in ``signoff/pending`` with its figure:

* ``daisy_rdo:lvs``: one short, ``cu_record[112]`` to ``cu_record[94]``, two output pins of ``u_lane1`` on its east
  edge.
* ``daisy_rdo:routing``: 3 router markers at the edges of ``u_lane1``, two of them on M6 on ``cu_record[112]``;
  the route repair stage stopped on DRT-1231 and kept them.
* ``flat_timing``: hold at SS -4.2 ps on 2 paths from the lanes' ``nbr_req_data[16]`` into the neighbor arbiter.
* ``lane_budgets``: 53 top parts over their split, and 4 ``scan_input`` placements without a path in ``func``.
* ``floorplan_check``: the lane's routed utilization, 59.3% against 54% +/- 3%.

``daisy_rdo:lvs`` fails the top's sign-off and ``daisy_rdo:routing`` is open in it; the other three are the
project's own checks (flat timing of both netlists, the budget split and the floorplan band).
