Threshold voltage repair and the top's clock
============================================

This record covers the runs from commit ``4c6dbd4`` to the commit that adds
it. Figures are those read from each run's logs and sign-off reports, and
from probe sessions in OpenSTA on the clean build's databases (scripts not
part of the project).

Partition ECO revision
----------------------

The frozen comparison of the partition's ECO configuration had refused a
start equal to the ECO's own database. Its start is now the base's DEF
(``6_final.def``), written by the base's flow, while the ECO revision is the
base's database copied. ``signoff-eco-2`` (``signoff run
signoff/resolver_partition_eco.toml --record`` on ``route-12``'s copies)
gave SIGNOFF PASS with 29 checks passed. The frozen comparison kept all 20
of its items, with no cell added, moved or resized.

Cause of ``mgt-signoff-7``'s setup and hold misses
--------------------------------------------------

``mgt-route-7`` came out of its first detailed route (``5_3_fillcell.odb``)
with -42.9 ps of setup and -21.7 ps of hold at the slow corner against the
flow's constraints. Its final database read -100.5 ps and -42.2 ps on the
same constraints, and sign-off -100.5 ps at SS and -54.9 ps at FF. Timing
both databases on their own extraction showed why: every top register's
clock came 131 ps later on average in the final database, and the
partitions' clock pins 30 to 199 ps later.

The clock wires had barely changed (13,833 um of clock-tree nets before,
13,787 um after), but the cells had. The Vt repair had swapped 309 cells,
clock buffers among them:

.. code-block:: text

   partition_delay_0/Y (BUFx12_ASAP7_75t_L)   31.3 ps   -> BUFx12_ASAP7_75t_R   39.9 ps
   wire13927/Y         (BUFx6f_ASAP7_75t_SL)  16.2 ps   -> BUFx6f_ASAP7_75t_R   25.7 ps
   clkbuf_1_0_1_core_clk_regs/Y (L)           63.1 ps   -> (R)                  76.9 ps

Its setup and hold rounds take every cell on a failing path, and OpenSTA's
path runs back through the launching clock, or through the reference clock
of an input's delay, to the clock's source. The hold rounds slowed the
tree's shared buffers by one threshold voltage, and the setup rounds sped
up others, so that the whole tree moved. The same rounds also slowed
registers for the hold of their own inputs, with the setup guard read at
the register's output only: a slower register has a longer setup time at
its input, and the config decoder's ``row_data`` registers lost 40 ps there.

Fixes
-----

- The Vt repair lists the clock network's cells (786 on the top) before any
  path search and never swaps them (``0de07cc``, ``f55e8bb``). A first
  version read each pin's clocks during the rounds, and the session crashed
  in OpenSTA, since that query invalidates the search's paths.
- The hold rounds swap a cell, time its setup at every pin, and swap it back
  where the slack falls below the guard (``bbeddc3``). Judged before the
  swap, on the output alone, they took the config decoder from +5 ps after
  the setup rounds to -38.1 ps; judged at the input alone (``93dbf8a``),
  to -19.1 ps, because a weak cell on a long wire slows by more than the
  20 ps guard.
- The top's repair with new cells loads both corners (``15c09e4``). After
  the Vt repair, 39 hold endpoints of the config decoder missed by up to
  17.4 ps at the fast corner, where no threshold voltage was left to slow,
  and the slow-only repair did not see them. The partition keeps its
  slow-only repair, whose reason (the reference register of the port
  budgets) stands.
- The ECO's Vt repair loads both corners as well, and leaves the clock
  drivers alone in its slew step too (``VT_CLOCK_FROZEN``), since the ECO's
  tree is frozen.

Runs
----

``mgt-route-8`` is ``mgt-route-7`` taken again from its first detailed route:
its ``5_3_fillcell.odb`` was copied to ``5_route.odb`` and the route stage's
later steps were run with the fixed scripts (``make mgt-vt-repair``,
``make mgt-repair``, ``make mgt-finish``), at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (flow)
     - hold (flow)
     - note
   * - first detailed route
     - -42.9 ps
     - -35.6 ps
     - before any repair
   * - Vt repair, ``mgt-route-7``
     - -22.5 ps
     - -23.0 ps
     - clock buffers swapped; both figures at the slow corner alone
   * - Vt repair, first fix
     - -38.1 ps
     - -17.8 ps
     - clock kept; guard at the output
   * - Vt repair, second fix
     - -19.1 ps
     - -17.8 ps
     - guard at every pin
   * - Vt repair, ``mgt-route-8``
     - +6.4 ps
     - -17.4 ps
     - swap kept only where the guard holds; hold at the fast corner
   * - repair and full reroute, ``mgt-route-8``
     - -133.7 ps
     - not read
     - 75 cells at slow and fast; 68 slew pins

``mgt-route-8``'s repair then added 75 cells at the slow and fast corners
and routed every net afresh, as the route stage did then. The final report
read -133.7 ps of setup (``u_config.header[8]`` to ``bank_write_data[26]``)
and 68 slew pins: routed again from their guides, the nets took new detours.
The repair after routing now routes only the nets that it touched
(``ECO_FULL_ROUTE = 0``), and a pin without an access point (DRT-1231)
adds its net to the next try (``flow/scripts/route_tries.sh``).

``mgt-route-9`` took ``mgt-route-7``'s first detailed route again with those
scripts. The machine was stopped during its repair, and nothing of it was
read. The next clean build of the top is the first routed result of the
fixed Vt repair and the incremental repair.
