Run 12: lane rebuilt from the frozen RTL, with taps of its own for the east strip
===============================================================================

The lane was synthesized again from the frozen RTL (23,480 cells) and taken to GDS with three changes from run
10, made at commit 39aef7a. The ``clk`` pin moved from the north-east corner to the middle of the east edge, and
both pin columns keep 1.5 um clear of the core corners. After the tree, the leaf buffers east of the SRAM row
hang on two taps of their own, fed from the root buffer's net and delayed by two buffers each to the registers'
mean. The repair after global route is back, followed by an incremental legalization.

In run 11 the tree builder had kept its buffers off the SRAM row, so the east strip hung on level-5 buffers at
x = 144 um, 70 um away, and its port registers arrived up to 60.5 ps after the mean::

   clkbuf_leaf_256_clk BUFx12_ASAP7_75t_L at (213.9,9.7) out arrival 413.916046 fanout 17
   clkbuf_5_21_0_clk   BUFx12_ASAP7_75t_L at (144.3,20.0) out arrival 288.454224 fanout 10

With the taps, ``signoff run signoff/rdo_lane.toml`` (output in ``build/signoff/rdo_lane_run12``) passed the
clock checks and slack::

   port_skew_ns 0.018   clock_skew_ns 0.045   clock_slew_ps 56.8 (TT, limit 60)
   setup_slack_func_SS_ns 0.029973   hold_slack_func_FF_ns 0.000566

The incremental legalization after the repair moved cells 71 um in all (3.5 um at most), against 16,800 um for
the full legalization of run 08, and the route had no overflow.

The run failed on new faults of its own. The incremental legalizer leaves a new cell in the orientation that
repair gave it, so 14 hold buffers in flipped rows put their supply pins on the opposite rails: ``grid`` (28
pins cut off), ``lvs`` (two VDD to VSS shorts) and ``routing`` (one short) failed, and ``ir`` could not run.
``groute_repair.tcl`` now gives every cell its row's orientation after legalizing. ``electrical`` found 46 pins
over the 320 ps slew limit at SS, most of them scan enable pins of the fork registers at up to 381 ps, where
the global-route estimate had shown one pin over by 6 ps. The repair after global route now aims 20% under the
slew and capacitance limits. ``rtl`` found 324 RTL registers without a partner in the netlist, which is not a
consequence of the RTL freeze as run 11 supposed, since this netlist was synthesized from the frozen RTL.
Synthesis widened the register arrays before mapping them (``Widening base width of memory
u_front.u_se_queue.entry ... by factor 8``, ``current_level`` by 8), so RTL word 8 of ``current_level`` became
row 1 of the netlist and took the name of RTL word 1. The check then paired different words and found 884
next states unequal. The lane's synthesis now maps the arrays to flip-flops as the sources are read
(``flow/rdo_lane/synth_canonicalize.tcl``) and keeps the state machines' encoding (``-nofsm``), which pairs
4,904 of the 4,954 RTL flip-flops by name in a trial synthesis, against 3,092 before; the rest are merged or
constant registers.

The top's pin access failed again (DRT-0073 on ``u_lane0/cmd_done``). With ``clk`` now an M6 pin, the first M4
pin was the one without an access point. The abstract's cover obstruction also covered the pins, and the M4
pins were 0.032 um tall, off M4's width table. A pin access run on the top's placed database passed once the M4
pins were 0.024 um tall and cut out of the obstruction three pitches deep and two to each side; a cut of one
pitch all round still failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - port registers from the mean, SS (limit 47.2 ps)
     - 60.5 ps
     - 18.0 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 64.9 ps
     - 56.8 ps
   * - setup slack, SS
     - -3.6 ps
     - +30.0 ps
   * - hold slack, FF
     - -28.6 ps
     - +0.6 ps
   * - pins over the slew limit, SS
     - 37
     - 46
   * - cells after routing
     - 27,236
     - 26,874
