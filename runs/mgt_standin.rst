Top level with a stand-in partition
===================================

Before the partition's views existed, the top was run with a stand-in abstract
of the partition: a LEF drawn from the partition's floorplan (pins on M5 along
the south edge in the partition's interface order, M6 supply straps,
obstructions on M1 to M6) and a Liberty file with the ports and no arcs. Both
lay in ``build/mgt/standin`` and were given on make's command line, so paths
into and out of the partitions were not timed in these runs:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/mgt/config.mk WORK_HOME=build/mgt \
        FLOW_VARIANT=standin NUM_CORES=4 DONT_USE_CELLS='...' \
        PARTITION_LEF=build/mgt/standin/resolver_partition.lef \
        PARTITION_SLOW_LIB=build/mgt/standin/resolver_partition.lib \
        PARTITION_FAST_LIB=build/mgt/standin/resolver_partition.lib \
        synth do-floorplan do-place

Scan enable across the clock domains
------------------------------------

The first run used a stand-in of the plan's 131 x 178 um. Synthesis gave
10,018 cells (2,408 flops). After placement every failing endpoint was a scan
enable pin, and the worst were those of the ``link_clk`` capture registers:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_link_status.captured[117]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by link_clk)
                 0.0 473589.0 473589.0   clock core_clk (rise edge)
   ...
                             -504.8   slack (VIOLATED)

The flow leaves ``scan_en`` free in the functional mode, so that hold repair
also covers the shift paths. Its input delay counted from ``core_clk``, and the
timer checked it against the ``link_clk`` registers at the closest pair of
909 ps and 6,400 ps edges, 11 ps apart. The same held for chain 36, the
``link_clk`` chain, whose scan pins counted from ``core_clk``.

The functional constraints now bound ``scan_en`` from its pin with a
``set_max_delay`` of one shift period in the flow only, since sign-off holds it
by case analysis, and the scan pins of chain 36 count from ``link_clk`` in both
modes. On the same database the worst slack went from -504.8 ps to -114.9 ps,
and every failing endpoint was then reached from ``cfg_out_ready`` (see
``mgt_global_route.rst``).

Outline for the synthesized partition
-------------------------------------

The partition's outline comes from its synthesized area, which gave about
107 x 178 um instead of the 131 x 178 um planned from the estimate. Four such
partitions with 12 um channels need 468 um. The outline script therefore holds
the die at 562 um, the length that carries the switch core's pin map and gives
2.2:1, and the macro script places the partitions from the west edge, where
partition ``p`` stands nearest the mask pins of pipe ``p``. A second run, with a
stand-in of 105.7 x 178.3 um, gave:

.. code-block:: text

   Outline: partition 105.714 x 178.310 um, four need 461.160 um of width
   Outline: die 0 0 562.000 255.462 (2.20:1), core 0.540 0.540 561.460 254.922
   Macro: u_partition0                             R0 at 1.152 76.000
   Macro: u_partition3                             R0 at 354.096 76.000
   Macro: g_bank\[0\].u_bank.u_ram                 R0 at 133.601 32.016
   Macro: g_bank\[7\].u_bank.u_ram                 R0 at 320.641 32.016

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - time
   * - synthesis
     - 10,018
     -
     -
     -
     -
     - 1.3 min
   * - detailed placement
     - 23,862
     - 2,138
     - -126.2
     - -6,695
     - -3.9
     - 15.3 min with the floorplan
   * - clock tree and repair
     - 24,388
     - 2,235
     - -53.3
     - -23,315
     -
     - 4.6 min

Cell counts here include the tap cells and leave out the 12 macros. The clock
tree step read the functional constraints before the ``scan_en`` bound was
raised to one shift period, so its repair spent its time on scan enable pins.

The global route of the clock tree's database, run in a session of its own to
try the congestion hook, ended without overflow after its extra iterations.
The heaviest cut through the bank row used 1,200 of 2,633 free east-west tracks
(46%), through bank 3. The run with the partition's own views repeated this
(see ``mgt_global_route.rst``).

Not checked in these runs: any path into or out of a partition, and timing
after global routing.
