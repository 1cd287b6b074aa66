Release 1.0
===========

Release 1.0 is the commit that adds this note. Its RTL, constraints, flow and sign-off configuration are those of
commit ef52d8b (the wording of two rows of ``signoff/pending`` aside), and it rests on run 44 (``runs/44-clean-make-signoff.rst``): one ``make signoff
FLOW_THREADS=12`` on a fresh clone of commit 947ae13 with an empty ``build/``, run to its end without a stop and
without a step by hand, fast-forwarded once, before the top's sign-off, to ef52d8b, which takes the
``daisy_rdo:routing`` row out of ``signoff/pending`` once the top had routed clean. Its verdicts::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS daisy_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same databases (``make release`` runs both; here each level was run as its own
command into ``build/signoff/release``)::

   SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS daisy_rdo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What 1.0 contains
-----------------

* The frozen RTL of both levels (``rtl/``), the reference model and the scenario files that it generates
  (``model/``, ``tests/cases/``), the Murphi models (``model/murphi/``) and the self-checking top-level bench
  (``tb/``).
* The constraints of both levels by mode (``constraints/``) and the lane port budgets
  (``constraints/lane_budgets.csv``, ``doc/budgets.rst``, with the parts as built in run 44).
* The physical flow of both levels from synthesis to GDS (``flow/``), the sign-off configurations (``signoff/``)
  and the project's own checks (``scripts/signoff/``, ``flow/signoff.mk``).
* The documents in ``doc/``, the pin plan (``doc/pin_plan.csv``, generated from run 44's final databases), the flat
  timing excerpts (``runs/44-flat-timing.rst``) and the run records in ``runs/``.
* The hand-off views, which are not committed: ``make views`` (part of ``make flow``) builds both GDS, the lane
  abstract, the Liberty files, netlists, SPEF and SDC of both levels from the final databases of one run into
  ``build/handoff`` (``doc/integration.rst``). Run 44 built them.

Open items
----------

Each stands in ``signoff/pending`` with its figure, its cause and the attempts made:

* ``lane_budgets`` (own check): 49 of the top's parts outside their split of the lane port budgets (46 hold parts,
  whose paths meet hold in flat timing, and 3 setup parts, up to 45.8 ps over), and 4 ``scan_input`` placements
  without a path in ``func``.
* ``floorplan_check`` (own check): the lane's routed utilization, 59.3% against 54% +/- 3%.

Both are the project's own checks, not ``signoff``'s: the design is therefore not signed off in full, though both
levels pass ``signoff``. Every SRAM has only a typical timing view, so every path into or out of an SRAM, the power
and the Liberty views are estimates (``doc/integration.rst``, Estimates and open items).

Tried from a clean checkout
---------------------------

The README's commands, in its order, on fresh clones: ``make test`` (the CI suite with an empty ``HOME``: 17 passed,
0 failed on 947ae13, and again with the lane-flow change that follows this release),
``make model`` (both Murphi models pass, 225 s), ``make cases`` (the scenario files come out unchanged),
``make flow`` and ``make signoff`` (run 44, which includes ``views``; ``make signoff`` ends with make's error
status, since the own checks ``lane-budgets`` and ``floorplan-check`` fail, as listed above), ``make pin-plan``
(``doc/pin_plan.csv`` comes out unchanged), ``make run-b-ctx-proof`` (passes, and the LASTY = 250 copy fails as it
should), and ``make release`` as its two ``signoff run --release`` commands. Apart from those two own checks, no
command failed.
