# Moissac-MGT

Moissac-MGT is the multicast group table and link resolver of a 128-link
fabric element. Four ingress pipes send lookups (an 11-bit group ID, a flow
hash and a cell tag). For each lookup the block reads the group's record of up
to seven destination devices from an eight-bank group table, picks one live,
least-loaded link for each device in five resolvers per pipe, and returns the
OR of the picks as a 128-bit output-link mask. It is built in ASAP7 for
1.1 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `mgt`, with
four copies of one hardened partition, `resolver_partition`.

![Routed resolver partition, run route-6](runs/resolver_partition_routed.png)

The picture shows the routed partition of run `route-6` (five reachability
SRAMs in grey, cells coloured by threshold voltage, fill and taps left out).

## Status

The design is **not signed off**. Both levels have been taken through the
flow to a routed database and GDS, and `signoff run` has been run on both in
the `func` and `shift` modes at the slow and fast corners. Both runs end in
SIGNOFF OPEN (`signoff-6`, `mgt-signoff-2`): every check that fails stands in
`signoff/pending` with its figure, and the largest misses are the top's
timing and the IR drop of both levels. The ECO revision has not been started.

Figures come from the runs named in each row, recorded in `runs/`. The
partition's runs used the RTL of commit `b197fde` (its RTL has not changed
since, apart from checks that synthesis drops); the top's runs used the RTL of
commit `786bafe`. The bench, coverage and mutant figures are from `signoff`
on the RTL of commit `c93050d`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps, setup met at SS with 5% OCV in every mode | -16.9 ps at SS in `func` (17 endpoints, `row_data` inputs); +4.16 ns in `shift` | `signoff-6` |
| hold, partition | met at SS and FF | +4.7 ps at FF, +8.7 ps at SS, both modes | `signoff-6` |
| core clock, top (partition views) | 909 ps, setup met at SS with 5% OCV in every mode | -297.7 ps at SS in `func` (109 endpoints, into partition 0) | `mgt-signoff-1` |
| hold, top | met at SS and FF | -5.3 ps at FF on two scan paths | `mgt-signoff-1` |
| flat timing, both levels | met | setup -846.2 ps at SS and -314.1 ps at FF in `func`; hold -34.0 ps at SS and -15.8 ps at FF on config input ports, counted from the flat run's own reference; `shift` setup +92.9 ps | `flat-1` |
| lookups per 1,000 cycles | at least 4,000 | 4,000 | bench `+test=workload` |
| two-pass lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` |
| latency, one pass | at most 13 cycles | 13 | bench `+test=workload` |
| latency, two passes | at most 14 cycles | 14 | bench `+test=workload` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels (after the listed exclusions) | `signoff-6`, `mgt-signoff-1` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 100% and 100%, top 100% and 90% | `signoff-6`, `mgt-signoff-1` |
| gate-level runs (synthesized and final netlists) | pass | pass at both levels | `signoff-6`, `mgt-signoff-1` |
| equivalence and RTL proof | pass | pass at both levels | `signoff-6`, `mgt-signoff-1` |
| partition cells | 24,000 (estimate) | 20,842 logic cells synthesized, 26,082 placed with taps | `signoff-6` |
| partition utilization | 46% at the routed database | 45.0% | `route-6` (`make check-targets`) |
| partition core and die | fixed at RTL freeze | core 133.4 x 183.6 um (24,498 um2), die 135.5 x 185.9 um (25,183 um2) | `signoff-6` |
| top core and die | about 2.2:1 | die 580.3 x 263.0 um (2.21:1, 152,620 um2), core 579.2 x 261.9 um (151,679 um2), 71.8% of the core under cells, SRAMs and partitions | `mgt-signoff-1` |
| channels between partitions | at most 12 um | 11.97 um | `make check-targets` |
| SLVT share | at most 35% of cells | partition 14.8%, top 9.9% | `make check-targets` |
| scan chains | at most about 600 flops, one clock each, pattern shifted through | 36 partition chains of 564 or 565 flops, 4 top chains of 569 or 570, one `link_clk` chain of 130; every chain passed | `make scan-shift` |
| port budgets (lookups, masks, fill, config) | 45%, 45%, 40%, 50% | in the SDC; the `sdc` check passed at both levels | `signoff-6`, `mgt-signoff-1` |
| port-register skew | within 45 ps of the mean (5%) | partition 72.9 ps (read data registers), top 149.7 ps | `signoff-6`, `mgt-signoff-1` |
| static IR drop | 0.5% partition, 2.5% top | partition 0.94% VDD, 1.14% VSS; top 8.19% VDD, 5.56% VSS | `signoff-6`, `mgt-signoff-1` |
| power (workload) | none | partition 46.2 mW; whole design 237.3 mW, of which 226.2 mW in the partitions and banks | `signoff-6`, `mgt-signoff-1` |
| DRC | no class beyond a stock block's | partition: none judged (21,576 markers in 14 stock classes); top: none judged (131,285 markers in 18 stock classes, 319 of 1,593 windows) | `signoff-6`, `mgt-signoff-1` |
| LVS (metal traced to pins) | clean | pass at both levels | `signoff-6`, `mgt-signoff-1` |
| ECO budgets (masks, fill) | 55%, 50% | not started | |

## Open items

- **Clock feed of the partitions.** The clock port's net reaches the four
  partitions' clock pins one after another, 170 to 383 ps after the port, so
  partition 0's registers are clocked about 150 ps before the top's. The top's
  paths into partition 0 miss setup by 298 ps, and flat timing misses by
  846 ps. The four pins need one arrival before the top's tree is delayed to
  them (review row 29).
- **Row bus.** The row bus from the config decoder at the east end to
  partition 0 takes 525 ps across the strip. It needs a register stage or
  its budget again, and the partition's own `row_data` inputs miss by 17 ps.
- **IR drop.** The partition drops 0.94% (VDD) and 1.14% (VSS) against 0.5%,
  and the top 8.19% and 5.56% against 2.5%. Both grids are too sparse: the
  partition's M5 columns stand 5.4 um apart, and the strip's M6 straps
  21.6 um apart.
- **Port-register skew and slew.** The partition's read data registers, behind
  a clock gate, arrive 73 ps ahead of the mean; the top's ingress registers up
  to 150 ps off. Slew is over the SDC's 0.32 ns on 14 partition pins and 194
  top pins, and clock slew on 13 top registers.
- **Repair after routing.** `make LEVEL-repair` repairs on the extracted
  wires, but its detailed routing reroutes every net, so no stage runs it yet.
- **Partition density.** The partition's cells pack into the lower middle of
  its core at a placement density of 0.60, and its detailed routing takes
  79 minutes (review row 30).
- **Top built on older partition views.** The top's synthesis and placement
  read the partition's views from its global route, and its routed clock
  buffer nets were renamed once after routing, because the flow first gave a
  net and a cell one name (the flow now names them apart).
- **Sign-off records.** `runs/signoff.csv` holds the partition's figures; the
  top's are to be recorded once its database is repaired.
- **ECO.** The ECO revision (mask and fill budgets of 55% and 50%, fill pins
  120 um east) has not been started.
- Two control mutants of the bank arbiter survive. They change only the
  priority after a cycle with no request, and the interface leaves the
  service order free, so no result shows them.
- The partition queue's fourth entry is never loaded under the ingress rule.
  A coverage exclusion records it. It stays because the specification sets
  the depth at D + 1 with an overflow assertion.
- The floorplan check's scan trace follows only buffers, takes the first flop
  at a fork, and accepts any output port as a chain's end. The scan shift
  simulation traces the chains fully and covers them.
- The flat timing run takes the mean clock arrival over every register of
  both levels as the port budgets' reference, where `signoff` takes the top's
  registers alone.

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
a design with an unreset output. On this machine the last two rehearsals took 16 and 18 minutes.

The whole sign-off is

```sh
make signoff
```

It builds each level from its sources to GDS, writes the partition's views
for the top, runs `signoff run` on both levels and then the project's own
checks: the scan shift simulation, the four-state reset check, the flat
timing run and the targets that `signoff` does not measure, each with the
case that shows it failing. From the stage times of these runs it takes about
six hours on 8 threads, most of it in global and detailed routing. It has not
yet been run whole from a clean checkout: the runs in `runs/` were made stage
by stage with the targets below.

| command | does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make LEVEL-STAGE` | one stage of a level (`resolver_partition` or `mgt`; `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) |
| `make resolver_partition-views` | the partition's LEF and Liberty views for the top, one corner a session, from its final database |
| `make LEVEL-repair` | repair on the routed wires (its detailed routing still reroutes every net) |
| `make scan-shift` | shifts a pattern through every scan chain of both levels |
| `make flat-timing` | times both levels flat in `sta` with their netlists and parasitics |
| `make check-targets` | SLVT share, partition utilization and channel widths on the final databases |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make early` | `signoff run --early` on both levels |
| `make mgt-bumps` | writes the top's bump feed points, `signoff/mgt.bumps.toml` |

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
