Top placement and global route
==============================

This run took the top from synthesis through placement at 909 ps with the
partition's views (``build/resolver_partition/views``, written from the placed
partition), then routed the placed top globally with ideal clocks. The
functional constraints were read as the flow reads them, with ``scan_en``
free:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/mgt/config.mk WORK_HOME=build/mgt \
        FLOW_VARIANT=base NUM_CORES=4 DONT_USE_CELLS='...' synth do-floorplan do-place

The flow's own global route follows its clock tree step, which could not be
used with these views (see `Clock tree`_). The placed database was therefore
routed in an OpenROAD session of its own on four threads, with the slow and
fast libraries, the functional constraints, the platform's layer adjustments,
and then the global route's hook:

.. code-block:: tcl

   read_db build/mgt/results/asap7/mgt/base/3_place.odb
   read_sdc constraints/mgt.func.sdc
   source $FLOW_HOME/platforms/asap7/fastroute.tcl
   global_route -congestion_iterations 30 -verbose
   write_guides $RESULTS_DIR/route.guide
   estimate_parasitics -global_routing
   source flow/mgt/congestion.tcl

The outline and the macros came out as planned. The bank row stands centred
under partitions 1 and 2, each bank with a 10 um pin-access channel to its
west:

.. code-block:: text

   Outline: partition 107.408 x 178.310 um, four need 467.936 um of width
   Outline: die 0 0 562.000 255.462 (2.20:1), core 0.540 0.540 561.460 254.922
   Macro: u_partition0                             R0 at 1.152 76.000
   Macro: u_partition1                             R0 at 120.528 76.000
   Macro: u_partition2                             R0 at 239.904 76.000
   Macro: u_partition3                             R0 at 359.280 76.000
   Macro: g_bank\[0\].u_bank.u_ram                 R0 at 137.040 32.016
   Macro: g_bank\[7\].u_bank.u_ram                 R0 at 324.080 32.016
   Scan: chain 32 on core_clk holds 569 flops
   Scan: chain 36 on link_clk holds 130 flops
   Pins: 1159 ports placed

``mgt_placed.png`` shows the placed top and ``mgt_congestion.png`` the
east-west routing congestion of the strip below the partitions. The hook saved
them, and the recipe of ``mgt-pictures`` in ``flow/mgt/targets.mk`` made the
small copies.

Congestion at the bank row
--------------------------

The global route ended without overflow on any layer (30 extra iterations,
182 s). The route's hook cuts the strip through the middle of each bank and
counts the nets that cross the cut on each east-west layer against the tracks
that no supply strap or bank obstruction covers:

.. code-block:: text

   Bank row: cut at x = 225.6 um through g_bank\[3\].u_bank.u_ram: M2 418/772, M4 347/709, M6 442/1152, all 1207/2633 (46%)
   Bank row: cut at x = 252.3 um through g_bank\[4\].u_bank.u_ram: M2 423/772, M4 336/709, M6 411/1152, all 1170/2633 (44%)
   Bank row: cut at x = 332.4 um through g_bank\[7\].u_bank.u_ram: M2 262/772, M4 225/709, M6 342/1152, all 829/2633 (31%)
   Bank row: at most 46% of the free east-west tracks used

The busiest cut carries about 1,200 nets, near the 1,080 that the plan's
review counted, and uses under half of the free tracks. The router derates
every layer by 25% here, so 76 um of strip leaves room at the bank row. The
congestion map is hottest in the band just below the banks and over the banks,
where only M6 runs east to west, and in the gap under the partitions' pins.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - failing endpoints
     - time
   * - synthesis
     - 9,903
     - 1,251
     -
     -
     -
     -
     - 1.5 min
   * - detailed placement
     - 24,259
     - 2,178
     - -118.9
     - -6,640
     - -1.2
     - 71
     - 20 min with the floorplan
   * - global route, first session
     - 24,259
     - 2,178
     - -134.2
     - -8,118
     - -2.4
     - 83
     - 4 min
   * - global route, second session
     - 24,259
     - 2,178
     - -219.9
     - -9,087
     - -2.3
     - 95
     - 4 min

Placed cell counts include the tap cells, and every count and area leaves out the 12
macros (synthesis counts them among its 9,903 cells). Setup is at the
slow corner and hold at the fast one, with ideal clocks. The two global-route
sessions ran the same script on four threads and routed a few long nets
differently. Global placement took 12.7 minutes, most of it in routability
passes that ended at a weighted congestion of 1.34.

At placement every failing endpoint is reached from ``cfg_out_ready``, which
the configuration decoder uses without a register, through six gates and a
fanout of 64 to the reply data:

.. code-block:: text

   Startpoint: cfg_out_ready (input port clocked by core_clk)
   Endpoint: u_config.cfg_out_data[0]$_DFFE_PP_
                         455.0  455.0 ^ input external delay
        1    2.9   27.2   11.5  466.5 ^ cfg_out_ready (in)
       17   16.2   54.4   47.9  904.8 v place5567/Y (BUFx3_ASAP7_75t_L)
                         14.6    0.1  993.0 v u_config.cfg_out_data[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                               -134.2   slack (VIOLATED)

After the global route the broadcast nets show too. In the second session the
worst path was the live mask into partition 0, a three-partition net driven
from x = 401 um to pins at x = 92 um, which the placement's repair had left
unbuffered:

.. code-block:: text

   SETUP -219.9 u_link_status.link_live[95]$_SDFF_PP0_/QN -> u_partition0/link_live[95]
   SETUP -134.2 cfg_out_ready -> u_config.cfg_out_data[0]$_DFFE_PP_/D

Worst slack by interface after the second session's route:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup (ps)
     - hold (ps)
   * - partition ``req_`` inputs
     - 298.6
     - 822.4
   * - partition ``level_`` inputs
     - 44.6
     - 868.5
   * - partition ``link_live`` inputs
     - -219.9
     - 830.5
   * - partition ``row_`` inputs
     - -20.8
     - 837.9
   * - partition ``core_rst_n``
     - -3.9
     - 1,085.7
   * - mask output registers
     - 107.3
     - 51.3
   * - bank address pins
     - 24.5
     - 22.3
   * - bank write data pins
     - 260.6
     - -2.3
   * - bank enable pins
     - 253.6
     - 38.5

The global-route step of the flow repairs such nets and paths; it was not run
(see below), so these are figures before any repair after placement.

Clock tree
----------

Two runs of the flow's clock tree step with the placed partition's views were
stopped during their repair:

* With the bank clock pins detached and hung back after the tree, every bank
  was hung on a ``link_clk`` leaf (``g_bank\[0\].u_bank.u_ram on
  clknet_3_2_0_link_clk, 316 um from its leaf``), and repair met a hold slack
  of -2,021 ps at the bank address pins. The hook that hangs the pins picks the
  nearest ungated leaf of any clock.
* With the bank pins left on the tree builder's macro tree, repair met a setup
  slack of -710 ps at the mask output registers and -911 ps at the core reset
  synchronizer. The partition's Liberty views, written from the placed
  partition before its clock tree, give its clock pin a ``max_clock_tree_path``
  of 788 ps (rise) and 608 ps (fall) and a capacitance of 269 fF, the unbuffered
  clock net of 4,428 flops.

A third run took views written, by the flow's view script, from the
partition's database after its clock tree (``build/mgt/partition_views``:
clock pin 2.3 fF, ``max_clock_tree_path`` 223 ps at the slow corner), again with
the bank pins left on the macro tree. The tree builder put the partitions, the
banks and the twelve clock gates on one macro tree and the 1,369 registers on
another:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 24 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1369 sinks.
   [INFO RSZ-0046] Found 1939 endpoints with hold violations.
       final |       2 |    4985 |            0 |    +0.4% | -30.377 | -4315.403 | g_pipe[1].u_mask.mask_tag[5]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4985 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree step's own report gave 374 ps of setup skew and a hold slack of
-549 ps before the repair. Setup repair reached -30.4 ps, and hold repair ran
out of buffers, so no clock tree database was written.

Open
----

* The top's clock tree must balance each partition's clock pin and each bank
  against the registers, as the plan's clocking asks, instead of the tree
  builder's separate macro tree.

* The partition's views in ``build/resolver_partition/views`` must come from
  its database after the clock tree.
* The bank clock pins must be hung on leaves of their own clock.
* ``cfg_out_ready`` needs a register at its pin in the configuration decoder.
* Hold at the bank write data pins is 2.3 ps short at the fast corner before
  any hold repair.
