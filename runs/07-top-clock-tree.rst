Top clock tree: the AXI branch and corner mixing
================================================

The top's first tree run ended with a setup slack of -238 ps and a hold slack of -668 ps before repair. The
tree builder had padded the branch behind the divider's gate with 18 delay buffers, so that the AXI registers
were clocked about 440 ps after the core registers::

   [WARNING CTS-0179] No paths found for pin u_axi_slave.s_axi_rdata\[31\]$_SDFFE_PP0P_/CLK.
   [INFO CTS-0033] Balancing latency for clock core_clk
   before repair: setup WNS -238.2 ps, hold WNS -668.3 ps

``axi_clk`` is a generated clock on the gate output, and a generated clock stops the master clock there. The
latency balancer could then see no arrival at the AXI registers and padded the branch blind. Without the
generated clock during the tree build, core_clk propagates through the gate, and the balancer placed every
branch within 25 ps of the registers' mean arrival (510.9 ps at the slow corner), the lanes' insertion delay
from their timing view included. Five left-column branches of the neighbor store that were still 37 to 51 ps
early got one or two buffers in front of their gates.

The remaining misses were not real. With both corners loaded, OpenSTA gave ``axi_clk`` the slow corner's latency
up to the gate at the fast corner too, so the fast-corner report showed a core-to-AXI hold slack of -244.6 ps
that a single-corner session does not have. Repair would have inserted hold buffers on every such path.

The flow's sessions that load both corners now set ``flow_core_clock_only`` before they read the SDC. The SDC
then leaves ``axi_clk`` out, and the AXI ports' budgets count from core_clk with one core cycle less for setup,
which is the same check on the shared edges. The stage reports load one corner each and read the SDC as
sign-off does. The tree is built with the generated clock absent for the same reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS before repair (ps)
     - Hold WNS before repair (ps)
     - Hold buffers
   * - ``axi_clk`` on the gate, both corners
     - -238.2
     - -668.3
     - not run
   * - tree without ``axi_clk``, SDC read again with it
     - -47.4
     - -244.6
     - not run
   * - ``axi_clk`` left out in both-corner sessions
     - -46.9
     - -72.1
     - 3,036

After repair the stage reported 7.5 ps of setup slack at the slow corner. The single-corner reports at the end
of the stage showed hold misses of up to 14.6 ps at the fast corner on AXI inputs, whose budgets the repair
session of that run did not yet carry. They are repaired at global route.
