First clock trees and global routes of the resolver partition
=============================================================

Four resolvers
--------------

This run built the clock tree and the global route on the second placement
with four resolvers (RTL ``b73307fe``), to try the clock tree plan on the
real netlist:

.. code-block:: sh

   make resolver_partition-cts
   make resolver_partition-grt

Before the tree, the four SRAM clock pins are detached. The tree is built of
BUFx12 with clock wires estimated as M5. Each SRAM pin is then hung on the
branch that feeds the nearest ungated leaf, the constraints are read again
with the tree built, and setup and hold are repaired with a hold margin of
10 ps. The constraints read after the tree already bound ``scan_en`` by a
flow-only ``set_max_delay`` of 10 ns in place of the functional input delay.

.. code-block:: text

   Clock tree: g_resolver\[0\].u_ram.u_ram on clknet_2_2__leaf_core_clk_regs, 32 um from its leaf
   Clock tree: g_resolver\[1\].u_ram.u_ram on delaynet_8_core_clk, 112 um from its leaf
   Clock tree: g_resolver\[2\].u_ram.u_ram on clknet_2_3__leaf_core_clk_regs, 99 um from its leaf
   Clock tree: g_resolver\[3\].u_ram.u_ram on clknet_2_3__leaf_core_clk_regs, 12 um from its leaf
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0046] Found 2244 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3276 hold buffers.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
   * - clock tree
     - 22,526
     - 3,267.8
     - -5.2
     - -5.2
     -
     -
   * - global route
     - 22,849
     - 3,292.0
     - -4.9
     - -4.9
     - 4.3
     - 0

Areas leave out the SRAMs and taps. At global route they are made of 1,134.5
um2 of logic, 1,567.9 of scan flops, 371.9 of repair and hold buffers, 169.6
of clock tree (969 BUFx12) and 48.1 of port buffers and clock gates. With the
taps and SRAMs the utilization is 48.3%. The clock tree stage took 5.8
minutes and the global route 8.6, each on 8 threads. The global route used
24.3% of the routing resources with no overflow.

The remaining setup miss is the enable of a level mirror slice's clock gate
(``u_levels.g_slice[5].u_slice_gate``), fed from the ``level_`` ports, by 4.9
ps. The worst hold path at the fast corner runs from ``row_data[52]`` to the
row staging register, with 4.3 ps to spare.

Diagnosis
~~~~~~~~~

Hold repair is the largest cost of this stage: 3,276 buffers after the tree
and 320 more after global route. The first ones went to the SRAM inputs, whose
model asks 50 ps of hold (55 with the derate), worst at the upper east SRAM
(``wd_in[93]`` at -101.5 ps). The two upper SRAMs have no register leaf within
100 um, because the placed logic stays in the lower part of the channel, so
their clock arrives late over a long wire. The rest went to scan inputs, where
chain neighbours sit on different gated branches (``live[120]`` SI at -68.4
ps).

The tree holds 969 buffers, all BUFx12, for 4,299 flops behind 30 clock gates.

Five resolvers
--------------

The same plan on the five-resolver placement (RTL ``d4fe901f``) failed. The
north SRAMs stand 94 to 131 um from the nearest ungated leaf, and the branch
that took each of them slowed down with the long wire:

.. code-block:: text

   Clock tree: g_resolver\[1\].u_ram.u_ram on clknet_2_2_0_core_clk_regs, 131 um from its leaf
   Clock tree: g_resolver\[2\].u_ram.u_ram on clknet_2_3_0_core_clk_regs, 110 um from its leaf
   Clock tree: g_resolver\[4\].u_ram.u_ram on clknet_2_2_0_core_clk_regs, 94 um from its leaf
           0 |       0 |       0 |            0 |    +0.0% | -236.974 | -95490.297 | g_resolver[1].u_ram.u_ram/wd_in[77]
       final |      77 |      38 |            0 |    +4.0% | -107.232 | -1926.405 | g_resolver[1].u_ram.u_ram/ce_in
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The run was stopped there, and the tree was built again with the SRAM clock
pins left to the tree builder, which puts them on a macro tree of their own
together with the 33 clock gates. Hold then started at -58 ps and was repaired
in full:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 38 sinks.
           0 |       0 |       0 |            0 |    +0.0% | -58.128 | -13304.965 | u_queue.entries[64]$_DFF_P_/D
       final |       0 |    3100 |            0 |    +2.1% |  10.004 |   0.000 | u_sequencer.tag[20]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - stage
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
   * - hung on register branches
     - clock tree
     - 29,171
     - 4,059.5
     - -97.0
     - -2,336.6
     - -107.2
     -
   * - on the macro tree
     - clock tree
     - 26,481
     - 3,862.8
     - -18.0
     - -18.0
     - 10.0
     -
   * - on the macro tree
     - global route
     - 26,658
     - 3,876.0
     - -30.0
     - -56.0
     - 7.9
     - 0

The partition now leaves its SRAM clock pins to the tree builder
(``SRAM_CLOCK_PIN`` is not set). The clock tree stage took 9.4 minutes and the
global route 6.9, on 8 threads. The global route used 23.9% of the routing
resources, and the utilization is 47.8%.

Four endpoints fail at global route, all clock gate enables of the level
mirror. Each slice's gate takes its enable from the ``level_`` ports and
``core_rst_n`` through one gate, with the ports' budgets of 460 and 560 ps
counted from the registers' mean clock arrival (about 307 ps), while the gate's
own clock arrives at about 139 ps and the ICG asks 70 ps of setup. A register
enable in place of the slice gates, or a gate clock closer to the registers',
would remove this miss.

Open
----

Utilization at global route is 48.3% with four resolvers and 47.8% with five,
above the 46% target, with the hold buffers and the BUFx12 tree (1,235
buffers with five resolvers) as the main growth after placement. These follow
from the runs and were not tried yet: smaller leaf buffers and larger clusters
in the tree, scan chains ordered by clock branch and stitched after the final
placement, and resolver logic held beside the north SRAMs.
