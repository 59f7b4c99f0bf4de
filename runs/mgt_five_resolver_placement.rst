Top placement with five-resolver partitions
===========================================

This run placed the top at 909 ps around the five-resolver partition of run
``place-5``, whose views (LEF, and Liberty for the slow, fast and typical
corners, each written in a session of its own) came from that placed
database. It used the RTL with the config decoder's own reset synchronizer and
the reply data register loaded off the ``cfg_out_ready`` path.

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/mgt/config.mk WORK_HOME=$PWD/build/mgt \
        FLOW_VARIANT=r5 NUM_CORES=4 DONT_USE_CELLS='...' PARTITION_VIEWS=... synth do-floorplan do-place

The wider partition (132.41 um) widened the die, as the outline script
allows for:

.. code-block:: text

   Outline: partition 132.410 x 178.310 um, four need 567.944 um of width
   Outline: die 0 0 567.944 255.462 (2.22:1), core 0.540 0.540 567.404 254.922
   Scan: 2408 flops swapped to SDFH
   Scan: chain 36 on core_clk holds 569 flops
   Scan: chain 40 on link_clk holds 130 flops

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - cells
     - WNS (ps)
     - TNS (ps)
   * - ``mgt-base-place``
     - four resolvers, 107.4 um wide
     - 24,259
     - -118.9
     - -6,640
   * - ``mgt-r5-place``
     - five resolvers, 132.4 um wide
     - 22,522
     - -29.2
     - -35.6

Cell counts include the 9,459 tap cells. The clocks are ideal. Every path
from ``cfg_out_ready`` into the reply data register is gone. The worst path
left starts at ``cfg_out_ready`` (455 ps of input delay) and ends at the
decoder's input ready register through two buffers and an AND3, because the
decoder leaves its reply state on the transfer of the last reply beat and
raises ``cfg_in_ready`` in the same cycle. It is within the 45 ps that this
stage allows, and it is to be cut when the clock tree is built: the ready
register can take the transfer from the reply's own valid and last flops one
cycle later. SLVT cells are 8.6% of the cells without taps.

The picture ``mgt_placed.png`` shows the placed top with the partitions as
their abstracts.

Not run here: the clock tree, global route and any hold analysis of this
placement.

Global route
------------

The placed top was then routed globally in a session of its own, by
``flow/mgt/route_placed.tcl`` (the flow's ``run`` target with that script),
with ideal clocks and no repair after placement:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          7242958       1136525           15.69%             0 /  0 /  0
   Bank row: cut at x = 302.1 um through g_bank\[4\].u_bank.u_ram: M2 618/772, M4 503/709, M6 582/1152, all 1703/2633 (65%)
   Bank row: at most 65% of the free east-west tracks used
   worst slack max -47.13
   tns max -645.92

The route ended without overflow after ten extra iterations. The busiest cut
through the bank row now uses 65% of the free east-west tracks, against 46%
with the narrower four-resolver partitions, because the wider die moves the
bank row east of the centre of the strip's traffic and more nets cross bank 4.
The strip height of 76 um still leaves a third of the tracks free there. The
slack estimated from the routes is 18 ps worse than at placement, with no
repair run after placement. ``mgt_congestion.png`` shows the strip's
east-west congestion, hottest in the band just below the banks.

Not run: the clock tree, repair after global route, and detailed routing.
