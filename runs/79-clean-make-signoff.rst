Run 79: ``make signoff`` from a clean clone, chains ending on the core clock
==============================================================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit 3963fc7 with an empty ``build/``, started at 03:41. At
04:15, during the lane's detailed route and before the top's flow had started, the clone was fast-forwarded to
74a53ba, which adds the scan chain end check (``scripts/check_floorplan.tcl``), the ``make test`` steps that run it on
the top, new make targets (``top-global-place``, ``check-floorplan-top``, ``check-floorplan-top-case``) and documents;
it changes no stage that the flow runs. The lane's flow ran 03:41 to about 05:20, its sign-off to 05:40 beside the
top's flow (05:20 to 07:15, views included), and the top's sign-off and the own checks to 07:48.

Verdicts
--------

::

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL daisy_rdo (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The lane's 19 recorded figures equal run 52's (setup +3.8 ps at SS, hold +9.6 ps at FF, 23,526 cells at synthesis,
3,759.1 um2, 47.1 mW). The top's figures in ``runs/signoff.csv`` are this run's (written by ``--record``).

The top's one failed check, ``routing``::

   fail rules/Short/M6: 2 in .../routing/violations.txt: commit_data[262] and inst:u_lane2 at 224.851 79.504 um,
   commit_data[262] and inst:u_lane2 at 224.851 86.992 um

The hold change's routing left these two markers, and the route repair's three rounds did not remove them (round 1:
2 markers from 2; rounds 2 and 3 started from the same markers and saved nothing). They are not mended in this run.

The top's clocks
----------------

``clocks`` passed, 13 items. Port skew of ``core_clk``: 44.7 ps at SS against 47.15 ps (worst
``u_cmd_unit.command[4]``, 655.4 ps against a mean of 700.1 ps), 41.2 ps at TT and 39.7 ps at FF, 0 of 21 port
registers over; ``axi_clk`` 13.3 ps against 94.3 ps. Clock-pin slew 42.1 ps at TT against 60 ps.

At 5b7fee4 a make signoff failed ``clocks`` on ``u_nbr_store.gen_left_tree[1].gen_left_row[17].entry[7]`` (50.7 ps
over the mean at SS), a left-column entry of the neighbor store behind its row's clock gate, which was the last
flip-flop of a chain and so drove ``scan_out``. In this run the stitching (3963fc7) moved the end of 7 of the 8 top
chains off a gated flip-flop, that entry among them (``build/flow/daisy_rdo/logs/global_place.log``)::

   chain 5 ends on u_nbr_store.nbr_rsp_data\[50\]$_DFF_P_ in place of the gated
   u_nbr_store.gen_left_tree\[1\].gen_left_row\[17\].entry\[7\]$_DFF_P_, 11.9 um away

The other six moved by 2.7 to 47.7 um; chain 1's run had ended on ``u_axi_slave.s_axi_awready`` behind the clock
divider's gate. The tree's estimate after the tree builder read 22.9 ps of port skew at SS (``cts_timing_func_SS``),
and the port taps took 2 registers 28.2 ps late.

Other figures of the top
------------------------

* ``slack``: setup +26.9 ps at SS (``cmd_valid`` to ``u_cmd_unit.state[2]``), hold +5.3 ps at FF in both modes
  (``u_master_table.write_word[39]`` to ``u_master_table.u_upper.u_macro/wd_in[39]``).
* ``electrical`` passed: worst slew ``clkbuf_0_clk/A`` 311.2 ps at SS against 320 ps.
* ``ir``: 1.378% (VDD) and 1.166% (VSS) against 2.5%. Power 220.4 mW at TT.
* The route change read setup -32.9 ps and hold -20.7 ps after extraction and +4.8 and +10.0 ps after its repair;
  the hold change placed 76 delay cells and left no endpoint.
* Cells (``build/flow/*/reports/*_cells.rpt``): at placement 4 x 23,377 + 14,558 = 108,066; in the final
  databases 4 x 24,802 + 17,027 = 116,235. Cell area of the top 2,760.6 um2.
* The own checks (``make own-checks``): ``scan_shift_sim`` (2 lane chains, 8 top chains), ``four_state_sim``,
  ``flat_timing``, ``reserved_m7``, ``slvt_share`` and ``check_floorplan`` on both levels passed; ``lane-budgets``
  failed, as listed in ``signoff/pending``.

``runs/daisy_rdo.png`` and ``runs/daisy_rdo_small.png`` are this run's top (``make -f flow/flow.mk layout-images``).
