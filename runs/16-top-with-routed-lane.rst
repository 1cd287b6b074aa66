Run 16: the top of run 14 streamed with the routed lane of run 15, whole sign-off run and own checks
=====================================================================================================

The top was not rebuilt. Its routed database of run 14 was streamed to GDS again (the ``stream_gds`` step of
``top-final``) with the lane GDS of run 15, which has the outline and pins of the run 13 abstract that the top
was laid out on, and the whole ``signoff run signoff/daisy_rdo.toml`` (output in ``build/signoff/daisy_rdo_run16``)
ran on it with the run 15 lane's timing views::

   SIGNOFF FAIL daisy_rdo (not signed off): 19 passed; failed: macros, ir; open: equiv, rtl, drc, lvs, slack,
   clocks, electrical, levels, record

Against run 14, whose GDS merged the run 12 lane:

* ``ir`` now passes, so its pending row failed: the 9.96% drop of run 14 came from the mismatched lane layout.
* ``lvs``: 4 shorts, down from 1,156 opens and 2 shorts, among them ``commit_data`` and ``fork_data`` bits and
  ``clknet_0_clk_regs`` to the inside of ``u_lane2``.
* ``drc`` finished for the first time at the top: one V4 spacing marker (V4.S.1-2-3) at (224.80, 94.93), in
  ``u_lane2`` at x = 217.888 um of the lane, which is where the abstract's pin cutouts end (the lane LEF's M4
  obstruction resumes at 217.888 um). The cutouts (``flow/abstract_pin_cutouts.py``) let the top reach into the
  lane beside each pin, and the routed lane does not keep that room clear of its own wiring. The shorts are
  likely the same cause; that has not been confirmed for each of them.
* ``macros``: the lane LEF written from the routed lane differs from the run 13 abstract in 12 places (the
  threshold-voltage layers' obstructions among them).
* ``equiv`` and ``rtl`` stopped on a configuration error: ``[[inserted]] ports`` takes the top's ports only, and
  ``u_lane*/scan_in*`` was refused. The entry was taken back out.
* ``slack``, ``clocks`` and ``electrical`` repeat run 14: setup -132.0 ps at SS into the neighbor SRAMs (74
  endpoints), hold -98.5 ps at FF (238 endpoints) in the left-column store's row 30 branch, one port register
  52.3 ps from the mean, 116 slew pins at SS (worst 591 ps).
* ``mutants`` (2,778 s) and ``gatesim`` passed.

The project's own checks (``make -f flow/signoff.mk own-checks CHECK_STAGE=final``) ran on the same top and
on the lane of run 15 (scan shift) and of run 17 (the rest; its route change added only buffers):

* ``scan_shift_sim``: both lane chains (2,452 flip-flops each) and all eight top chains (2,914 each, 462 of
  them in the top) shifted 65 compared patterns with no error, in 269 s and 1,350 s.
* ``four_state_sim``: no control output unknown after reset.
* ``flat_timing``, both netlists with their extracted SPEF, the lane's in all four places::

     mode         corner  setup WNS  setup TNS  hold WNS  hold TNS   (ps)
     func             SS     -132.0    -1131.6     -89.5    -892.1
     func             FF      172.5        0.0     -98.5   -3023.3
     scan_shift       SS     6417.9        0.0      24.3       0.0
     scan_shift       FF     6605.1        0.0       1.7       0.0

  It reports 421 drivers without parasitics. The misses are the top's own, the same as ``signoff``'s.
