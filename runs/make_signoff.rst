Whole sign-off from a clean clone
=================================

Two runs of ``make signoff`` from a clean clone are recorded here. The second
one ran to its end.

First run
---------

``make signoff`` ran in a fresh clone of commit ``27407ba`` with an empty
``build/``, on 8 threads, from 04:15. It did not finish: the top's timing
repair at global route was stopped after 1 h 53 min, as described below. Before the top's flow began (06:51) the
clone was moved to commit ``37c8a0a``, whose changes touch only the top's flow
settings, its grid, the bump file and documents, so the partition was built
from the same inputs as at ``37c8a0a``. The partition's sign-off ran beside
the top's flow, as the target now arranges.

.. code-block:: sh

   git clone main clean && cd clean && make signoff

Partition (``route-7``, ``signoff-7``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition went from synthesis to its views in 2 h 36 min, of which
detailed routing took 1 h 51 min (``route-6``: 79 min). The router started
from 11,816 violations and needed four more passes over 10 left in the SRAM
channel. The denser M5 columns take twice the M5 tracks that they took in
``route-6``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-6``, ``signoff-6``
     - ``route-7``, ``signoff-7``
   * - setup at SS in ``func``
     - -16.9 ps
     - +6.4 ps
   * - hold at FF
     - +4.7 ps
     - +7.3 ps
   * - port-register skew at SS
     - 72.9 ps
     - 23.6 ps
   * - IR drop, worst rail
     - 1.14%
     - 0.24%
   * - pins over the 0.32 ns slew limit
     - 14, worst 0.326 ns
     - 4, worst 0.338 ns
   * - utilization
     - 45.0%
     - 45.1%
   * - power
     - 46.2 mW
     - 46.2 mW

Three changes account for these. The repair margins (setup 20 ps, slew 10%)
left the routed partition +6.4 ps where ``route-6`` had lost 17 ps after
global route. The read-back data registers take a load enable and sit on the
balanced tree. The M5 columns 2.7 um apart shortened the cell rails' runs to
a column.

``signoff-7`` then failed on the four slew pins, and on its pending rows for
setup, port skew and IR drop, which no longer failed and were removed:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 213 s
           fail slew/func/SS: 4 pins over; worst place3217/A 0.3384 ns (at most 0.32), place3218/A 0.3351 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 219 s
           fail pending/setup/*: nothing fails under the pending row resolver_partition:slack:setup/*: remove the row

The four pins are the loads of one net, ``g_resolver[0].u_ram.write_data[46]``,
which a ``NOR2x2_ASAP7_75t_R`` drives to four buffers up to 60 um apart.

Vt repair (``route-7v``, ``signoff-8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/vt_repair.tcl`` swaps the driver of each net over the slew
limit on the extracted wires to the SLVT cell of its footprint, so that no
wire moves. The first version extracted and wrote the database in one session,
and the written partition failed signoff's routing check with 14,999 M2
minimum-area markers and four M2 shapes missing from the GDS: extraction had
reordered the wires, and the router's patches were lost. The stage now
extracts and lists the drivers in one session and swaps them in a second.

.. code-block:: text

   Vt repair: 1 drivers of nets over the slew limit
   Vt repair: _23254_ from NOR2x2_ASAP7_75t_R to NOR2x2_ASAP7_75t_SL, for place3215/A
   Vt repair: 1 drivers swapped

The stage ran on the routed database of ``route-7`` in the work tree
(``make resolver_partition-vt-repair resolver_partition-finish
resolver_partition-views``), and ``signoff run`` on the result passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  routing      6 of 6 items passed, 632 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  drc          3 of 3 items passed, 719 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS resolver_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The route stage now runs the Vt repair for both levels, but the clean run
above was made before it was added, so its own partition ends at ``route-7``.

Top (``mgt-cts-7``, ``mgt-grt-7``, stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top read the views of ``route-7`` from synthesis on. Placement took
23 minutes and the tree 4 minutes:

.. code-block:: text

   Partition clock: pins balanced after 8 rounds of delay stages
   Partition clock: partitions' registers at 637.6 ps, the top's registers at 642.6 ps
   Partition clock: 9 delay stages ahead of the top's tree

The repair after the tree met setup at the flow's corners and took 1,134 hold
buffers. Global route had no overflow, and the setup repair on its wires left
-39.6 ps on 12 endpoints. Hold then read far worse than after the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 791 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -96.886 | -12113.549 | u_config.in_data_q[50]$_DFF_P_/D
          10 |       0 |      16 |            0 |    +0.0% | -86.587 | -11913.565 | u_link_status.link_live[86]$_SDFF_PP0_/SI
   ...
         590 |       0 |     957 |            0 |    +0.1% | -86.587 | -3925.268 | u_link_status.link_live[86]$_SDFF_PP0_/SI

The same scan path met hold by 8.5 ps on the tree's database with placement
parasitics. It runs from ``link_live[23]`` on ``clkbuf_leaf_30`` to
``link_live[86]`` on ``clkbuf_leaf_31``, two leaves of the same tree that
were already 72 ps apart at the fast corner after the tree, and they drifted
a further 95 ps apart once the clock nets had global routes.
The tree is built with its wires estimated as M5, while the flow lets clock
nets route from M4 up, and clock leaf inputs reached 454 ps of slew at global
route in ``mgt-grt-6`` as well. The repair was stopped at 09:20, after 957
hold buffers, with no end in sight; the top's later stages, its sign-off and
the checks on the routed levels did not run.

What follows from it
~~~~~~~~~~~~~~~~~~~~

* Clock nets at the top need the routing layers that the tree was estimated
  on, or an estimate that matches their routes, before the repairs can hold.
* The partition's own figures stand: it was signed off after the Vt repair
  (``signoff-8``).
* The top's last complete sign-off remains ``mgt-signoff-2``.

Second run
----------

``make signoff`` ran in a fresh clone of commit ``51f712a`` with an empty
``build/``, on 8 threads, from 21:22. At 22:10, while the partition was in
detailed routing, the clone was moved to commit ``a2af712``, whose changes
touch only the top's clock leaves, its views target and documents, so the
partition was built from the same inputs as at ``a2af712``. The session on
the build machine ended at the top's global route, which stopped the run. It
was started again the next day with the same command in the same clone:
``make`` found the partition's views up to date, ran the partition's sign-off
again, and continued the top from its tree's database. Every later step ran
to its end:

.. code-block:: text

   signoff: resolver_partition-views passed at 23:32
   signoff: signoff-resolver_partition passed at 23:43
   (stop during the top's global route; the same command again at 00:13)
   signoff: signoff-resolver_partition passed at 00:27
   signoff: mgt-build passed at 02:11
   signoff: signoff-mgt failed at 02:47, see build/signoff_steps/signoff-mgt.log
   signoff: scan-shift passed at 02:47
   signoff: xcheck passed at 02:47
   signoff: check-targets passed at 02:47
   signoff: flat-timing failed at 02:59, see build/signoff_steps/flat-timing.log
   signoff: failed: signoff-mgt flat-timing

The cases that show the project's checks failing (``scan-shift-case``,
``xcheck-case``, ``check-targets-case``, ``flat-timing-case``) all failed
their bad inputs, as they must.

.. list-table:: Stage times (elapsed, 8 threads)
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis to placement
     - 14 min
     - 19 min
   * - clock tree
     - 8 min
     - 3 min
   * - global route
     - 8 min
     - 29 min
   * - detailed route
     - 1 h 32 min
     - 1 h 17 min
   * - Vt repair, fill, final report, GDS
     - 8 min
     - 11 min
   * - sign-off
     - 11 min (14 min when run again)
     - 36 min
   * - flat timing
     -
     - 12 min

Partition (``route-8``, ``signoff-9``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition came out as ``route-7v`` in every figure (setup +6.4 ps, hold
+7.3 ps, 3,950.8 um2 of cells, 46.2 mW), and its sign-off gave

.. code-block:: text

   SIGNOFF PASS resolver_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top (``mgt-cts-10`` to ``mgt-signoff-5``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step moved 24 leaf buffers into their registers' bank gap and gave
15 other gaps a buffer of their own (commit ``a2af712``), and left 16
registers that stood alone in another gap:

.. code-block:: text

   Clock leaves: 24 buffers moved, 15 added, 16 registers left in another gap than their leaf buffer

Global route had no overflow. Detailed routing ended with no violations, and
the Vt repair swapped 14 of 21 slew drivers (7 had no faster twin), 178 cells
for setup and 339 for hold. Sign-off:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 135 s
           fail slew/func/SS: 16 pins over; worst g_pipe[3].u_return.req_devices[50]$_DFF_P_/D 0.3625 ns (at most 0.32), _10946_/Y 0.3435 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 137 s
           fail hold/func/FF: -0.005381 ns (at least 0), lookup_hash[5] to g_pipe[0].u_ingress.spare[13]$_DFF_P_/D; 3 of 6605 endpoints miss, by 0.01094 ns in all
   OPEN  clocks       14 of 16 items passed, 549 s
           fail slew/func/TT: 245.47 ps (at most 60), u_config.row_data[9]$_DFF_P_/CLK; 32 of 2408 pins over
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 2340.6, recorded as 2399.4 (within 48)
   SIGNOFF FAIL mgt (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``mgt-signoff-4`` (work tree)
     - ``mgt-signoff-5`` (clean run)
   * - setup at SS in ``func``
     - +8.8 ps
     - +17.7 ps
   * - hold, worst corner
     - -16.0 ps at SS
     - -5.4 ps at FF (SS met)
   * - port-register skew at SS
     - 60.2 ps
     - 40.9 ps
   * - clock slew at TT
     - 246 ps, 32 pins
     - 245 ps, 32 pins
   * - pins over the slew limit at SS
     - 18, worst 0.351 ns
     - 16, worst 0.362 ns
   * - IR drop, VDD and VSS
     - 1.49%, 1.22%
     - 1.49%, 1.23%
   * - cell area
     - 2,399.4 um2
     - 2,340.6 um2
   * - SLVT share
     - 11.3%
     - 11.0%

Port-register skew now passes. The clock slew pins stay on the config
decoder's gated leaf: ``row_data[9]`` stands alone in bank gap 2, 103 um and
two banks from its leaf buffer in gap 6, and the split gave only gaps with two
or more registers a buffer. Commit ``6a9bf60`` gives every other gap its own
buffer. The hold misses are the same kind of path as in ``mgt-signoff-4``: a
lookup port into pipe 0's skid buffer registers, whose clock arrives late
behind their clock gate, and which the flow times against another reference
register than sign-off (``top_repair_and_views.rst``). The record was renewed
from this run with ``signoff run signoff/mgt.toml --only slack,placement,size
--record``. ``mgt_routed.png`` now shows this database (``make mgt-picture``
in the clean clone).

Flat timing (``flat-4``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL flat setup func slow: worst slack -43.9 ps
   PASS flat hold func slow: worst slack 6.8 ps
   PASS flat setup func fast: worst slack 157.4 ps
   FAIL flat hold func fast: worst slack -3.7 ps

The setup miss runs from ``u_quantizer.level_values[0]`` to partition 3's
level mirror through the partition's input hold buffer (``HB4xp67``,
185 ps), the same kind of path as in ``flat-3``. The views were written at
no input slew, which that buffer's delay depends on
(``top_repair_and_views.rst``). The hold miss is the port path above.

What follows from it
~~~~~~~~~~~~~~~~~~~~

* ``make signoff`` builds both levels from a clean clone to GDS, signs them
  off and runs every project check. Its steps took about 5 h 20 min, not
  counting the top's first global route, which the stop cut off.
* The partition is signed off again from the clean run. The top is not.
* The flow changes since (views written at an input slew budget, the flow's
  input hold margin, a buffer for every other bank gap, the 20% slew margin)
  have not yet been through a whole run.
