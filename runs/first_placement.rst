First placement of the resolver partition
=========================================

These runs took the partition with four resolvers from synthesis through
floorplan, global and detailed placement at 909 ps, with scan flops, the RTL's
clock gates, 5% derates and the locked uncertainty of the functional
constraints:

.. code-block:: sh

   make resolver_partition-floorplan
   make resolver_partition-place

The outline comes from the synthesized area by the specification's formula.
The core is 105.5 x 176.0 um inside a die of 107.5 x 178.3 um, with the four
SRAMs in two columns and 20 rows of the south strip below them:

.. code-block:: text

   Outline: cells 2446.7 um2, SRAMs 5617.9 um2, core 18595.6 um2
   Outline: die 0 0 107.516 178.310, core 1.000 1.000 106.516 177.310
   Scan: 4299 flops swapped to SDFH
   Scan: chain 0 on core_clk holds 537 flops
   Pins: 542 on 2028 free M5 tracks of the south edge

Results
-------

The first run placed the pins with the pin placer's interface groups, which
packed each group at two M5 tracks a pin. The second placed them evenly, in
interface order, on the M5 tracks that no supply strap covers, about four
tracks apart. It also read a later RTL revision (``b73307fe``), so the two
runs differ in both.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - 1, flow constraints
     - 18,063
     - 2,859.7
     - 46.0%
     - -73.9
     - -50,988
     - 11.6
   * - 2, flow constraints
     - 18,261
     - 2,854.5
     - 45.9%
     - -44.5
     - -24,878
     - 12.0
   * - 2, scan enable held low
     - 18,261
     - 2,854.5
     - 45.9%
     - 0 (worst 51.0)
     - 0
     - 12.0

Cell counts and areas leave out the SRAMs and the 1,973 tap cells (57.5 um2),
which the utilization includes. Clocks are ideal at this stage. The second
run took 8.4 minutes on 8 threads, of which global placement took 3.4,
mostly in nine routability passes. A global route of its placed database,
without a clock tree, used 21.8% of the routing resources with no overflow.

Diagnosis
---------

Every failing endpoint is a scan enable pin. The flow's constraints leave
``scan_en`` free in the functional mode, so that hold repair covers the shift
paths, and give it the functional input delay of 560 ps. Its 4,329 loads
(4,299 scan flops and 30 clock gates) then need a buffer tree, and SDFHx1 asks
about 70 ps of setup at its SE pin. From the first run:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_merge.mask_links[26]$_DFF_P_
                        560.00  560.00 v input external delay
        4   22.75   36.99   68.02  628.14 v input329/Y (BUFx12_ASAP7_75t_R)
       50   61.43   71.73   36.51  735.15 v place3673/Y (BUFx10_ASAP7_75t_L)
       37   43.18  133.08  104.39  881.38 v place3668/Y (BUFx3_ASAP7_75t_L)
                        -69.35  812.65   library setup time
                               -73.89   slack (VIOLATED)

Sign-off holds ``scan_en`` low in the functional mode, and the shift mode runs
at 10 ns, so these paths are judged in neither. Read with ``scan_en`` held
low, as sign-off reads it, no path of the second run fails. The closest are
these:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
     - worst path
   * - input ports
     - 51.0
     - ``core_rst_n`` to ``row_write_done``
   * - register to register
     - 87.4
     - resolver 0, ``level_masks[230]`` to ``candidates[111]`` (lowest level)
   * - output ports
     - 150.5
     - level mirror to ``scan_out[0]``
   * - into the SRAMs
     - 207.3
     - ``init_active`` to ``wd_in[60]``
   * - out of the SRAMs
     - 359.9
     - ``rd_out[62]`` to ``row_read_data[62]``

The lowest-level stage is the deepest register path: an AND tree for the
128-input occupancy of each level, then a fanout of 24 and 44 to the
candidate mask. It has 87 ps to spare before the clock tree. No RTL change is
needed for timing at placement.

Fix
---

The scan enable needed a setup bound in the flow's functional constraints
that follows its use. The constraints now bind ``scan_en`` in the flow alone
by a ``set_max_delay`` of 10 ns, one shift period, and keep its hold checks.
The next placement, with five resolvers, met timing in the flow's view as
well, as the record of the floorplan and placement with five resolvers shows.

Area growth
-----------

.. list-table::
   :header-rows: 1

   * - cells of the second run
     - synthesis (um2)
     - detailed placement (um2)
   * - logic
     - 2,438.4 with the flops
     - 1,129.9
   * - scan flops
     -
     - 1,567.9
   * - clock gates
     - 8.3
     - 8.3
   * - port buffers
     -
     - 39.6
   * - placement repair
     -
     - 108.8
   * - taps
     -
     - 57.5

Scan alone adds about 13% to the synthesized area, and the cells reach the 46%
target already at placement. The clock tree and the hold buffers at the SRAM
inputs still come, so the routed utilization will lie above 46% unless the
outline grows.

Open
----

Placed logic gathers in the lower 60% of the channel between the SRAM columns,
because the level and live broadcasts join the four resolvers. The upper
SRAMs' read data then runs about 90 um to its sample flops, with 360 ps of
slack to spare. The clock tree and the global route stage were not run on the
partition yet.
