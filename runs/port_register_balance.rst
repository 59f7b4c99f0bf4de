Port register balance on the global routes
==========================================

This record covers the top's port-register skew after ``mgt-route-10``
(``runs/clean_build_incremental_repair.rst``) and the global-route run
``mgt-grt-22``, which balances the leaves of the port registers. Figures at
the slow corner were read by probe sessions (scripts not part of the
project) and by the flow's own log lines, as named below.

Where the spread comes from
---------------------------

The probes read the clock arrival at the 812 top registers that a data port
reaches through combinational cells, on three databases of ``mgt-route-10``:
the clock tree database with the estimate that the tree stage uses (clock
wires as M5), the global-route database with the global-route estimate, and
the routed database before its repair, with the flow's extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - earliest
     - mean
     - latest
   * - clock tree, M5 estimate
     - 598.8 ps
     - 635.4 ps
     - 672.8 ps
   * - global route, global-route estimate
     - 637.6 ps
     - 747.6 ps
     - 857.3 ps
   * - routed, extracted
     - 551.6 ps
     - 674.2 ps
     - 776.3 ps

Routed, the port registers spread over 225 ps, against a window of
45.45 ps on each side of their mean. Within one clock gate's registers the
spread is small (pipe 0's 128 mask registers within 5.3 ps), so the spread
lies between leaves: pipe 0's skid registers came at 584 ps on average and
pipe 1's mask registers at 726 ps.

Against the routed arrivals, the tree stage's estimate is off by a
different amount on each leaf (a standard deviation of 25.9 ps, from -66 ps
on pipe 0's masks to +30 ps on its skid registers), because it reads the
long feed nets of the clock gates slow by a factor that depends on their
layers. The tree builder balanced its delay buffers on that estimate. The
global-route estimate is slow on every register by about the same amount:
78.2 ps on average over all 3,293 registers, with a standard deviation of
9.8 ps, and 10.5 ps over the 321 leaves. Relative arrivals on the global
routes therefore hold when routed, which none of the earlier attempts
used: the leaf reach bound (``mgt-cts-13`` to ``16``) worked on the tree
stage's estimate, the partition balance aligns the partitions alone, and
the clock trim (``runs/clock_trim.rst``) worked on routed wires that its
own edits had left unextracted.

The fix
-------

``flow/mgt/leaf_balance.tcl`` runs at the start of the global-route hook,
before the partition balance. It traces the registers on port paths from
the netlist, groups them by leaf net, and in rounds on the global-route
estimate takes out the tree builder's delay buffers above leaves that are
late (only where every port leaf below a buffer is late) and puts BUFx12
stages ahead of the driver of each early leaf. Each round routes its edits
incrementally before the next one reads the arrivals. Three tries stopped
on script faults before the log lines below: a list set in the hook's own
scope, and a delay buffer destroyed through the database, after which the
next ``insert_buffer`` stopped with ``EST-0104`` (inconsistent parasitics
state). Buffers are now taken out with ``remove_buffers``.

.. code-block:: text

   Leaf balance: 1192 registers on port paths
   Leaf balance: round 0, 1064 port registers on 159 leaves at a mean of 747.3 ps, leaves from 637.6 to 894.4 ps, 79 registers beyond 45.5 ps
   Leaf balance: round 5, 1064 port registers on 159 leaves at a mean of 759.9 ps, leaves from 743.8 to 894.4 ps, 22 registers beyond 45.5 ps
   Leaf balance: 121 buffers added, 2 taken out, in 5 rounds

Result on the global routes
---------------------------

``mgt-grt-22`` started from ``mgt-route-10``'s clock tree database, at 6
threads. The 812 port registers of the probe, read on its global-route
estimate:

.. list-table::
   :header-rows: 1

   * - run
     - port registers
     - beyond 45.45 ps of the mean
     - setup after repair
     - hold after repair
     - global route
   * - ``mgt-route-10``
     - 637.6 to 857.3 ps
     - 69
     - -49.4 ps (TNS -135.6 ps)
     - +10.0 ps
     - 32 min
   * - ``mgt-grt-22``
     - 732.0 to 810.1 ps
     - 3
     - -53.6 ps (TNS -63.0 ps)
     - -2.2 ps
     - 51 min

The latest leaf (894.4 ps in the flow's count, ``u_config.cfg_out_data[42]``
alone on ``clkbuf_leaf_32_core_clk_regs_gap7``) has no delay buffer of its
own to take out and stays late. The hold repair had 869 endpoints to fix
after the balance. Whether the spread holds when routed is not known at this
record: ``mgt-route-11`` routed ``mgt-grt-22`` at 6 threads from 18:47 and
was in its third detailed-routing pass (11,001 violations after the first,
1,982 after the second) when the build machine was replaced, so it gave no
routed figure. The clean build of ``runs/clean_build_guided_repair.rst``
(``mgt-route-12``) reproduced ``mgt-grt-22``'s global-route stage exactly
and routes it.
