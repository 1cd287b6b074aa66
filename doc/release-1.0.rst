Release 1.0
===========

Release 1.0 has **not** been made. The release rests on one ``make signoff`` from a clean checkout with SIGNOFF
PASS at both levels and ``signoff run --release`` passing at both, and the latest such run, run 40
(``runs/40-clean-make-signoff.rst``, commit e77d767 fast-forwarded to b862763 during the lane's flow, uninterrupted),
signs off the lane and not the top::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL daisy_rdo (not signed off): 27 passed; failed: lvs; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``lvs`` failed only on its pending row from run 39 (its trace is clean); the row has been removed.
``routing`` is open on 3 router markers.

``signoff run --release`` on the lane's databases of run 39, which run 40 rebuilt unchanged (``make release`` runs
it for both levels)::

   SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It was not run on the top, which fails its sign-off and has an open item, so its release bars cannot pass.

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
  ``build/handoff`` (``doc/integration.rst``). Run 40 built them.

What stands between run 40 and the release
------------------------------------------

Each item is in ``signoff/pending`` with its figure:

* ``daisy_rdo:routing``: 3 router markers at the edges of ``u_lane2``, two on M6 where the top's wire of
  ``net6047`` ends inside the lane's pin cut next to its obstruction, one on M3 at its north-east corner; the
  route repair stage kept them.
* ``flat_timing``: hold at SS -16.5 ps on 13 paths from the lanes' ``nbr_req_data`` into the neighbor arbiter.
* ``lane_budgets``: 48 top parts over their split, and 4 ``scan_input`` placements without a path in ``func``.
* ``floorplan_check``: the lane's routed utilization, 59.3% against 54% +/- 3%.

``daisy_rdo:routing`` is open in the top's sign-off; the other three are the project's own checks (flat timing
of both netlists, the budget split and the floorplan band).
