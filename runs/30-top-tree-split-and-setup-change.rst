Run 30: top rebuilt with split clock leaves, lane input slew limits and a setup change
=====================================================================================

The top rebuilt from its floorplan (commit 6e05ae3 for floorplan to the hold change, then the setup change of
commit d6e209a and ``top-final``) on the lane of run 27, whose Liberty views were written again with a 100 ps slew
limit on every data input (``flow/views.tcl``). The lane's LEF came out byte for byte as before, so the top's
synthesis was kept. 8 threads. Then ``signoff run signoff/daisy_rdo.toml --record -j 8`` and
``make -f flow/signoff.mk own-checks CHECK_STAGE=final``. Verdict::

   SIGNOFF FAIL daisy_rdo (not signed off): 28 passed; failed: electrical

The split clock leaves of this run were named ``clock_split_N``; commit d014eec names them after their leaf, which
changes no connection.

What changed against run 29, and why
------------------------------------

* Clock leaves (``flow/clock_leaves.tcl``): run 29 failed ``clocks`` on a 40 um leaf (93 ps of leaf delay, the
  command unit's port registers up to 70.8 ps after the mean) and a 43 um gated leaf (72.8 ps of clock-pin slew
  at TT). 28 leaves wider than 24 um were split with 39 added buffers; 3 of 112 port registers were more than
  20 ps from the mean at the placement estimate and went on 2 taps of their own.
* Lane view input slew (``view_input_max_transition``): flat timing of run 29 read -80.5 ps at SS where one top
  inverter drove a fork bit into four lanes (69.7 fF) and the lane's first delay cell saw 548 ps of slew; the
  views' setup values are single numbers and hid it. The top's repair now holds 100 ps at every lane data pin:
  423 buffers in 246 nets at global route.
* Lane output buffers (``buffer_block_outputs``): 2 nets behind lane outputs over 256 ps at SS got a buffer
  beside the lane pin in the route change.
* Hold target of the hold change 3 -> 6 ps (run 29 read -1.3 ps at sign-off).
* The top power grid's M7 strap ends extended past their V7 cuts (run 29: 71 V7.M7.EN.1 markers).
* Setup change (``flow/setup_eco.tcl``, new): the hold change's extraction read -12.2 ps at SS after its reroute;
  15 cells on the two failing paths swapped to their SLVT twins, with no move or reroute, and the final
  extraction read +9.5 ps. A first try saved the database after extracting it in the same session; the saved
  wires had lost the router's patches (30,573 rectangles in the DEF before, 522 after) and sign-off read 9,771
  Min_Area markers on M2, 3 wires missing from the GDS and 36 slew misses. That sign-off run was stopped and the
  extraction now runs in a session of its own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - setup at SS (sign-off)
     - +5.9 ps
     - +9.5 ps
   * - hold at FF (sign-off, worst mode)
     - -1.3 ps (scan_shift)
     - +0.5 ps (scan_shift), +7.9 ps in func
   * - port registers from the mean, SS
     - 70.8 ps, 6 of 23 over
     - 23.5 ps, 0 of 22 over
   * - clock-pin slew at TT
     - 72.8 ps on 5 pins
     - 36.9 ps
   * - slew at SS over the limit
     - 1 pin, 340.5 ps
     - 36 pins, worst 441.4 ps (``_20112_/B``); 30 of them lane data pins up to 146 ps against 100 ps
   * - drc
     - 71 V7.M7.EN.1
     - pass
   * - IR drop, VDD / VSS
     - 1.447% / 1.224%
     - 1.447% / 1.224%
   * - power at TT, workload
     - 229.6 mW
     - 229.6 mW
   * - cells, cell area
     - 16,455, 2,698.8 um2
     - 17,286, 2,792.0 um2
   * - delay cells (HB) in the final netlist
     - 1,101
     - 836
   * - SLVT share
     - 8.4%
     - 8.8%

Electrical, the one failure
---------------------------

The pins over are all on nets that the route change's ``repair_design`` made or left: its buffers in front of lane
pins (``load_slew5873`` drives ``u_lane2/fork_data[49]`` at 146 ps) work from estimates of the nets they create,
and three logic nets (``_19637_/Y``, a NAND2x1 into ``_20112_/B`` at 441 ps; two fork inverters) were already over
on the route change's own output. An extraction of ``route.odb`` (after the route change, before the hold change)
read the same pins at the same slews (447 ps, 150 ps), so the hold change's reroute did not cause them. The hold
change now repairs slew at SS on the extracted route before its FF edits (``eco_slew_margin`` 30%, commit
f5c944c); tried on this route it added or resized 194 cells on 370 nets. Run 31 builds it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, both levels
     - passed, 8 top chains and 2 lane chains
   * - four-state simulation
     - passed
   * - flat timing
     - failed: func setup -19.8 ps at SS (-80.5 in run 29), hold -11.3 ps at SS and -11.2 ps at FF, scan_shift
       hold -22.4 ps at SS and -15.6 ps at FF; one driver on a net with no loads has no parasitics
       (``clkbuf_2_3__f_u_nbr_store.gen_left_tree[1].gen_left_row[23].u_gate.gated_clk/Y``, a gated leaf left
       without registers)
   * - lane budgets
     - failed, 56 misses (fork setup part 419.6 ps against 403 ps at ``fork_valid`` of ``u_lane0``; the top's
       hold parts short of its 70 ps share, e.g. ``bin_costed`` of ``u_lane3`` at 29.5 ps)
   * - reserved M7, SLVT share
     - passed
   * - floorplan
     - failed: lane utilization 59.1% against 54% +/- 3%

Flat timing and the views disagree on the lanes' clock: over the routed netlists of runs 28 and 27 the lanes'
registers have a mean clock arrival 99 ps before the top's at SS (506.8 against 605.8 ps) and 40 ps before at
FF (308.2 against 348.2 ps). The top balances each lane ``clk`` pin with the view's largest insertion delay
(``max_clock_tree_path``, 312 ps at SS) plus 40 ps, where the lane's registers sit on average near the middle of
its smallest and largest insertion. The port delays of flat timing count from the mean over both levels'
registers, so they start earlier than sign-off's, which counts from the top's registers alone.

A lane rebuilt from a clean checkout
------------------------------------

A ``make signoff`` from a clean clone at commit 6e05ae3 was started beside this run and stopped after the lane,
since the setup change came after it. Its lane (synthesis to views, 8 threads) differs from run 27's: setup +2.9
ps at SS and hold +4.2 ps at FF in the flow's final report, 25,772 cells, and its LEF differs in the occupied
layer box only. Its ``signoff`` run failed ``slack`` (hold -1.8 ps at FF, ``commit_addr[4]``) and ``clocks``
(61.8 ps of clock-pin slew at TT on one pin); the other 26 checks passed. Commit d014eec gives the lane leaf
splitting at 20 um and a hold target of 10 ps; run 32 is that lane rebuilt.
