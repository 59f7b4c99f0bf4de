Clean build on a new build machine, and the repair route along kept guides
==========================================================================

This record covers a ``make signoff`` from an empty build folder on a new
build machine (the earlier build folders were gone), and the change of the
top's repair after routing from incremental routes to a route of every net
along its kept guides. Figures come from the flow's logs, from ``signoff``
and from probe sessions named below (scripts not part of the project).

The run
-------

``make signoff`` ran in a work tree at 8 threads, started at 21:39 at
``d458fd9``. The work tree was moved to ``613aa73`` during the partition's
placement and to ``86a19a4`` during the partition's repair after routing.
Both commits change the top's route stage and ECO and the shared routing
procedure (``flow/scripts/eco_route.tcl``); the partition's incremental
repair route is the same in all three. The top's build started at 01:03 and
read the Makefile and scripts of ``86a19a4``.

Partition (``route-14``, ``signoff-16``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis to global route (22,215 cells synthesized)
     - 21:39 to 22:09
   * - detailed route, 8 threads
     - 1 h 27 min, 0 violations
   * - repair after routing (1 buffer), incremental
     - 23:41 to about 00:55, three tries
   * - final report, GDS and the three timing views
     - to 01:03
   * - ``signoff run signoff/resolver_partition.toml``
     - 01:03 to 01:18

The repair's first two tries stopped with DRT-1231 on scan enable pins
(``g_resolver[1].u_resolver.level_masks[79]``, then
``g_resolver[0].u_resolver.candidates[32]``), each net was listed for the
next try (``flow/scripts/route_tries.sh``), and the third try routed to 0
violations. ``signoff-16`` gave SIGNOFF PASS (29 checks) with the figures of
``signoff-15``: setup +15.6 ps at SS, hold +6.6 ps at FF, 46.0 mW.

Guides on the routed databases
------------------------------

A probe session counted each signal net's guides: the partition's
``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb`` keep a guide set for
every net of more than one pin (26,524 nets; 26,525 after the repair
buffer). A session that read ``5_1_grt.odb`` and ran
``global_route -start_incremental``, moved three buffers and ended the
incremental route rerouted 5 nets, so the incremental global route starts
from the stored guides. Three ports moved with ``place_pin`` on a copy of
``5_2_route.odb`` got no new guides from the incremental route (0 nets
rerouted) until each port was disconnected from its net and connected again
(3 nets rerouted); the top's ECO now does that for the fill pins
(``flow/mgt/eco.tcl``).

A route of every net along its guides
-------------------------------------

From ``613aa73``, ``ECO_FULL_ROUTE = 1`` destroys every signal net's wires
after the incremental global route and routes every net again along the
guides that it has, in place of a new global route of every net, which took
new detours in ``mgt-route-8`` (140 ps of setup lost). The top sets it,
because its incremental repair routes stopped with DRT-1231 in four of four
tries on ``mgt-route-10``. The procedure fails where a net of more than one
pin has no guide; a session that cleared one net's guides on the
partition's routed copy saw it fail.

``route-14f`` tried it on the partition: the repair session at 6 threads on
a copy of ``route-14``'s database before its repair, with
``ECO_FULL_ROUTE = 1``. Probe sessions then extracted both routed results in
the repair script's extract step at SS and FF:

.. list-table::
   :header-rows: 1

   * - repair route
     - detailed route
     - setup at SS
     - hold at FF
     - pins over 320 ps
   * - incremental, three tries (``route-14``)
     - about 1 h 14 min for the three tries, 8 threads
     - met
     - +6.64 ps
     - none
   * - every net along its guides (``route-14f``)
     - 1 h 46 min in one try, 6 threads
     - met
     - +7.69 ps
     - 6, up to 324.7 ps

Routed again along the same guides, the partition kept its timing within
about 1 ps, but six pins of one net's loads came out up to 4.7 ps over the
slew limit, which the incremental route had left alone. The partition keeps
the incremental repair route, which finished in less time here. The top
routes every net again.

Top (``mgt-route-12``)
----------------------

The top's tree gave a TT clock slew of 29.9 ps at the tree stage with no pin
over the limit. Its global-route stage reproduced ``mgt-grt-22`` exactly:
the partition balance in 5 rounds, the port register balance adding 121
clock buffers and taking out 2 in 5 rounds (1,064 port registers by the
flow's count, 22 beyond 45.45 ps of their mean), setup -53.6 ps (TNS
-63.0 ps) and hold -2.2 ps, overflow 0, in 42 min. Detailed routing
started at 02:20 at 12 threads and ended at 03:32 with 0 violations after
1 h 12 min (1 h 41 min at 8 threads in ``mgt-route-10``).

A probe session read the clock arrival at SS of the 1,064 registers that a
data port reaches through combinational cells (scan, reset and clock ports
left out, as the port register balance counts them), on the routed
database with the extraction that the Vt repair wrote:

.. list-table::
   :header-rows: 1

   * - database
     - earliest
     - mean
     - latest
     - beyond 45.45 ps of the mean
   * - ``mgt-route-12``, global routes, global-route estimate
     - 732.0 ps
     - 757.7 ps
     - 810.1 ps
     - 19
   * - ``mgt-route-12``, routed, extracted
     - 645.0 ps
     - 683.5 ps
     - 735.2 ps
     - 19
   * - ``mgt-route-10``, routed, extracted (812 registers, ``runs/port_register_balance.rst``)
     - 551.6 ps
     - 674.2 ps
     - 776.3 ps
     - not counted

Routed, the balanced port registers spread over 90 ps in place of 225 ps,
and the global-route estimate read every one of them 74 ps late on average,
as the balance assumed. The latest are pipe 1's skid head registers
(``g_pipe[1].u_ingress.head[*]``, up to 735.2 ps, 51.7 ps after the mean)
and the single register ``u_config.cfg_out_data[42]`` (733.3 ps); the
earliest are the config port's input registers (``u_config.in_data_q[*]``,
645.0 ps, 38.5 ps before it). Sign-off's own count and reference were not
read on this database. The same probe read setup -15.2 ps and hold -12.7 ps
at SS before the Vt repair.

The repair after routing then stopped before its detailed route: the
incremental global route of its 607 nets (54 new cells and their
neighbours) ended with GRT-0116 (congestion), although the stage's global
routes had none. Make deleted the route stage's database, and the next
group of ``make signoff`` started three detailed routes of the top at once
in the same build folder (sign-off, the ECO and the scan shift each rebuilt
the missing database). They were stopped by hand. ``02c10da`` lets the
incremental global route end with congestion and forbids the steps after
the build groups to build databases (``NO_BUILD``; seen failing on a
missing route database). The top's route stage was resumed at ``02c10da``
from its routed database (``5_3_fillcell.odb``), with the Vt repair and
the repair again; the make signoff groups from ``mgt-build`` on follow it.

The Vt repair of the resumed stage (45 cells to SLVT for setup, 80 slowed
for hold) left setup at -13.25 ps at SS and hold at -21.32 ps at FF in the
flow's session. A probe on the Vt-repaired database with the repair step's
extraction read the one setup miss: ``g_bank[1].u_bank.u_ram``'s
``rd_out[38]`` to ``g_pipe[0].u_return.req_devices[38]`` through an
``AO22x1``, an ``OR4x2`` and four ``BUFx12f`` repeaters, all SLVT, so the Vt
repair has nothing left to swap. The bank's clock arrives at 784.2 ps and
the return register's at 618.3 ps, so 166 ps of the period go to clock
skew; the next endpoints have +5.1 ps and more. The repair after routing
repairs slew and hold only, so this miss stays unless the routes move it.
The repair's route of every net along its guides started at about 03:58
(54 new cells; the incremental global route now ended with a congestion
warning, GRT-0115, in place of the error). It left 10,786, 1,977 and 1,450
violations after its first three passes, against 10,947, 1,977 and 1,326
in the stage's first route, and was still routing at 05:14, at this
record. No result of the repair, finish or sign-off was read.

