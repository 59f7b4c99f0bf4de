Partition signed off again, the top's global route stage mended
================================================================

This record covers the runs from commit ``515c702`` to the commit that adds
it. The build machine had been replaced again, so both levels were built from
an empty build folder, at 8 threads. Figures are those read from each run's
logs and sign-off reports.

The top's ``EST-0104``: cause and fix
-------------------------------------

``mgt-grt-16`` and ``mgt-grt-17`` stopped with ``EST-0104`` (inconsistent
parasitics state) in ``repair_timing -setup`` after the flow's SLVT sizing.
OpenROAD's estimator keeps a list of nets whose parasitics are stale. Its
database callbacks add a net to that list on each netlist change, and they
are registered by every ``estimate_parasitics`` and removed at the end of
each repair command. An estimate from the global routes rebuilds every net's
parasitics but does not empty the list; an estimate from placement does. A
repair command refuses to start on a list that is not empty. The SLVT sizing
swaps masters by ``dbInst swapMaster`` after an estimate, so every swapped
net was on the list when the setup repair began, whether the swap ran inside
an incremental route or not.

This was reproduced on the partition's clock-tree database of ``route-11``
with a probe script that is not part of the project (global route, estimate
from the global routes, five ``BUFx2`` SLVT cells swapped to ``BUFx3``,
estimate again, ``repair_timing -setup`` with a 30 ps margin to give it
endpoints): it stopped with ``EST-0104``. With an estimate from placement
placed before the second estimate, the same repair ran to its end (82
endpoints repaired, 9 cells resized, 1 buffer). ``flow/scripts/slew_repair.tcl``
now does that (commit ``c661ad9``), and ``mgt-grt-20`` and ``mgt-grt-21``
ran through it.

Partition: ``route-11``, ``signoff-11`` and ``signoff-12``
----------------------------------------------------------

The partition was built from synthesis to routing in about 50 minutes
(synthesis at 18:56, global route done at 19:11, detailed route and the
threshold voltage repair done by 19:50). Detailed routing ended with no
violation. The flow's own extraction then read 20 pins over the 0.32 ns slew
limit, up to 365.3 ps, all on one net: ``_10014_``, a select of the SRAM read
data muxes with 48 loads spread over 27 by 57 um, driven by an ``INVx8``
that the threshold voltage repair had already made SLVT. The same 20 pins
were ``signoff-10``'s slew misses. The net had met the limit on the global
routes, so the repair on the routed database now ends the partition's route
stage (``Makefile``, ``ROUTE_REPAIR_LEVELS``). It inserted one buffer in
that net.

Its detailed route of the touched nets stopped twice with ``DRT-1231`` (a
pin without an access point), each time on a register's scan enable pin that
no new cell stood beside: ``g_resolver[1].u_resolver.level_masks[79]`` and
then ``g_resolver[0].u_resolver.candidates[32]``. Routing the nets of the
cells within 0.5 um of the new cell again as well did not prevent the first.
The stage now lists each such pin from the log and starts the repair again
with that pin's net unrouted too, up to four tries. The third try routed:
442 violations after the first pass, 209, 217, 6 and 0 after the next four,
about 24 minutes. This is the measured time of class 8's repair on this
partition; it has not been measured on a routed top.

``signoff-11`` read no slew miss (worst 0.3137 ns at SS on ``place3112/A``)
and failed only because the ``signoff/pending`` row for the partition's slew
pins matched nothing; the row was removed. ``signoff-12``: **SIGNOFF PASS**,
29 checks passed, about 6 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... cell_area_um2=3894.1 power_mw=46.024 period_ns=0.909
            setup_slack_ns=0.015638 hold_slack_ns=0.006644 timed_endpoints=21864
   SIGNOFF PASS resolver_partition: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Worst items: setup +15.6 ps at SS in ``func`` (``row_data[9]`` to
``u_staging.staged_low[9]``), shift setup +4.12 ns, hold +6.6 ps at FF in
both modes (a scan path inside the staging registers) and +11.2 ps at SS, port
skew 25.5 ps at SS (limit 45.45 ps), TT clock slew 30.7 ps, IR drop 0.22% on
VDD and 0.30% on VSS, power 46.0 mW.

The partition's views were written one corner a run from its final database.
The top's synthesis, floorplan and placement of ``mgt-cts-14`` had started
on views written from the partition's routed database before this repair
(placement parasitics); every top stage from ``mgt-cts-15`` on read the
final views.

The top: clock tree and global route
------------------------------------

``mgt-cts-14`` (tree scripts of ``c661ad9``): with clock gates' own CLK
pins in the leaf reach bound, the three gates of ``mgt-cts-13`` met; the TT
clock slew report left one pin over, ``u_config.header[9]`` at 75.8 ps. That
register stood 23 um from its leaf buffer, but the same leaf net ran 132 um
east to a wire-length buffer of the tree and 55 um west to a balancing load
(``clkload148``). Its global route (``mgt-grt-18``) was stopped by hand after
the partition balance, to build the tree again.

``mgt-cts-15`` bounded every sink of every buffer-driven clock net to 30 um:
worst TT clock slew 25.9 ps, and the tree stage needed no delay stage ahead
of the top's tree. ``mgt-grt-19`` then stopped in the partition balance,
which assumed at least one such stage (fixed in ``d748afe``). ``mgt-grt-20``
ran through, and through the ``EST-0104`` fix, but the trunk's nets had been
bounded too: the top's registers sat 765 ps down the tree on the global
routes (617 ps on placement), setup ended at -67.2 ps (TNS -252.1 ps, worst
the config decoder's row clock gate enable) and hold at -38.5 ps, after the
hold repair had met it and the slew and setup repairs that follow had broken
it again. Its detailed route (``mgt-route-5``) was stopped by hand at 20% of
the first pass.

``mgt-cts-16`` (``eea2bc5``): the reach bound on leaf nets only, and a hold
repair after the last setup repair on the global routes. Worst TT clock slew
27.5 ps with no pin over; 5 delay stages ahead of the top's tree.
``mgt-grt-21``: the partition balance took 5 rounds (partitions' registers
at 765.8 ps against the top's 764.1 ps; on placement the top's were at
629.4 ps, so the global routes still add about 135 ps down the top's tree).
Slew repair inserted 736 buffers in 507 nets; setup repair went from
-222.9 ps to -64.9 ps (12 endpoints, worst pipe 0's return register
``req_devices[18]`` from a bank read); hold met with its margin; 9 SLVT
drivers were sized up; 6 slew pins were left, 5 of them clock buffer inputs
below pipe 2's mask result clock gate (392.9 ps).

Detailed routing of the top (``mgt-route-6``) took 42 minutes: 11,166
violations after the first pass, then 2,478, 1,611, 222, 41, 12, 2, 2 and 0.
The Vt repair then stopped on a driver whose name has brackets (the timer's
name drops the database's escapes; fixed in ``74b593b``), and make deleted
the stage's database; it was copied again from the filled database and the
repair run again: 2 drivers swapped for slew (one of them a clock buffer),
and setup from -29.6 ps to +13.6 ps with hold at +1.85 ps in the flow's
session, with 282 cells sped up and 122 slowed.

Sign-off: ``make signoff`` at ``74b593b``
-----------------------------------------

Started at 23:27 on the databases above: ``signoff-13`` (the partition,
**SIGNOFF PASS**, same figures as ``signoff-12``), ``mgt-signoff-6`` (the
top, **SIGNOFF FAIL**), the own checks and ``flat-6``.

.. code-block:: text

   PASS  slack  setup/func/SS 0.013626 ns, g_bank[0].u_bank.u_ram/rd_out[18]
                to g_pipe[0].u_return.req_devices[18]$_DFF_P_/D
                hold/func/FF 0.001613 ns, cfg_in_data[45] to u_config.in_data_q[45]
                (the check itself failed only on the stale pending hold row)
   OPEN  clocks  port_skew/func/SS/core_clk: 0.087837 ns (at most 0.04545),
                g_pipe[0].u_ingress.spare[11]$_DFF_P_/CLK at 0.5572, mean 0.645;
                329 of 1071 port registers over
                slew/func/TT: 32.008 ps (at most 60); 0 of 3409 pins over
   OPEN  electrical  slew/func/SS: 6 pins over; worst
                clkbuf_4_14_0_g_pipe[2].u_mask.result_clock/A 0.3469 ns
   PASS  ir     drop/VDD 1.488 %, drop/VSS 1.22 % (at most 2.5)
   FAIL  record cell_area_um2, power_mw, synth_cells, timed_endpoints and
                wire_length_um outside 2% of runs/signoff.csv (old RTL)

The record's figures were renewed from this database with ``signoff run
--record --only`` on the checks that give them; the stale pending row for
the old hold miss was removed, and the other two top rows were rewritten
with this run's figures.

Own checks: scan shift passed through 43 chains (23,421 flops); the
four-state reset check passed; channels 11.90 um and SLVT shares of 13.8%
and 10.7% passed; partition utilization failed at 44.8% against 46% within
one point. Each case check failed on its bad input.

Flat timing (``flat-6``), budget table at SS in ``func``:

.. code-block:: text

   budget  instance      interface  pins  check     worst pin        figure   budget   margin misses
   budget  u_partition0  request      77  arrival   req_devices[48]   933.5    896.4    -37.1      5
   budget  u_partition0  mask        138  required  mask_tag[4]      1016.4   1186.9   -170.5    131
   budget  u_partition2  request      77  arrival   req_devices[32]  1007.6    901.3   -106.4     27
   budget  u_partition2  live        128  slew      link_live[113]    116.2    100.0    -16.2      2
   PASS flat setup func slow: worst slack 13.6 ps
   PASS flat hold func slow: worst slack 3.0 ps
   FAIL flat budgets func slow: 292 pins miss their budget (worst margin -170.5 ps),
        7 their slew limit (worst 116.2 ps against 100 ps)

Not done in this record: the ECO revision, the repair on a routed top, and a
build from an empty folder at one commit.
