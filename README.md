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

![Routed top, run mgt-route-13](runs/mgt_routed.png)

The routed top of `mgt-route-13` (`make mgt-picture`): the four partitions as
their abstracts above the strip, the eight group-table banks in grey, cells
coloured by threshold voltage. `runs/resolver_partition_routed.png` shows the
routed partition.

## Status: not signed off, no release

**Release 1.0 has not been made.** The design is not signed off: the
partition passes sign-off, the top does not, and the ECO revision has not
been signed off. No commit is release 1.0.

The figures below come from one clean build and `make signoff` run,
recorded in `runs/clean_build_route_threads.rst`: both levels were built from
an empty build folder on this build machine, at 8 threads with detailed
routes and repairs at 12, in a work tree at `5e504a4` that was moved to
`d1918cc` (sign-off entries only) during the partition's placement. Earlier
builds are recorded in `runs/clean_build.rst`,
`runs/clean_build_incremental_repair.rst` and
`runs/clean_build_guided_repair.rst`.

- **Partition: SIGNOFF PASS** (`signoff-17` on `route-15`, as `signoff-14`
  to `signoff-16` on earlier clean builds): setup +15.6 ps at SS, hold
  +6.6 ps at FF, slew within 0.32 ns, TT clock slew 30.7 ps, port skew
  25.5 ps, IR drop 0.30%, 46.0 mW.
- **Top: SIGNOFF FAIL** (`mgt-signoff-8` on `mgt-route-13`): setup -12.4 ps
  at SS on one endpoint (bank 1's read data to pipe 0's return register),
  hold -1.2 ps at FF on two config decoder paths, and port-register skew
  59.9 ps at SS and 50.9 ps at TT against 45.45 ps (22 and 19 of 1,071
  registers over). Slew is met at every pin and corner, TT clock slew is
  37.8 ps, IR drop 1.49%, and LVS, DRC, equivalence, the RTL proof,
  structure, crossings, bench, coverage and mutants pass. Each miss stands
  in `signoff/pending` with its figure and cause.
- **ECO revision**: the partition's ECO revision passes sign-off
  (`signoff-eco-4`, 30 checks). The top's ECO (`mgt-eco-3`) moved the fill
  pins and meets the mask and fill-level budgets, with 0 cells added or
  moved, but its sign-off fails (`mgt-signoff-eco-1`): the base's setup
  path (-11.8 ps) and port skew carry over under the frozen tree, and 10
  pins are over the slew limit at SS. Its scan shift and targets pass.
- **Own checks**: scan shift through all 43 chains, the four-state reset
  check, channels (11.90 um) and SLVT share (top 9.2%) pass, and each case
  check fails on its bad input; partition utilization is 44.8% against 46%
  within one point. Flat timing (`flat-8`) fails with the top's own setup
  miss, a 6.3 ps hold miss at FF into the partitions' staging registers,
  and 112 partition pins over their budgets.

### Base revision

From the `make signoff` run of `runs/clean_build_route_threads.rst`, except
where a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps, setup met at SS with 5% OCV in every mode | +15.6 ps at SS in `func` | `signoff-17` |
| hold, partition | met at SS and FF | +6.6 ps at FF | `signoff-17` |
| core clock, top (partition views) | 909 ps, setup met at SS with 5% OCV in every mode | -12.4 ps at SS in `func` (1 endpoint, bank 1's `rd_out[38]` to `g_pipe[0].u_return.req_devices[38]`) (missed) | `mgt-signoff-8` |
| hold, top | met at SS and FF | -1.2 ps at FF in `func` and `shift` (2 endpoints, `u_config.in_data_q[22]` to `u_config.row_data[214]`) (missed) | `mgt-signoff-8` |
| flat timing, both levels | met, with every partition pin within its budget | setup -12.4 ps at SS (the top's own miss) and hold -6.3 ps at FF (`u_config.row_data[93]` into partition 1's staging register) in `func`; budget table: 112 pins miss (requests up to -108.2 ps into partition 2, partition 0's mask outputs up to -55.5 ps, partition 3's `scan_out[1]` -88.1 ps), 6 `link_live` inputs over the views' 100 ps slew (118.8 ps) (missed) | `flat-8` |
| lookups per 1,000 cycles | at least 4,000 | 4,000 | bench `+test=workload` |
| two-pass lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` |
| latency, one pass / two passes | at most 13 / 14 cycles | 13 / 14 | bench `+test=workload` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels (after the listed exclusions) | `signoff-17`, `mgt-signoff-8` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% at both levels | `signoff-17`, `mgt-signoff-8` |
| gate-level runs, equivalence, RTL proof | pass | pass at both levels | `signoff-17`, `mgt-signoff-8` |
| partition cells | 24,000 (estimate) | 22,215 synthesized | `signoff-17` |
| partition utilization | 46% at the routed database, within one point | 44.8% (missed) | `make check-targets` on `route-15` |
| partition core and die | fixed at RTL freeze, die at most 25,300 um2 | core 24,538 um2, die 25,223 um2 | `signoff-17` |
| top core and die | about 2.2:1, die at most 153,300 um2 | die 581.1 x 263.0 um (2.21:1, 152,847 um2) | `mgt-signoff-8` |
| channels between partitions | at most 12 um | 11.90 um | `make check-targets` on `mgt-route-13` |
| SLVT share | at most 35% of cells | partition 13.8%, top 9.2% | `make check-targets` on `route-15`, `mgt-route-13` |
| scan chains | at most about 600 flops, one clock each, pattern shifted through | 43 chains; every chain passed | `make scan-shift` on `route-15`, `mgt-route-13` |
| port budgets (lookups, masks, fill, config) | 45%, 45%, 40%, 50% | in the SDC; the `sdc` check passed at both levels | `signoff-17`, `mgt-signoff-8` |
| port-register skew | within 45.45 ps of the mean (5%) | partition 25.5 ps; top 59.9 ps at SS and 50.9 ps at TT (22 and 19 of 1,071 over) (missed) | `signoff-17`, `mgt-signoff-8` |
| signal slew | at most 320 ps at every pin | met at both levels (top: worst 298.9 ps at TT) | `signoff-17`, `mgt-signoff-8` |
| clock slew | at most 60 ps at TT | partition 30.7 ps; top 37.8 ps | `signoff-17`, `mgt-signoff-8` |
| static IR drop | 0.5% partition, 2.5% top | partition 0.30%; top 1.49% | `signoff-17`, `mgt-signoff-8` |
| power (workload) | none | partition 46.0 mW; whole design 242.4 mW | `signoff-17`, `mgt-signoff-8` |
| DRC | no class beyond a stock block's | pass at both levels (258 rules; GDS wires and cells match the databases) | `signoff-17`, `mgt-signoff-8` |
| LVS (metal traced to pins) | clean | pass at both levels (0 shorts, 0 opens) | `signoff-17`, `mgt-signoff-8` |

### ECO revision

The ECO revision's targets are the base's, with masks at 55% (500 ps) and
fill levels at 50% (455 ps) outside, the fill pins moved 120 um east, at most
2% of each level's instances added or moved, and the clock tree, partitions
and SRAMs frozen. The partition's ECO revision is its base database, signed
off under its own configuration with the budgets that the top's ECO implies
(unchanged).

| target | specification | measured | run |
|---|---|---|---|
| partition, ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen comparison against the base's DEF | `signoff-eco-4` |
| top ECO build | fill pins moved, budgets met, routed | on `mgt-route-13`: 132 fill pins moved and every net routed again along its guides; masks -12.5 ps and fill levels -16.0 ps before its repair, which resized 14 cells; its fill stopped once (DPL-0033, fixed in `dc4064e`) and the repair was run again from its Vt-repaired database | `mgt-eco-3` |
| top, ECO configuration | SIGNOFF PASS | SIGNOFF FAIL: mask (55%) and fill-level (50%) budgets met; setup -11.8 ps at SS on the base's bank 1 path; hold met (+0.19 ps at FF); port skew 61.5 ps at SS, 51.8 ps at TT, 46.0 ps at FF; 10 pins over the slew limit at SS (355.0 ps); frozen comparison and structure pass (missed) | `mgt-signoff-eco-1` |
| cells added or moved | at most 2% of each level | top 0 added or moved (676 resized, of 22,258), partition 0 | `make check-eco-size` on `mgt-signoff-eco-1`, `signoff-eco-4` |

## Open items

- **Top clock** (class 3, `signoff/pending`): the port register balance on
  the global routes (`runs/port_register_balance.rst`) cut the routed
  port-register skew from 172.3 ps (`mgt-signoff-7`) to 59.9 ps at SS
  (`mgt-signoff-8`), but the global-route estimate that it works on reads
  the routed leaves late by a different amount on each leaf, so 22 of 1,071
  registers stay beyond 45.45 ps of the mean (the latest
  `u_config.cfg_out_data[42]`, 59.9 ps after it).
- **Top setup and hold** (`signoff/pending`): one setup path misses by
  12.4 ps, from bank 1's read data to pipe 0's return register
  `req_devices[38]`. The bank's clock pin hangs through a buffer of its own
  on the branch of its nearest leaf, so the bank sees the edge about 166 ps
  after that register, while its address inputs have about 94 ps to spare
  on the global routes. Two probes on the global routes moved the bank's
  edge (`runs/clean_build_route_threads.rst`): a buffer a stage higher
  fixed the path but stopped the repair after it (`EST-0104`), and taking
  the buffer out advanced the bank by 4 ps only. Hanging the banks' buffers a stage
  higher when the tree is built is the next attempt. Hold misses by 1.2 ps
  at FF on two config decoder paths after the repair after routing.
- **Partition budgets at the top** (class 1): `flat-8` reads 112 pins over
  budget: request inputs arrive up to 108.2 ps late into partition 2 (the
  return registers stand under their pins, but the long wire from the banks
  ends at them late in the cycle), partition 0's mask outputs need up to
  55.5 ps more than their budget, partition 3's scan output is 88.1 ps
  late, and 6 `link_live` inputs see up to 118.8 ps of slew against 100 ps.
  The partitions' registers now see the edge within 17 ps of the top's mean
  (681.7 to 689.8 ps against 673.2 ps). The flow does not see these
  budgets: the top is timed through the partition's views, whose slack the
  top spends. Giving the top's flow the budgets as constraints on the
  partition pins is the next step.
- **Partition utilization** is 44.8%, outside 46% within one point: the
  outline was fixed at RTL freeze and the queue's dead fourth entry has been
  removed since.
- **Repair after routing** (class 8) ends both levels' route stages. The
  partition routes only the touched nets again, and a pin without an access
  point (`DRT-1231`) adds its net to the next try
  (`flow/scripts/route_tries.sh`): three tries and 28 minutes at 12 threads
  for one buffer in `route-15`. The top destroys every wire after the
  incremental global route and routes every net again along its kept guides
  (`ECO_FULL_ROUTE`): 32 minutes and 0 violations for 54 cells in
  `mgt-route-13`. Its incremental tries had stopped on a different scan
  enable pin each time in `mgt-route-10`.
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
`runs/clean_build_route_threads.rst` the partition took 1 h 25 min to its
views and its sign-off 7 min, and the top 2 h 3 min from synthesis to GDS
and its sign-off 33 min beside the other checks. Flow runs use 8 threads (`NUM_CORES`), except both levels'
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
