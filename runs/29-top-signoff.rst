Run 29: whole sign-off of the top of run 28
==========================================

``signoff run signoff/daisy_rdo.toml --record -j 8`` on the top of run 28 with the lane of run 27, and
``make -f flow/signoff.mk own-checks CHECK_STAGE=final`` beside it. Verdict::

   SIGNOFF FAIL daisy_rdo (not signed off): 24 passed; failed: crossings, drc, slack, clocks, electrical

This is the first whole run of the rebuilt top. ``levels`` passes, since the lane's own run 27 judged its GDS,
and so do ``ir`` (1.447% on VDD and 1.224% on VSS on the new grid, against the 1.46% estimated in run 26), ``lvs``, ``macros``, ``equiv``, ``rtl``, ``routing``, ``power`` (229.6 mW),
``gatesim``, ``mutants``, ``bench``, ``coverage``, ``sdc``, ``exceptions`` and ``constrained``. Figures are in
``runs/signoff.csv``.

What failed
-----------

``crossings``: the setup false path makes ``scan_in`` an asynchronous input to the check::

   fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_lane3.scan_in[1] (core_clk)

``signoff/daisy_rdo.toml`` now lists it as scheme ``other`` in ``func`` with the reason and the fan-out proof. A
``--only crossings`` run on the same layout then passed (3 of 3), after this run had started.

``slack``::

   fail hold/scan_shift/FF: -0.001281 ns (at least 0), s_axi_wdata[5] to u_axi_slave.request_wdata[5]$_DFFE_PP_/D;
     3 of 8879 endpoints miss, by 0.002397 ns in all

The flow's own extraction read +1.4 ps there, so the top's hold target of 3 ps leaves too little margin. Setup is
+5.9 ps at SS.

``electrical``: one pin, ``_13889_/A2``, at 340.5 ps against 320 ps at SS.

``clocks``: six of the 23 core port registers sit more than 47.2 ps from the mean, the command unit's
``command[0]`` 70.8 ps late at SS, and five clock pins of the left-column store's row 15 have 72.8 ps of slew at
TT. The run 23 tree passed both (25.1 ps, 42.1 ps), so the tree rebuilt in run 28 is the cause. The leaf buffer of
``command[0]`` (``clkbuf_leaf_0_clk_regs``) adds 93.1 ps at SS behind a branch buffer that drives 9 loads and
34.3 fF. Why the tree came out so was not traced.

``drc``, 2,520 s::

   fail rule/V7.M7.EN.1: 71 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (224.72, 53.01)
     in daisy_rdo, (217.81, 148.63) in daisy_rdo, (222.42, 148.63) in daisy_rdo and 68 more

The two markers read from the database are V7 vias at M7 strap ends: pdngen cuts the M7 straps at the lanes'
grids (at a lane's edge, or 1.1 um beyond it for the straps of the whole die) and still puts a V7 where such an
end lies under an M8 strap, which is now every 2.5 um. The run 23 layout had none. ``flow/daisy_rdo/pdn.tcl`` now
extends every such end 11 nm past its cut; on the placed grid that moved 474 ends (the deck ran on 139 of 693
windows, so 71 is a sample), and the drop estimate stays at 1.46%. No layout has been built with it yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, both levels
     - passed, 8 top chains of 2,914 flip-flops and 2 lane chains, with the ``scan_in`` fan-out walk
   * - four-state reset
     - passed
   * - reserved M7, SLVT share
     - passed
   * - floorplan
     - lane utilization 59.1% against 54% +/- 3% (unchanged)
   * - flat timing
     - failed, below
   * - lane budgets
     - failed, below

Flat timing over both routed netlists with their SPEF (``make -f flow/signoff.mk flat-timing``)::

   mode         corner  setup WNS  setup TNS  hold WNS  hold TNS   (ps)
   func             SS      -80.5     -497.4     -30.9    -273.2
   func             FF      187.8        0.0     -13.5    -105.9
   scan_shift       SS     6390.4        0.0     -42.4    -354.2
   scan_shift       FF     6646.7        0.0     -17.8    -136.2

The worst setup path runs from ``s_axi_wvalid`` through three ``HB4xp67`` delay cells into
``u_axi_slave.request_addr[15]``. The flow's repair sessions time the AXI registers by ``core_clk``
(``flow_core_clock_only``), where these inputs need the delay, while ``signoff`` and flat timing time them by
``axi_clk`` as the SDC defines it. ``signoff`` times the same paths with the lanes' views and passes them; why
flat timing reads them worse was not traced. The worst hold paths are between AXI slave registers.

Lane budgets on the routed top: the setup parts exceed their budgets only at ``lane_idle`` of ``u_lane0``
(652.2 ps against 643 ps) and ``cu_record`` (up to 548.0 ps against 473 ps). The top's hold parts fall short of
its 70 ps (east) and 50 ps (west) shares on most groups, down to -27.8 ps at ``nbr_req_valid`` of ``u_lane1``: the
hold repair meets hold slack with the lane's views, not the split. The script also counted the lanes' ``scan_in``
pins as failures, since the false path leaves them no timed setup path. It now notes them as it notes pins that a
mode holds constant; run again on this layout it reports 49 misses, every one a budget miss.

Not done
--------

No second round on this layout was started: the tree, the grid's M7 to M8 connects and the hold target all need
a rebuild from the tree or the grid. Every miss stands in ``signoff/pending`` with its figure.
