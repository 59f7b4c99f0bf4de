First routed partition
======================

This run took the five-resolver partition from synthesis to GDS on 8 threads,
on the RTL of commit ``b197fde`` and the flow of commit ``8452d80``. It
follows the global route of run ``grt-5``, which missed by 30 ps at the level
mirror's clock gates and reached 47.8% utilization.

.. code-block:: sh

   make resolver_partition-synth resolver_partition-floorplan resolver_partition-place \
        resolver_partition-cts resolver_partition-grt resolver_partition-route resolver_partition-finish

Changes from grt-5
------------------

* The level mirror holds its eight slices with load enables in place of
  clock gates. The gates sat 170 ps ahead of the mean arrival, and their
  enables, decoded from the ``level_`` ports, missed setup there.
* The outline factor went from 1.2 to 1.4. Scan, the tree and hold repair had
  grown the synthesized cell area by 1.31 up to global routing.
* The south strip went from 20 to 48 rows, so that the partition grows in
  height rather than width. With 20 rows it came out 141.2 um wide, and four
  of them made the top 603 um wide (2.36:1).
* Hold repair after the tree may use the delay cells ``HB1xp67`` to
  ``HB4xp67``, which the platform's ``*xp*`` pattern bars.
* The partition's views for the top are written from ``6_final`` with the
  final report's SPEF.

.. code-block:: text

   Outline: cells 3046.4 um2, SRAMs 7022.4 um2, core 24537.7 um2
   Outline: die 0 0 135.488 185.870, core 1.000 1.000 134.488 184.870

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - utilization
     - time
   * - ``place-6``
     - detailed placement
     - 0
     - 0
     - ideal clocks
     - 43%
     - 11 min
   * - ``cts-6``
     - clock tree and repair
     - 0
     - 0
     - met with 10 ps margin, 2,040 delay cells
     - 44%
     - 7.4 min
   * - ``grt-6``
     - global route and repair
     - 0
     - 0
     - 109 more hold buffers
     - 45%
     - 7.1 min
   * - ``route-6``
     - detailed route, final report (extracted)
     - -17.0
     - -118.3
     - 0 violations
     - 45.0%
     - 83 min

Global routing had no overflow, with at most 31% of M3 in use. Against
``cts-5`` the hold repair used 2,040 delay cells where it had used 3,100
buffers, and the level mirror's gates are gone from the worst paths.

Detailed routing took 79 minutes, most of it in the first three passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11429.
   [INFO DRT-0199]   Number of violations = 1730.
   [INFO DRT-0199]   Number of violations = 1294.
   [INFO DRT-0199]   Number of violations = 31.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Most of the first pass's violations were end-of-line keep-outs and shorts on
M2 in the logic. The picture ``resolver_partition_routed.png`` shows why: at
a placement density of 0.60 the cells pack into the lower middle of the core,
between the SRAM columns, and the north half of the channel stays almost
empty. A lower density would spread them and should shorten detailed routing;
it has not been tried.

Sign-off
--------

``signoff run signoff/resolver_partition.toml`` on this database, before any
repair after routing:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 14 pins over; worst place3254/A 0.326 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.016862 ns (at least 0), row_data[13] to u_staging.staged_low[13]$_DFF_P_/D; 17 of 10875 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.072913 ns (at most 0.04545), u_staging.row_read_data[25]$_DFF_P_/CLK at 0.2878, mean 0.3607; 64 of 1086 port registers over
   FAIL  gatesim      0 of 2 items passed
           fail synth/test=workload: fails from seed2, ones: %Error: config_decoder.sv:461: Assertion failed

Placement, grid, size, structure, design, macros, crossings, equivalence,
bench, coverage, parasitics, corners, RTL proof, LVS, exceptions,
constraints, SDC, power, mutants and routing passed. Hold is met at both
corners in both modes.

* The setup misses are the ``row_data`` inputs to the row staging registers,
  17 endpoints by 17 ps at most.
* The port-register skew fails on the 64 ``row_read_data`` output registers.
  They sit behind the staging's read clock gate, whose branch arrives 73 ps
  ahead of the mean.
* The gate-level runs fail in the top's RTL: from a random start or all ones,
  the decoder's checks fired at time 0, two edges before the synchronized
  reset asserts. The checks of every module now wait for a reset to act.
