Clean build with the incremental repair
=======================================

This record covers a ``make signoff`` run from an empty build folder at
commit ``0e02815``, on a newly set-up build machine, at 8 threads. It is the
first build of the top with the fixed Vt repair and the incremental repair
after routing (``runs/vt_repair_clock.rst``). Figures are those read from the
run's logs and sign-off reports.

Partition
---------

``route-13`` took the partition from synthesis at 08:46 to its views at
11:57, against 1 h 28 min for ``route-12``. Most of the time went to
routing:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - global route with repair
     - 10 min
     - no overflow
   * - detailed route
     - 1 h 17 min
     - 12,284 violations after the first pass, 0 after the last
   * - Vt repair
     - 2 min
     - 1 driver swapped
   * - repair after routing, first try
     - about 25 min
     - 1 buffer on the 48-load select net; stopped with DRT-1231
   * - repair after routing, second try
     - 43 min
     - 27 nets routed again; 0 violations

The first try stopped on two scan enable pins without an access point:

.. code-block:: text

   g_resolver\[1\].u_resolver.level_masks\[79\]$_DFF_P_/SE
   g_resolver\[0\].u_resolver.candidates\[32\]$_DFF_P_/SE

``route_tries.sh`` listed them, and the second try routed their nets with
the ten cells within 0.5 um. Although only 27 nets were open, the router
took 15 and 16 minutes over its first two passes, as long as a pass of the
whole route: it checks every region, not the open nets alone.

Sign-off of the partition
-------------------------

- ``signoff-15`` (``make signoff-resolver_partition``): SIGNOFF PASS, 29
  checks passed. Setup +15.6 ps at SS, hold +6.6 ps at FF, 22,215
  synthesized cells, 3,894.1 um2 of cell area, 46.0 mW: the figures of
  ``signoff-14``, and the record check passed against them.
- ``signoff-eco-3`` (``make signoff-resolver_partition-eco``, run beside
  the top's flow): SIGNOFF PASS, 30 checks passed, the frozen comparison
  among them (20 of 20 items).
- ``make check-targets LEVEL=resolver_partition``: SLVT share 13.8%, and
  partition utilization 44.8% against 46% within one point (missed, as in
  ``route-12``).

Top
---

``mgt-route-10`` started at 11:57 from the new views. Up to detailed
routing it repeats ``mgt-route-7``:

- the tree stage read 29.9 ps of clock slew at TT at worst
  (``u_config.row_resolver[8]``), none over 60 ps;
- the partition balance on the global routes took 4 rounds and ended with
  the partitions' registers at 740.2 ps and the top's at 747.9 ps;
- global route with repair took 32 minutes: setup -49.4 ps at the slow
  corner, hold +10.0 ps, and at most 60% of the bank row's free east-west
  tracks used (the cut through bank 4);
- the first pass of detailed routing took 31 minutes and left 10,669
  violations.

Detailed routing ended at 14:55 (1 h 41 min, 0 violations). The Vt repair
then sped up 69 cells for setup and slowed 91 for hold, and left setup at
+5.45 ps at SS and hold at -26.94 ps at FF in ``func`` (-2.01 ps in
``shift``). The repair after routing added 55 cells (41 hold buffers, with
one slew repair on ``place10968/A``, 348 ps against 320 ps) and had 753
nets to route again when the build machine stopped at about 15:10. The
stage databases stayed in the build folder, and the repair was started
again from the Vt-repaired database at 15:30:

.. list-table::
   :header-rows: 1

   * - try
     - time
     - result
   * - 1
     - 15:30 to before 16:47
     - stopped with DRT-1231 on ``g_pipe[2].u_mask.mask_links[103]/SE``
   * - 2
     - to 17:51
     - stopped with DRT-0206 (checkConnectivity) on ``link_clk``

.. code-block:: text

   Error: link_clk 1 pin not visited #guides = 12
   Error: checkConnectivity break, net link_clk
   [ERROR DRT-0206] checkConnectivity error.

``link_clk`` is the link clock's root net from its port, whose pin is off
the routing grid (DRT-0421), to the wire buffer ``wire13935``. It was routed
again only because a cell on it stood within 0.5 um of a new one. From
``73b43e2`` the repair keeps the wires of clock nets and of nets on a port
beside the new cells, and the repair was started again at 18:18 on the
same database, with the make files of that commit. Its tries stopped on
scan enable pins as before, each on a pin that the earlier tries had routed
without complaint:

.. list-table::
   :header-rows: 1

   * - try
     - time
     - result
   * - 1
     - 18:18 to about 19:45
     - stopped with DRT-1231 on ``g_pipe[3].u_ingress.spare[21]/SE``
   * - 2
     - to about 20:45
     - stopped with DRT-1231 on ``g_pipe[2].u_mask.mask_links[103]/SE``
   * - 3
     - from about 20:45
     - in detailed routing at this record

So ``mgt-route-10`` has no repaired database, and neither its sign-off, the
top's ECO nor the own checks on the routed top ran. The router stops at the
first pin without an access point, so each try finds one more such pin, at
40 to 90 minutes a try.

Routing time
------------

A full ``make signoff`` on this machine takes longer than one working day of
the build machine allows: 3 h 11 min for the partition, about 4 h for the
top (at ``mgt-route-7``'s two routes), then the sign-off runs and the ECO.
The largest share is detailed routing, and the repair after routing costs a
route of its own even for one new buffer.

To find whether the routing stages can take more threads without changing
their result, the partition's detailed route was run again from
``route-13``'s global route at 6 threads, beside the top's flow. It took
1 h 59 min and gave the 8-thread run's violation counts after every pass
(12,284, 2,234, 1,912, 72, 7, 6, 6, 0), its total wire length (311,929 um)
and its via count (328,050). The routed databases themselves were not
compared. If they match, the routing stages can run at 14 threads where a
level routes alone, and placement keeps its 8.
