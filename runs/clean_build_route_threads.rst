Clean build with detailed routes at 12 threads
==============================================

This record covers a ``make signoff`` from an empty build folder on another
new build machine (the earlier build folders were gone). From ``5e504a4``
the partition's detailed route and repair run at a fixed 12 threads, as the
top's have since ``613aa73``, because nothing else runs beside them in
``make signoff``. Figures come from the flow's logs and from ``signoff``.

The run
-------

``make signoff`` ran in a work tree at ``5e504a4``, started at 16:14. The
work tree was moved to ``d1918cc`` during the partition's placement. That
commit changes only sign-off entries, the bench script and the README, none
of which the flow reads.

Partition (``route-15``, ``signoff-17``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - ``route-14`` (8 threads)
     - ``route-15`` (12 threads)
   * - synthesis to global route
     - 30 min
     - 18 min
   * - detailed route
     - 1 h 27 min
     - 31 min
   * - repair after routing (1 buffer, three tries)
     - about 1 h 14 min
     - 28 min
   * - to the three timing views
     - 3 h 24 min
     - 1 h 25 min
   * - ``signoff run signoff/resolver_partition.toml``
     - 15 min
     - 7 min

The detailed route gave 0 violations with the wire length (311,929 um) and
via count (328,050) of ``route-13`` and ``route-13t6`` at 8 and 6 threads,
so the router's result does not follow the thread count here. The other
steps ran at 8 threads as before, so the shorter synthesis and placement
show that this machine is also faster than the last one. The repair's first
two tries stopped with DRT-1231 again, and the third routed the 26 nets of
the stopped pins and their neighbours. ``signoff-17`` gave SIGNOFF PASS
(29 checks) with the figures of ``signoff-16``: setup +15.6 ps at SS, hold
+6.6 ps at FF, 46.0 mW.

Top (``mgt-route-13``, ``mgt-signoff-8``)
-----------------------------------------

The top's build started at 17:39 on ``route-15``'s views and reached its GDS
at 19:42, in 2 h 3 min:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to the tree
     - 17:39 to about 17:57
     - TT clock slew 29.9 ps at the tree stage
   * - global route stage
     - 29 min
     - setup -53.6 ps, hold -2.2 ps, overflow 0, as ``mgt-grt-22``
   * - detailed route, 12 threads
     - 34 min
     - 0 violations
   * - Vt repair
     - 2 min
     - setup -13.25 ps, hold -21.32 ps at FF (45 cells to SLVT, 80 slowed)
   * - repair after routing, every net along its guides
     - 32 min
     - 54 cells, 0 violations; final report setup -12.4 ps, hold -2.4 ps

``signoff-mgt`` then gave SIGNOFF FAIL (``mgt-signoff-8``, 26 checks
passed), against ``mgt-signoff-7`` of the older flow:

.. list-table::
   :header-rows: 1

   * - item
     - ``mgt-signoff-7``
     - ``mgt-signoff-8``
   * - setup at SS
     - -100.5 ps, 52 endpoints
     - -12.4 ps, 1 endpoint
   * - hold at FF
     - -54.9 ps, 214 endpoints
     - -1.2 ps, 2 endpoints
   * - port-register skew, SS
     - 172.3 ps, 202 of 1,071 over
     - 59.9 ps, 22 of 1,071 over
   * - port-register skew, TT
     - not in this record
     - 50.9 ps, 19 of 1,071 over
   * - pins over the slew limit
     - 55
     - 0
   * - TT clock slew
     - 38.2 ps
     - 37.8 ps
   * - IR drop
     - 1.49%
     - 1.49% (VDD), 1.22% (VSS)
   * - power
     - 241.7 mW
     - 242.4 mW

LVS, DRC, equivalence, the RTL comparison, the structure check (with the
unread-input entry narrowed to the 20 hash bits that no resolver reads),
crossings, bench, coverage and mutants passed. The slew row of
``signoff/pending`` was removed, since nothing fails under it. The clocks row
now names port skew at SS and at TT, each with its figure, in place of every
item of the check.

The setup miss is bank 1's ``rd_out[38]`` to
``g_pipe[0].u_return.req_devices[38]``, the path that ``mgt-route-12`` read.
On the global routes its launch clock reads::

     78.6   78.6   99.6   49.1  766.5 ^ clkbuf_4_3__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
      1     26.2   43.3   88.0  854.5 ^ g_bank[1].u_bank.u_ram_clock/Y (BUFx12_ASAP7_75t_L)
                   36.4    8.3  862.8 ^ g_bank[1].u_bank.u_ram/clk (fakeram_256x64)

against 701.0 ps at the return register, while bank 1's address inputs had
+93.9 ps. A probe read every bank's two sides on the global routes: banks 1,
2, 3, 6 and 7 had 62 to 148 ps more slack on their inputs than on their
outputs. Two probe sessions tried to move bank 1's edge earlier on the
stage's database (scripts not part of the project):

- The bank's clock buffer hung on the net above its branch: bank 1's inputs
  fell from +93.9 to +18.8 ps and its outputs rose from -53.6 to +34.1 ps, and
  the design's worst setup went from -53.6 to -15.5 ps (an input port path of
  pipe 1, whose reference register's branch the new load slowed). The timing
  repair that has to follow then stopped with ``EST-0104`` (inconsistent
  parasitics state), because the pins were moved outside the resizer.
- The clock buffers of banks 1 to 3 taken out by ``remove_buffers``: bank 1's
  edge came only 4 ps sooner, since its pin then loads the branch, and the
  repair after it left -49.6 ps.

Neither is in the flow. The next attempt is to hang the banks' buffers a
stage higher where the tree is built, so that the repairs after it see the
change.

Flat timing (``flat-8``)
------------------------

``scripts/flat_timing.sh`` was run by hand in the clean build once both
sign-off runs had written their parasitics, ahead of ``make signoff``'s own
step, which follows the top's ECO build. It read 126,270 cells:

.. list-table::
   :header-rows: 1

   * - item
     - ``flat-7`` (older flow)
     - ``flat-8``
   * - setup at SS, ``func``
     - -100.5 ps
     - -12.4 ps (the top's bank 1 path)
   * - hold at FF, ``func``
     - -54.9 ps
     - -6.3 ps, ``u_config.row_data[93]`` into partition 1's staging register
   * - partition pins over budget at SS
     - 110
     - 112, worst -108.2 ps (``u_partition2/req_devices[28]``)
   * - ``link_live`` inputs over 100 ps of slew
     - 7, 116.5 ps
     - 6, 118.8 ps

The partitions' registers see the edge at means of 681.7 to 689.8 ps
against the top's 673.2 ps, so the clock balance between the levels holds.
The budget misses are the request inputs (late from the banks' long read
wires), partition 0's mask outputs (up to 55.5 ps) and partition 3's scan
output (88.1 ps); ``signoff/pending`` lists them under ``flat_timing``.

Top ECO (``mgt-eco-3``)
-----------------------

The ECO build started at 19:42 on ``mgt-route-13``'s final database, beside
the base's sign-off and checks. Its pin step moved the 132 fill pins to 460
to 500 um and routed every net again along its guides in 61 min. Before
its repair the extraction read::

    ECO: masks setup -12.5 ps, 9 of 552 paths within 5 ps
    ECO: fill levels setup -16.0 ps, 3 of 132 paths within 5 ps

The repair resized 14 cells (0 added, 0 moved), routed every net again in
49 min to 0 violations, and then stopped in its fill::

    [INFO DPL-0001] Placed 139553 filler instances.
    ECO: 5 fill cells removed, 139553 added
    [WARNING DPL-0005] Overlap check failed (139553).
    [ERROR DPL-0033] detailed placement checks failed.

The base fill cells that the script had put back with odb were invisible to
``filler_placement``, which filled over all of them. From ``dc4064e`` the
placer fills every gap and each fill cell that stands where a base fill
cell stood takes that cell's name. A probe session on ``mgt-route-13``'s
final database (fill removed, ``detailed_placement``, then the new step)
placed all 139,558 fill cells again with their masters and places, renamed
every one and passed ``check_placement``.

The next group of ``make signoff`` then started the whole ECO again three
times side by side in one build folder (its sign-off, scan shift and
targets steps), since the ECO's GDS rule had no ``NO_BUILD`` guard. They
were stopped by hand, which also stopped ``make signoff`` and its flat
timing step (``flat-8`` had already been run by hand). ``f46600c`` guards
the rule. The ECO's extraction, repair, final report and GDS were then run
by hand from its Vt-repaired database at ``dc4064e``, at 12 threads, with
its sign-off after them.

The repair run again (at 12 threads) routed every net in 39 min to 0
violations and filled with ``1547 fill cells removed, 1542 added``. The
sign-off of the ECO configuration (``mgt-signoff-eco-1``, run by hand with
``make signoff-mgt-eco NO_BUILD=1``) gave SIGNOFF FAIL with 27 checks
passed. The mask and fill-level port paths meet their ECO budgets, hold is
met (+0.19 ps at FF, where the base missed by 1.2 ps), and the frozen
comparison and the structure check (with the narrowed unread-input entry)
pass. It fails on:

- setup -11.8 ps at SS, on the base's bank 1 path;
- port-register skew 61.5 ps at SS, 51.8 ps at TT and 46.0 ps at FF under
  the frozen tree;
- 10 pins over the slew limit at SS, worst ``hold14727/A`` at 355.0 ps,
  behind a hold buffer that the ECO's repair resized (not analysed);
- its record check, since ``runs/signoff.csv`` had no figures for it. A
  second run with ``--record`` on the same database gave the same verdict
  and wrote them.

``make check-eco-size`` passed (0 cells added or moved, 676 resized, of
22,258), as did the ECO's scan shift (43 chains) and targets (SLVT share
12.2%, channels 11.90 um). The ECO's flat timing and hand-off views were
not run.
