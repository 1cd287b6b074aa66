Run 18: whole sign-off run of the repaired lane
===============================================

``signoff run signoff/rdo_lane.toml --record`` (output in ``build/signoff/rdo_lane_run18``) on the lane of run 17,
flow at commit 6fa7ea1::

   SIGNOFF OPEN rdo_lane (not signed off): 25 passed; open: rtl, clocks; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Every failure is on the pending list. ``slack``, ``electrical``, ``grid``, ``routing``, ``ir``, ``lvs``, ``drc``,
``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants`` and ``power`` pass. Its 19 figures are in
``runs/signoff.csv``, the lane's first record there::

   setup_slack_ns 0.014464 (SS)    hold_slack_ns 0.007153 (FF)    port_skew_ns 0.0314
   clock_slew_ps 66.766 (TT)       ir_drop_pct 0.353              power_mw 48.64
   cell_area_um2 4057.9            utilisation_pct 59.8           wire_length_um 200,663

The two open checks:

* ``clocks``: 2 of 4,904 clock pins at 66.8 ps of slew at TT against 60 ps, the worst at
  ``u_core.u_snapshot.u_dirty.dirty[267]``. The route repair leaves clock nets alone.
* ``rtl``: 4 of 4,960 registers (``u_front.u_bin_emitter.held_b_ctx[8]``, ``held_b_steps[3]``, ``[7]``,
  ``[11]``) differ and 28 SRAM write-data inputs are undecided. The check names 11 RTL registers with no partner
  in the netlist (``u_front.build_run_b_steps[3]``, ``[7]``, ``[11]``, ``build_run_b_ctx[8]``,
  ``u_residual_template.corner_level[0]``, ``corner_valid[0]``) through which every difference comes. The
  ``[[retimed]]`` entry of this run, written from run 15's list, lacked ``build_run_b_steps[3]`` and
  ``build_run_b_ctx[8]``, and the check names ``held_b_steps[3]`` and ``held_b_ctx[8]`` as reached by no listed
  register. The entry now lists all 11 (a version with escaped brackets matched no register and was refused).
