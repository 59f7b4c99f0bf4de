# Moissac-MGT

Moissac-MGT is the multicast group table and link resolver of a 128-link
fabric element. Four ingress pipes send lookups (an 11-bit group ID, a flow
hash and a cell tag). For each lookup the block reads the group's record of up
to seven destination devices from an eight-bank group table, picks one live,
least-loaded link for each device in five resolvers per pipe, and returns the
OR of the picks as a 128-bit output-link mask. It is built in ASAP7 for
1.1 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `mgt`, with
four copies of one hardened partition, `resolver_partition`, in two
revisions: the base, at the base port budgets, and the ECO revision, at the
final mask and fill-level budgets with the fill pins moved 120 um east.

![Routed top, run mgt-route-7](runs/mgt_routed.png)

The routed top of `mgt-route-7` (`make mgt-picture`): the four partitions as
their abstracts above the strip, the eight group-table banks in grey, cells
coloured by threshold voltage. `runs/resolver_partition_routed.png` shows the
routed partition.

## Status: not signed off, no release

**Release 1.0 has not been made.** The design is not signed off: the
partition passes sign-off, the top does not, and the ECO revision has not
been signed off. No commit is release 1.0.

The figures below come from one clean build and `make signoff` run, recorded
in `runs/clean_build.rst`: both levels were built from an empty build folder
at 8 threads, the partition from commit `863e668` (`route-12`) and the top
from `3e43aec` (`mgt-route-7`), and `make signoff` ran in a work tree at
`638cc13` (`signoff-14`, `mgt-signoff-7`, `flat-7`), which was moved to later
commits during the run for make file edits that its later steps read (the
partition files' paths and the partition's ECO copies). Since then the
top's global-route stage (the port register balance, `c1846e4`) and its
repair after routing (`73b43e2` and earlier) have changed, so the top's
figures below are those of the older flow. In that run the top's build read the partition's views and GDS from the work
tree's older build folder, whose partition (`route-11`) has the same
netlists as `route-12` and views within 0.05 ps, but a routed layout of its
own. The top's GDS was merged again with `route-12`'s layout, and LVS then
passed (`mgt-lvs-1`); the make file now names the partition's files in the
build folder that it uses.

- **Partition: SIGNOFF PASS** (`signoff-14` on `route-12`, and again
  `signoff-15` on `route-13` at `0e02815` and `signoff-16` on `route-14`
  at `86a19a4`, each from an empty build folder): setup +15.6 ps
  at SS, hold +6.6 ps at FF, slew within 0.32 ns, TT clock slew 30.7 ps,
  port skew 25.5 ps, IR drop 0.30%, 46.0 mW. `route-12`'s netlists are
  identical to `route-11`'s.
- **Top: SIGNOFF FAIL** (`mgt-signoff-7` on `mgt-route-7`): setup -100.5 ps
  at SS (52 endpoints, config decoder paths), hold -54.9 ps at FF (214
  endpoints, lookup inputs into the skid buffers), port-register skew
  172.3 ps against 45.45 ps, 55 pins over the 0.32 ns slew limit, and LVS
  and DRC's cell comparison failed on the older partition layout (LVS passed
  once the GDS was merged again with `route-12`'s; DRC was not run again). TT clock slew 38.2 ps, IR drop 1.49%, equivalence, bench, coverage
  and mutants pass. The same flow had given `mgt-signoff-6` (setup +13.6 ps,
  hold +1.6 ps, skew 87.8 ps, 6 slew pins) from a placement on older views:
  the top's routed clock is not under control, and the result swings with
  the placement.
- **ECO revision**: the partition's ECO revision passes sign-off
  (`signoff-eco-3`, 30 checks, the frozen comparison among them). The top's
  ECO was last built on `mgt-route-7` (`mgt-eco-2`): the fill pins moved and
  every net routed again in 58 minutes; before its repair the masks met their
  55% budget (+91.5 ps at SS) and the fill-level inputs missed their 50%
  budget by up to 127.7 ps (129 of 132 paths). Nothing of the top's ECO
  revision is signed off.
- **Clean build at `0e02815`** (`runs/clean_build_incremental_repair.rst`):
  `make signoff` from an empty build folder gave the partition `route-13`
  and SIGNOFF PASS (`signoff-15`, the figures of `signoff-14`). The top
  (`mgt-route-10`), the first with the fixed Vt repair and the incremental
  repair after routing, read -49.4 ps of setup and +10.0 ps of hold at
  global route, and +5.45 ps of setup and -26.94 ps of hold at FF after
  detailed routing and the Vt repair. Its repair after routing stopped
  twice (DRT-1231 on a scan enable pin, then DRT-0206 on the `link_clk`
  root net), and was started again at `73b43e2`, which keeps clock and port
  nets' wires. Its first two tries stopped on two more scan enable pins
  without an access point (DRT-1231), and the build machine was replaced
  during the third, so the top has no sign-off from this build and its ECO
  has not run.
- **Clean build on the new build machine**
  (`runs/clean_build_guided_repair.rst`): `make signoff` from an empty
  build folder, started at `d458fd9` and moved to `86a19a4` before the top
  began. The partition (`route-14`) took 3 h 24 min to its views, its
  repair routed at the third try after two more DRT-1231 stops, and it
  signed off (`signoff-16`, the figures above). The top (`mgt-route-12`)
  reproduced `mgt-grt-22`'s global route exactly (setup -53.6 ps, hold
  -2.2 ps, overflow 0) and routed to 0 violations in 1 h 12 min at 12
  threads. Its repair after routing, which now routes every net again along
  the kept guides (`613aa73`), stopped at its incremental global route
  (GRT-0116), and make's later steps then started the route again side by
  side until stopped by hand; `02c10da` fixes both, and the route stage was
  resumed from the routed database at this commit.
- **Port register balance** (`runs/port_register_balance.rst`): the
  global-route estimate reads every routed leaf of the top's tree 78 ps late
  within 10 ps (standard deviation), so from `c1846e4` the global-route
  stage balances the leaves of the port registers on it. On
  `mgt-route-10`'s tree (`mgt-grt-22`) the port registers went from
  637.6-857.3 ps (69 beyond 45.45 ps of their mean) to 732.0-810.1 ps (3
  beyond), with setup -53.6 ps and hold -2.2 ps before routing.
  `mgt-route-11` stopped with the old build machine before it had a
  routed figure. `mgt-route-12` routed the same global routes, and a probe
  on its routed extraction read the 1,064 port registers at 645.0-735.2 ps
  about a mean of 683.5 ps (19 beyond 45.45 ps; the latest pipe 1's skid
  head registers, 51.7 ps after the mean), against 552-776 ps in
  `mgt-route-10`. Sign-off has not read this database.
- **Own checks**: scan shift through all 43 chains, the four-state reset
  check, channels and SLVT share (13.8% and 9.9%) pass, and each case check
  fails on its bad input; partition utilization is 44.8% against 46% within
  one point. Flat timing (`flat-7`) fails with the top's own setup and hold
  misses and 110 partition pins over their budgets.

### Base revision

From `make signoff` at `638cc13` on the clean build, except where a row
names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps, setup met at SS with 5% OCV in every mode | +15.6 ps at SS in `func` | `signoff-14` |
| hold, partition | met at SS and FF | +6.6 ps at FF | `signoff-14` |
| core clock, top (partition views) | 909 ps, setup met at SS with 5% OCV in every mode | -100.5 ps at SS in `func` (52 endpoints, `u_config.header[8]` to `bank_write_data[26]`); +0.53 ns in `shift` (missed) | `mgt-signoff-7` |
| hold, top | met at SS and FF | -54.9 ps at FF (214 endpoints, `lookup_tag[9]` into pipe 1's skid buffer) (missed) | `mgt-signoff-7` |
| flat timing, both levels | met, with every partition pin within its budget | setup -100.5 ps at SS and hold -54.9 ps at FF in `func` (the top's own misses); budget table: 110 pins miss (requests up to -133.9 ps, partition 3's `scan_out[0]` -161.0 ps, the reset -5.5 ps), 7 `link_live` inputs over the views' 100 ps slew (116.5 ps); masks within budget (missed) | `flat-7` |
| lookups per 1,000 cycles | at least 4,000 | 4,000 | bench `+test=workload` |
| two-pass lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` |
| latency, one pass / two passes | at most 13 / 14 cycles | 13 / 14 | bench `+test=workload` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels (after the listed exclusions) | `signoff-14`, `mgt-signoff-7` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% at both levels | `signoff-14`, `mgt-signoff-7` |
| gate-level runs, equivalence, RTL proof | pass | pass at both levels | `signoff-14`, `mgt-signoff-7` |
| partition cells | 24,000 (estimate) | 22,215 synthesized | `signoff-14` |
| partition utilization | 46% at the routed database, within one point | 44.8% (missed) | `make check-targets` on `route-12` |
| partition core and die | fixed at RTL freeze, die at most 25,300 um2 | core 24,538 um2, die 25,223 um2 | `signoff-14` |
| top core and die | about 2.2:1, die at most 153,300 um2 | die 581.1 x 263.0 um (2.21:1, 152,847 um2) | `mgt-signoff-7` |
| channels between partitions | at most 12 um | 11.90 um | `make check-targets` on `mgt-route-7` |
| SLVT share | at most 35% of cells | partition 13.8%, top 9.9% | `make check-targets` on `route-12`, `mgt-route-7` |
| scan chains | at most about 600 flops, one clock each, pattern shifted through | 43 chains; every chain passed | `make scan-shift` on `route-12`, `mgt-route-7` |
| port budgets (lookups, masks, fill, config) | 45%, 45%, 40%, 50% | in the SDC; the `sdc` check passed at both levels | `signoff-14`, `mgt-signoff-7` |
| port-register skew | within 45.45 ps of the mean (5%) | partition 25.5 ps; top 172.3 ps (202 of 1,071 over) (missed) | `signoff-14`, `mgt-signoff-7` |
| signal slew | at most 320 ps at every pin | partition met; top 55 pins over, worst 465 ps (missed) | `signoff-14`, `mgt-signoff-7` |
| clock slew | at most 60 ps at TT | partition 30.7 ps; top 38.2 ps | `signoff-14`, `mgt-signoff-7` |
| static IR drop | 0.5% partition, 2.5% top | partition 0.30%; top 1.49% | `signoff-14`, `mgt-signoff-7` |
| power (workload) | none | partition 46.0 mW; whole design 241.7 mW | `signoff-14`, `mgt-signoff-7` |
| DRC | no class beyond a stock block's | partition: none judged; top: none judged (288,664 markers in 18 stock classes); the top's cell comparison failed on the older partition layout | `signoff-14`, `mgt-signoff-7` |
| LVS (metal traced to pins) | clean | partition pass; top pass once merged with `route-12`'s layout | `signoff-14`, `mgt-lvs-1` |

### ECO revision

The ECO revision's targets are the base's, with masks at 55% (500 ps) and
fill levels at 50% (455 ps) outside, the fill pins moved 120 um east, at most
2% of each level's instances added or moved, and the clock tree, partitions
and SRAMs frozen. The partition's ECO revision is its base database, signed
off under its own configuration with the budgets that the top's ECO implies
(unchanged).

| target | specification | measured | run |
|---|---|---|---|
| partition, ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen comparison against the base's DEF (20 of 20 items) | `signoff-eco-3` |
| top ECO build | fill pins moved, budgets met, routed | fill pins moved and every net routed again in 58 min; masks +91.5 ps, fill levels -127.7 ps before its repair, which was running at this commit | `mgt-eco-2` |
| top, ECO configuration | SIGNOFF PASS | not run at this commit | `mgt-signoff-eco-1` |
| cells added or moved | at most 2% of each level | not run at this commit | `make check-eco-size` |

## Open items

- **Top clock** (classes 3 and 4, `signoff/pending`): the tree builder
  balances its leaves on an estimate that is off by a different amount on
  each leaf (25.9 ps standard deviation against the routed arrivals in
  `mgt-route-10`), so the routed port registers spread over 225 ps. Clock
  nets that cross the bank row's band detour round the banks (`net13876`:
  280 um routed where the placement estimate saw 155 um). A trim on the
  routed wires was tried five times (`runs/clock_trim.rst`) and is off. The
  port register balance on the global routes is the fourth attempt; its
  routed result is not known at this commit. Port skew and slew stand in
  `signoff/pending` with `mgt-signoff-7`'s figures.
- **Top setup and hold** in `mgt-signoff-7` (-100.5 ps, -54.9 ps): not
  pending; they follow the late routed clock (mean port-register arrival
  791 ps against 630 ps on placement). In `mgt-route-12`, after the Vt
  repair, the flow's session reads setup -13.25 ps at SS and hold
  -21.32 ps at FF before the repair after routing. The setup miss is one
  path, from bank 1's read data to pipe 0's return register
  `req_devices[38]`: the bank is clocked 166 ps after the register, and
  every cell on the path is already SLVT. A later clock at that register
  would also delay its request outputs, which already reach partition 0
  late in `flat-7`, so an earlier bank clock is the better candidate; it
  has not been tried.
- **Partition budgets at the top** (class 1): `flat-7` reads 110 pins over
  budget: request inputs arrive up to 133.9 ps late into partition 0 (the
  return registers' weak drivers, `SDFHx1` and `INVx1`, and the partitions'
  clock pins spread from 711 to 867 ps of mean register arrival), partition
  3's scan output is 161.0 ps late, and 7 `link_live` inputs see 116.5 ps of
  slew against 100 ps. The mask outputs, 170.5 ps over in `flat-6`, are
  within budget here: there the top's mask registers needed hold delay at FF
  because the partitions' cell-only clock feed shrinks more from SS to FF
  than the top's wire-heavy tree. The flow does not see these budgets: the
  top is timed through the partition's views, whose slack the top spends.
  Giving the top's flow the budgets as constraints on the partition pins is
  the next step.
- **Partition utilization** is 44.8%, outside 46% within one point: the
  outline was fixed at RTL freeze and the queue's dead fourth entry has been
  removed since.
- **Repair after routing** (class 8) ends both levels' route stages. The
  partition routes only the touched nets again, and a pin without an access
  point (`DRT-1231`) adds its net to the next try
  (`flow/scripts/route_tries.sh`): three tries and about 74 minutes for one
  buffer in `route-14`. The top's incremental tries stopped on a different
  scan enable pin each time (four of four in `mgt-route-10`), so from
  `613aa73` the top destroys every wire after the incremental global route
  and routes every net again along its kept guides (`ECO_FULL_ROUTE`), in
  place of a new global route of every net, whose new detours cost
  `mgt-route-8` 140 ps of setup. On the partition (`route-14f`) that route
  took 1 h 46 min at 6 threads in one try, kept setup met and hold within
  about 1 ps, and left 6 pins up to 4.7 ps over the slew limit, so the
  partition stays incremental. The top's first repair of this kind runs in
  `mgt-route-12`; no top result of it is known at this commit.
- OpenROAD reads its main script as it runs it: a script edited during a
  flow session breaks that session (`mgt-trim-5`).
- The floorplan check's scan trace follows only buffers, takes the first flop
  at a fork, and accepts any output port as a chain's end. The scan shift
  simulation traces the chains fully.

## Building and testing

The project needs these tools, all installed on the build machine:
`signoff` (the machine's sign-off command, which is the project's sign-off),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (`$FLOW_HOME`),
Verilator, Icarus Verilog and KLayout. It uses the ASAP7 platform of the flow.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, takes the partition through global placement with the flow's own
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), holds the placed partition to the floorplan and scan
targets, shows that check failing on a bad floorplan, and runs
`signoff run --early` on the placed partition and the synthesized top. It
also runs the four-state reset check (`make xcheck`) and shows it failing on
a design with an unreset output. On this machine the last rehearsals took 18 to 24 minutes, beside flow runs.

The whole sign-off is

```sh
make signoff
```

It builds each level from its sources to GDS, writes the partition's views
for the top, runs `signoff run` on both levels and then the project's own
checks: the scan shift simulation, the four-state reset check, the flat
timing run and the targets that `signoff` does not measure, each with the
case that shows it failing. It then builds the top's ECO revision on the
base's routed database, signs off both levels' ECO revisions, runs the scan
shift, targets and flat timing on the ECO revision, holds each ECO to 2% of
its level's instances, and writes the hand-off views. Steps run in groups,
each with its log in `build/signoff_steps/`. In the clean build of
`runs/clean_build.rst` (8 threads, beside other runs) the partition took
1 h 28 min to its views and its sign-off 6 min; the top took 2 h 21 min from
synthesis to GDS (two whole detailed routes of 41 and about 40 minutes), its
sign-off 25 min beside the other checks. On the newer build machine of
`runs/clean_build_guided_repair.rst` the partition took 3 h 24 min to its
views and its sign-off 15 min, and the top 1 h 17 min from synthesis to its
global routes. Flow runs use 8 threads (`NUM_CORES`), except both levels'
detailed routes and repairs, which use 12 (`ROUTE_CORES_resolver_partition`,
`ROUTE_CORES_mgt`), since at most the partition's sign-off runs beside them.

| command | does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs the twelve runs of sign-off's bench check (design.json), whose `conflicts` run includes the bank arbiters' order check (`+test=arbiter_order` alone) |
| `make LEVEL-STAGE` | one stage of a level (`resolver_partition` or `mgt`; `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) |
| `make resolver_partition-views` | the partition's LEF and Liberty views for the top, one corner a session, from its final database |
| `make LEVEL-vt-repair` | on the routed database, swaps the drivers of nets over the slew limit to SLVT and, where the level sets margins, repairs setup and hold by threshold voltage; the route stage also runs it |
| `make LEVEL-repair` | repairs slew and hold with new cells on the routed database (the partition at the slow corner, the top at slow and fast), then routes the touched nets, their neighbours' and, on `DRT-1231`, the stopped pin's net in a new try (`flow/scripts/route_tries.sh`); the top routes every net again along its kept guides. Both levels' route stages end with it |
| `make mgt-clock-trim` | the clock trim on the routed top (off, `CLOCK_TRIM`; see `runs/clock_trim.rst`) |
| `make scan-shift` | shifts a pattern through every scan chain of both levels |
| `make flat-timing` | times both levels flat in `sta` with their netlists and parasitics |
| `make check-targets` | SLVT share, partition utilization and channel widths on the final databases |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make early` | `signoff run --early` on both levels |
| `make mgt-bumps` | writes the top's bump feed points, `signoff/mgt.bumps.toml` |
| `make mgt-eco` | the top's ECO revision, built on the base's routed database |
| `make scan-shift-eco`, `make check-targets-eco`, `make flat-timing-eco`, `make check-eco-size` | the own checks on the ECO revision |
| `make views` | hand-off views of both levels and both revisions in `build/views/REVISION/LEVEL`: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF for each corner (one extraction rule set, so the three hold the same parasitics), SDC for each mode |
| `make resolver_partition-picture`, `make mgt-picture` | the layout pictures in `runs/`, drawn by KLayout from each level's final DEF |

Make `build/` a link to a folder outside the work tree if you want results to
survive a fresh checkout. Every result rebuilds from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mgt_pkg.sv` holds the sizes |
| `tb/` | self-checking testbench, reference model, run list and simulation models for the project's own runs |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl hooks of each level, and shared hooks |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table (`runs.csv`), run records and pictures |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
