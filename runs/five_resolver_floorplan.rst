Floorplan and placement with five resolvers
===========================================

``RESOLVERS`` was set to five after the first synthesis, with nine scan chains
a partition. Three SRAMs of 84 um do not fit one column of the 176 um core,
so the partition was redrawn. The west and east columns keep two SRAMs each
(resolvers 0 and 1 west, mirrored, 2 and 3 east). The fifth SRAM, for resolver
4, stands at the north of the channel between them with its pins facing west.
The west column's pins face the same part of the channel, so the fifth SRAM
stands two thirds of the way across, which leaves 53 um west of it and 27 um
east of it. The south strip and the lower half of the channel stay free of
SRAMs for the port logic.

.. code-block:: sh

   make resolver_partition-floorplan
   make resolver_partition-place

The RTL was revision ``d4fe901f`` (not committed), and the constraints bound
``scan_en`` in the flow by a ``set_max_delay`` of 10 ns.

.. code-block:: text

   Outline: cells 2958.2 um2, SRAMs 7022.4 um2, core 22983.1 um2
   Outline: die 0 0 132.410 178.310, core 1.000 1.000 131.410 177.310
   [INFO MPL-0035] Macro g_resolver\[4\].u_ram.u_ram placed. Bounding box (71.210um, 93.120um), (87.930um, 177.120um). Orientation R0
   Scan: 5080 flops swapped to SDFH
   Pins: 544 on 2505 free M5 tracks of the south edge

The outline formula now gives 132.4 x 178.3 um, close to the 131 x 178 um of
the specification's estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - cell area (um2)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - synthesis
     - 21,341
     - 2,958.1
     -
     -
     -
     -
   * - detailed placement
     - 22,107
     - 3,410.5
     - 45.8%
     - 0
     - 0
     - 1.5

Cell counts and areas leave out the SRAMs and the 2,620 taps (76.4 um2).
Clocks are ideal. The run took 11.5 minutes on 8 threads, 4.7 of them in
global placement. No setup path fails in the flow's view or with ``scan_en``
held low as sign-off reads it. The closest are these:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
     - worst path
   * - input ports
     - 56.8
     - ``core_rst_n`` to the init sequencer
   * - register to register
     - 118.1
     - resolver 3, ``start[2]`` to ``pick[26]``
   * - output ports
     - 142.9
     - ``row_write_done``
   * - into the SRAMs
     - 194.9
     - queue valid to resolver 1's ``ce_in``
   * - out of the SRAMs
     - 312.1
     - ``rd_out[41]`` to ``row_read_data[41]``

The worst hold path at the fast corner, with ideal clocks, runs from the row
staging register into resolver 0's SRAM with 1.5 ps to spare.

The picture shows the placed partition, with cells by threshold voltage (LVT
blue, RVT green, SLVT red) and the SRAMs in grey. As with four resolvers, the
logic gathers in the lower 60% of the channel, and only a few cells stand
near the pins of the north SRAMs.

.. image:: resolver_partition_placed.png
   :width: 300

The floorplan check passed: layers up to M6, no row or cell within the 2 um
halo of an SRAM, every pin on the south edge on M5, each SRAM's pins facing
the centre line, and nine chains of 564 or 565 flops.

Open
----

The partition's views for the top were written from this placement (slow,
fast and typical Liberty, and LEF). Clock tree and global route were not run
with five resolvers yet.
