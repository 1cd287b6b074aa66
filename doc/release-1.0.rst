Release 1.0
===========

Release 1.0 has **not** been made. The release rests on one ``make signoff`` from a clean checkout with SIGNOFF
PASS at both levels and ``signoff run --release`` passing at both, and the latest such run, run 42
(``runs/42-clean-make-signoff.rst``, commit 67e267c fast-forwarded to 14544cb during the top's hold change,
uninterrupted; every figure equals run 41's), signs off the lane and leaves the top open on one check::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN daisy_rdo (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the lane's databases of run 39, which runs 40 to 42 rebuilt unchanged (``make
release`` runs it for both levels)::

   SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It was not run on the top, which has an open check, so its release bars cannot pass.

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
  ``build/handoff`` (``doc/integration.rst``). Run 42 built them.

What stands between run 42 and the release
------------------------------------------

Each item is in ``signoff/pending`` with its figure:

* ``daisy_rdo:routing``: 3 router markers at the north-east corner of ``u_lane2``, two on M6 where the top's wire
  of ``commit_data[261]`` ends inside the lane's pin cut next to its obstruction, one on M3 at the corner; the
  route repair's first round kept them, and its later rounds, in the same session, saved nothing. With each round
  in a session of its own (fa4e77e) the top of run 42 routed clean (run 43, a restart from the repair, not a clean
  run).
* ``lane_budgets``: 51 top parts over their split, and 4 ``scan_input`` placements without a path in ``func``.
* ``floorplan_check``: the lane's routed utilization, 59.3% against 54% +/- 3%.

``daisy_rdo:routing`` is open in the top's sign-off; the other two are the project's own checks (the budget split
and the floorplan band). Flat timing, open after run 40, passes in runs 41 and 42.
