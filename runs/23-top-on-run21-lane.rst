Run 23: the top rebuilt on the lane of run 21
=============================================

The top was rebuilt from synthesis on the views of the run 21 lane (``make -f flow/flow.mk top-synth top-floorplan
top-place top-cts top-route top-final``, 8 threads). What changed against run 14:

* each top chain starts at its ``scan_in`` port with a lane chain, as the RTL connects them, and continues with 462
  of the top's own flip-flops, grouped by clock net and ordered along the tree builder's clustering curve
  (``flow/scan_stitch.tcl``);
* hold repair with the kit's delay cells, leaves of 10 flip-flops within 18 um;
* the SRAM taps fed from the net above their nearest leaf instead of the tree's root;
* 40 ps allowed for the routed clock wire to each lane at the tree's balancing (from run 22);
* repeaters every 150 um at placement (long-net repair);
* the route change stage after detailed routing (slew, setup and hold repair on the extracted database).

Figures
-------

::

   hold endpoints after the tree          818    (2,180 in run 14)
   hold buffers after the tree            525    (3,623 in run 14, 2,355 in run 22)
   hold buffers at global route            54
   cells after the tree                15,690
   global route overflow                    0
   detailed route                          0 violations

The hold buffers fell because the shift paths now mostly join neighbours on one clock leaf. At the tree's
balancing the two neighbor-SRAM taps, fed one level above their leaf 72 and 104 um away, came out 69 and 73 ps
late on the placement estimate, where run 22 had them 333 ps early and needing 15 delay buffers each.

Open after the tree and at global route (SS, estimated parasitics)::

   setup -123.0 ps after the tree, -77.3 ps at global route

The worst paths run from the ``scan_in`` ports straight to the lanes' ``scan_in`` pins in ``func``, where the
port carries the 380 ps input delay of every core input and the wire reaches the farthest lane, and from the
neighbor arbiter into the neighbor SRAMs' address pins. In ``func`` the lanes' scan inputs reach only scan
multiplexers that ``scan_en`` holds on their functional input, so the first kind needs its own input delay or
an exception with a proof; neither has been written yet.

With the routed database extracted (``route_eco.log``), setup was -107.5 ps at SS and hold -17.9 ps at FF. The
change's repair reached setup -68.2 ps and hold +10.0 ps with its new nets estimated, so about 68 ps of setup
stay open on those two kinds of path. The change added or resized 384 cells and routed again with
0 violations and 0 antenna violations. The flow's final reports, extracted, one corner a session::

                      run 23                        run 16 (signoff)
   setup at SS        -68.1 ps (TNS -124.4 ps)      -132.0 ps
   hold at FF         -11.3 ps (one endpoint)        -98.5 ps   (rst_n to u_axi_slave.request, axi_clk)
   cells              16,186
   cell area          2,669.7 um2

No ``signoff`` run has judged this top yet, nor flat timing over both levels.
