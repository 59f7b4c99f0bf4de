Top supply grid and partition pin slews
=======================================

Two of the top's open items were traced on the routed database of
``mgt-route-2`` and its sign-off run ``mgt-signoff-3``: the static IR drop of
5.30% against the top's 2.5% share, and flat timing 275 ps worse than timing
with the partition's views.

IR drop in the bank channels
----------------------------

The worst points of ``mgt-signoff-3`` lay on the top cell rows of the channel
between banks 5 and 6, and the drop grew along the rail towards its east end:

.. code-block:: text

   u_partition2_clock_delay_0,VDD,M1,351.2700,73.1700,0.662879
   PHY_EDGE_ROW_268_7_Right_648,VDD,M1,351.7560,73.1700,0.662895
   hold11180,VDD,M1,350.6490,73.1700,0.663189
   place7918,VDD,M1,350.2440,73.1700,0.663473

A channel's rows end 2 um from each bank, and they reach the grid only where
an M5 column crosses them. With banks 26.72 um apart and columns 5.4 um
apart, each channel held one column pair, and in this channel it stood at the
west end (x = 346.6 um, rows from 345.9 to 351.8 um). The partition's clock
buffers and the bank's clock buffer sit at the east end of its top row.
Outside the channels the worst drop was 2.57% inside partition 1's outline,
which is the top grid's drop on the way to the partition's straps.

The grid was drawn again on that database by pdngen, with the signal wires
and cells left in place, and each variant was analysed as sign-off does, with
sign-off's own script and power figures (``build/ir_exp``):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as routed (``mgt-signoff-3``), redrawn unchanged
     - 5.30%
     - 5.16%
   * - M5 columns shifted to stand at both ends of the rows between banks 5 and 6
     - 3.12%
     - 3.12%
   * - M8 2 um wide and 6.25 um apart a rail, three M9 straps under each pad, M6
       pair under the bank row's top edge, columns unshifted
     - 2.89%
     - 2.50%
   * - both
     - 1.56%
     - 1.23%

Moving the banks alone, without the rows, changed nothing (5.29%), because
the rows and rails stayed where they were.

Fix: the banks stand 27 um apart, five column pitches, and the row is shifted
so that every channel's rows hold a column pair about 0.4 um inside each end
(``flow/mgt/macros.tcl``). A check after the grid fails the floorplan
otherwise (``flow/mgt/pdn_check.tcl``). M8, M9 and the M6 phase change as in
the table (``flow/mgt/pdn.tcl``), and the bump file follows the new M9 straps.
The new floorplan's check reported two columns in each of the seven channels:

.. code-block:: text

   Power grid: VDD M5 columns at 346.572, 351.972 in the rows from 346.192 to 352.472
   Power grid: VSS M5 columns at 346.380, 351.780 in the rows from 346.192 to 352.472

Slew at the partitions' pins
----------------------------

Flat timing (``flat-2``) put the worst setup path through a hold buffer at
partition 3's ``link_live[15]`` input with 763 ps of delay. The top's own
timing showed the same net:

.. code-block:: text

   2   75.6   41.1   54.9  905.3 v place8415/Y (BUFx5_ASAP7_75t_L)
               1043.8  348.2 1253.6 v u_partition3/link_live[15] (resolver_partition)

A ``BUFx5`` drives 74 fF of wire to partitions 2 and 3, and the slew at the
far pin is 1.04 ns. The view's setup arc at that slew gave +46 ps, and flat
timing -297 ps. The partition's Liberty view carries no transition limit, and
the top's SDC set none, so neither the flow's ``repair_design`` nor sign-off's
slew check looked at the partitions' pins: 508 of them were over 320 ps.

Fix: both top SDCs set the library's 320 ps with ``set_max_transition`` on the
design. A trial of the routed-database repair on ``mgt-route-2`` with the new
SDC found 437 such nets and buffered them with 560 buffers.

Clock leaf buffers beside the banks
-----------------------------------

The 59 clock pins over the clock slew limit in ``mgt-signoff-3`` hung on ten
leaf nets, each with far more wire than its registers' spread needs:

.. code-block:: text

   clknet_leaf_14_core_clk_regs           drv at 213.0 67.2  pins x 185-215 y 65-70  wire 685 um
   clknet_3_5__leaf_u_config.row_clock    drv at 350.8 56.7  pins x 350-375 y 40-57  wire 607 um
   clknet_4_1__leaf_g_pipe[2].u_mask...   drv at 292.5 36.2  pins x 261-293 y 12-69  wire 581 um

The tree builder places a leaf buffer at the centre of its registers, and on
``mgt-cts-8`` 31 leaf buffers stood in the bank row's band across a bank from
147 of their registers. A leaf net is routed on the lowest layers, which the
banks block, so it runs round the bank row.

Fix: after the tree, each leaf buffer in the band moves into the gap between
banks that holds most of its registers (``flow/mgt/clock_leaves.tcl``). The
tree of ``mgt-cts-8`` was built again from the same placement, with and
without the move and with a smaller clustering diameter, and globally routed
without repair in a session of its own (``build/cts_exp``):

.. list-table::
   :header-rows: 1

   * - tree
     - top registers over 45 ps from the mean arrival (slow)
     - register clock pins over 60 ps of slew (slow)
     - worst clock slew (slow)
   * - as built (``mgt-cts-8``)
     - 95 of 2,278
     - 56
     - 137.9 ps
   * - ``CTS_CLUSTER_DIAMETER = 15``
     - 220
     - 86
     - 154.2 ps
   * - leaf buffers moved (18 buffers)
     - 52
     - 22
     - 184.7 ps
   * - moved, and each other gap with two or more registers given a buffer of
       its own (18 moved, 13 added)
     - 35
     - 22
     - 179.9 ps

The move was kept and the smaller diameter was not. The split was added
after the rebuilt top below had been built, and no routed top has it yet.
The pins over 60 ps that remain were not traced.

Repair on the routed wires
--------------------------

``mgt-route-2`` ended at -22.1 ps of setup and -6.9 ps of hold, and the flow
had no repair on the routed database beyond the slew swaps. Two ways were
tried on that database with the new constraints.

The repair with new cells (``make mgt-repair``) buffered 437 slow nets with
560 buffers, resized 13 cells on 10 setup endpoints and added 123 hold
buffers. Its first legalisation
failed on all 683 new cells (DPL-0036) while every other cell was locked,
and passed without the locks. Its detailed routing then spent 62 minutes on
the first pass over the whole top and ended it with 20,575 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20575.
   [INFO DRT-0267] cpu time = 03:58:35, elapsed time = 01:02:04, memory = 11893.29 (MB), peak = 13290.59 (MB)

It was stopped, and no stage runs it.

The Vt repair stage now also repairs timing by threshold voltage, which keeps
every outline and pin. On the same database it took setup from -18.9 ps to
met with 201 cells swapped to SLVT, and slowed 273 cells for hold:

.. code-block:: text

   Vt repair: setup round 1, 13 endpoints within 5 ps, 119 cells to SLVT
   Vt repair: setup round 2, 48 endpoints within 5 ps, 82 cells to SLVT
   Vt repair: setup round 3, 1 endpoints within 5 ps, 0 cells to SLVT
   Vt repair: hold round 1, 140 endpoints within 3 ps, 140 cells slowed
   Vt repair: hold round 7, 66 endpoints within 3 ps, 0 cells slowed

The 66 endpoints left have no cell on their path that can be slowed within
the setup guard. That database was not signed off, since its grid is the old
one.

The rebuilt top
---------------

The top was built again in the work tree from synthesis with these changes
(flow of commit ``79b90d4``, partition ``route-7v``): placement, the tree
(``mgt-cts-9``), global route (``mgt-grt-10``, no overflow),
detailed routing (``mgt-route-3``, 1 h 40 min, no violation, beside other
runs), the Vt repair and sign-off (``mgt-signoff-4``, 47 minutes). At global
route the slew repair found the partition pins and buffered 702 nets with
997 buffers. The stage took 38 minutes, against 72 for ``mgt-grt-9``, and its
hold repair again ran about 560 rounds, from -112.8 ps (TNS -6.0 ns) at the
config decoder's ``row_data[9]``, and kept 8 buffers. The Vt repair then took
setup from -66.0 ps to +5.6 ps on its own extraction:

.. code-block:: text

   Vt repair: setup round 1, 29 endpoints within 5 ps, 185 cells to SLVT
   Vt repair: setup round 2, 13 endpoints within 5 ps, 28 cells to SLVT
   Vt repair: hold round 5, 1 endpoints within 3 ps, 0 cells slowed
   Vt repair: 213 cells sped up for setup, 12 slowed for hold

.. list-table::
   :header-rows: 1

   * - figure
     - ``mgt-signoff-3``
     - ``mgt-signoff-4``
   * - setup at SS in ``func``
     - -22.1 ps (6 endpoints)
     - +8.8 ps
   * - hold
     - -6.9 ps at FF (2 endpoints)
     - -16.0 ps at SS, -4.0 ps at TT, 0.0 ps at FF (1 endpoint)
   * - pins over the 0.32 ns slew limit at SS
     - 16 (partition pins unchecked)
     - 18, worst 0.351 ns
   * - port-register skew at SS
     - 68.4 ps, 75 of 1,069 over
     - 60.2 ps, 7 of 1,068 over
   * - clock slew at TT
     - 126 ps, 59 pins over
     - 246 ps, 32 pins over
   * - IR drop, VDD and VSS
     - 5.30%, 5.16%
     - 1.49%, 1.22%
   * - flat timing, setup at SS
     - -297.1 ps (``flat-2``)
     - -22.0 ps (``flat-3``)
   * - flat timing, hold
     - -15.2 ps at FF
     - -0.4 ps at SS
   * - SLVT share
     - 10.2%
     - 11.3%
   * - cell area
     - 2,244.6 um2
     - 2,399.4 um2
   * - power
     - 237.0 mW
     - 237.4 mW

DRC judged none (287,640 markers in 18 classes that stock blocks break too,
on 319 of 1,593 windows), LVS passed, every scan chain shifted and the
channels stayed at 11.90 um. ``mgt_routed.png`` showed this database until
the clean run of ``make_signoff.rst`` replaced it.

.. code-block:: text

   fail hold/func/SS: -0.015989 ns (at least 0), lookup_group[9] to g_pipe[0].u_ingress.spare[21]$_DFF_P_/D; 1 of 6605 endpoints miss
   fail port_skew/func/SS/core_clk: 0.060164 ns (at most 0.04545), g_pipe[2].u_mask.mask_links[127]$_DFF_P_/CLK at 0.6428, mean 0.5827; 7 of 1068 port registers over
   fail slew/func/TT: 246.36 ps (at most 60), u_config.row_data[9]$_DFF_P_/CLK; 32 of 2408 pins over

Left open
~~~~~~~~~

* The remaining clock slew lies on the config decoder's gated leaves. Their
  registers are spread over several gaps between banks, so no single gap
  holds most of them: ``clknet_3_4__leaf_u_config.row_clock`` drives
  registers from x = 243 to 348 um with 1,070 um of wire. Moving the buffer
  does not serve such a net. Splitting it into one leaf for each gap would.
* The hold miss is a port path with one buffer, into a skid buffer register
  whose clock arrives late against the mean. The Vt repair ended at -5.3 ps
  of hold on its own extraction and could not slow that buffer, which is
  already at the highest threshold voltage.
* Flat setup misses by 22 ps where the views give +8.8 ps. The path runs
  through the partition's input hold buffer (``HB4xp67``, 243 ps) at a slew
  that the view approximates.
