Runs 19 and 20: the lane's rtl check with every merged register listed
=====================================================================

Run 18 left ``rtl`` open on 4 registers that differ from the RTL, all of them fed by 11 RTL registers that the
synthesized netlist does not have. ``signoff run signoff/rdo_lane.toml --only rtl`` was run twice on the lane of
run 17:

* Run 19 (``build/signoff/lane_rtl19``): the ``[[retimed]]`` patterns written with escaped brackets
  (``build_run_b_steps[[]3]``) were refused: ``matches no register of the RTL``.
* Run 20 (``build/signoff/lane_rtl20``): with all 11 registers listed by their plain names, every register,
  output and macro input passed. Its notes: 50 of 15,666 compare points, the SRAM write-data inputs among them,
  rest on 20,000 random cycles rather than a proof, and ``u_front.u_bin_emitter.held_b_ctx[8]``, which lies behind
  a listed register, never changed in those cycles, so nothing in this check exercises it.

The check failed only on its pending row, which had nothing left under it; the row is removed. No whole lane
run has been made with the full list yet.
