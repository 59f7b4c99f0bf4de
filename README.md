# Moissac-MGT

Moissac-MGT is the multicast group table and link resolver of a 128-link
fabric element. Four ingress pipes send lookups (an 11-bit group ID, a flow
hash and a cell tag). For each lookup the block reads the group's record of up
to seven destination devices from an eight-bank group table, picks one live,
least-loaded link for each device in five resolvers per pipe, and returns the
OR of the picks as a 128-bit output-link mask. It is built in ASAP7 for
1.1 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `mgt`, with
four copies of one hardened partition, `resolver_partition`.

![Routed resolver partition, run route-11](runs/resolver_partition_routed.png)

The picture shows the signed-off partition of run `route-11` (five
reachability SRAMs in grey, cells coloured by threshold voltage, fill and taps
left out); `runs/mgt_routed.png` shows the routed top of `mgt-route-6`
(`make mgt-picture`).

## Status

The figures below come from one `make signoff` run at commit `74b593b`
(`signoff-13`, `mgt-signoff-6`, `flat-6`, 23:27 to 23:59 on this
machine). The databases it read were not built from that one commit: the
partition was built with the flow of `515c702` and repaired on its routed
database with the scripts of `5f461fb`; the top's synthesis, floorplan and
placement read partition views written before that repair, and its tree,
global route and detailed route ran at `eea2bc5`, its Vt repair at `74b593b`.
A clean build at one commit has not been run. The runs are recorded in
`runs/partition_signed_off_top_routed.rst` and `runs/runs.csv`.

- **Partition: SIGNOFF PASS** (`signoff-13`, and `signoff-12` before it):
  setup +15.6 ps at SS, hold +6.6 ps at FF, no slew pin over the limit
  (0.314 ns at worst), TT clock slew 30.7 ps, port skew 25.5 ps, IR drop
  0.30%, 46.0 mW. The 20 slew pins of `signoff-10` were one 48-load select
  net that slowed in detailed routing; the route stage now ends with the
  repair on the routed database, which put one buffer in it.
- **Top: SIGNOFF FAIL** (`mgt-signoff-6`). Setup +13.6 ps at SS and hold
  +1.6 ps at FF are met in both modes, TT clock slew is met (32.0 ps, none
  over 60 ps), IR drop 1.49% and DRC, LVS, equivalence, bench, coverage and
  mutants pass. Open under `signoff/pending`: port-register skew 87.8 ps
  against 45.45 ps (329 of 1,071 port registers), and 6 clock buffer inputs
  over 0.32 ns (0.347 ns at worst). The record check failed because
  `runs/signoff.csv` still held the old RTL's figures; they were renewed
  from this run with `--record`. The pending row for the old hold miss was
  removed: it matched nothing.
- **Flat timing** (`flat-6`): setup +13.6 ps and hold +3.0 ps at SS in
  `func` across both levels, but the partition budget table fails: 292 pins
  miss their budget (worst -170.5 ps on partition 0's `mask_tag[4]`
  required time; request inputs arrive up to 106.4 ps late into partition
  2), and 7 `link_live` inputs exceed the views' 100 ps slew (116.2 ps).
- **Own checks**: scan shift through all 43 chains, the four-state reset
  check, channels (11.90 um) and SLVT share (13.8% and 10.7%) pass; each
  case check fails on its bad input as it must. Partition utilization is
  44.8%, outside 46% within one point: the outline was fixed at RTL freeze
  and the queue's dead fourth entry has been removed since.
- **ECO revision**: its SDC, targets, sign-off configurations, top script and
  size check are committed; `make mgt-eco` has not been run, and nothing of
  the ECO is signed off.

The table below is from that run, except where a row names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps, setup met at SS with 5% OCV in every mode | +15.6 ps at SS in `func`; +4.12 ns in `shift` | `signoff-13` |
| hold, partition | met at SS and FF | +6.6 ps at FF, +11.2 ps at SS, both modes | `signoff-13` |
| core clock, top (partition views) | 909 ps, setup met at SS with 5% OCV in every mode | +13.6 ps at SS in `func` (a bank read into pipe 0's return register); +0.56 ns in `shift` | `mgt-signoff-6` |
| hold, top | met at SS and FF | +1.6 ps at FF, +3.3 ps at SS, both modes | `mgt-signoff-6` |
| flat timing, both levels | met, with every partition pin within its budget | setup +13.6 ps and hold +3.0 ps at SS in `func`; budget table: 292 pins miss (worst -170.5 ps, mask outputs' required time), 7 inputs over the 100 ps slew (116.2 ps) | `flat-6` |
| lookups per 1,000 cycles | at least 4,000 | 4,000 | bench `+test=workload` |
| two-pass lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` |
| latency, one pass | at most 13 cycles | 13 | bench `+test=workload` |
| latency, two passes | at most 14 cycles | 14 | bench `+test=workload` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels (after the listed exclusions) | `signoff-13`, `mgt-signoff-6` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 100% and 100%, top 100% and 100% | `signoff-13`, `mgt-signoff-6` |
| gate-level runs (synthesized and final netlists) | pass | pass at both levels | `signoff-13`, `mgt-signoff-6` |
| equivalence and RTL proof | pass | pass at both levels | `signoff-13`, `mgt-signoff-6` |
| partition cells | 24,000 (estimate) | 22,215 synthesized; 28,907 instances in the flow's final report, fill left out | `signoff-13`, `route-11` |
| partition utilization | 46% at the routed database, within one point | 44.8% (missed) | `make check-targets` on `route-11` |
| partition core and die | fixed at RTL freeze | core 133.7 x 183.6 um (24,538 um2), die 135.7 x 185.9 um (25,223 um2) | `signoff-13` |
| top core and die | about 2.2:1 | die 581.1 x 263.0 um (2.21:1, 152,847 um2), core 151,906 um2 | `mgt-signoff-6` |
| channels between partitions | at most 12 um | 11.90 um | `make check-targets` on `mgt-route-6` |
| SLVT share | at most 35% of cells | partition 13.8%, top 10.7% | `make check-targets` on `route-11`, `mgt-route-6` |
| scan chains | at most about 600 flops, one clock each, pattern shifted through | 43 chains, 23,421 flops (one `link_clk` chain of 130); every chain passed | `make scan-shift` on `route-11`, `mgt-route-6` |
| port budgets (lookups, masks, fill, config) | 45%, 45%, 40%, 50% | in the SDC; the `sdc` check passed at both levels | `signoff-13`, `mgt-signoff-6` |
| port-register skew | within 45 ps of the mean (5%) | partition 25.5 ps; top 87.8 ps (329 of 1,071 over) | `signoff-13`, `mgt-signoff-6` |
| signal slew | at most 320 ps (library) at every pin | partition: met (314 ps); top: 6 clock buffer inputs over, worst 347 ps | `signoff-13`, `mgt-signoff-6` |
| clock slew | at most 60 ps at TT | partition 30.7 ps; top 32.0 ps | `signoff-13`, `mgt-signoff-6` |
| static IR drop | 0.5% partition, 2.5% top | partition 0.30%; top 1.49% VDD, 1.22% VSS | `signoff-13`, `mgt-signoff-6` |
| power (workload) | none | partition 46.0 mW; whole design 242.4 mW | `signoff-13`, `mgt-signoff-6` |
| DRC | no class beyond a stock block's | partition: none judged (33,497 markers in 13 stock classes, 54 of 266 windows); top: none judged (291,768 markers in 18 stock classes, 319 of 1,593 windows) | `signoff-13`, `mgt-signoff-6` |
| LVS (metal traced to pins) | clean | pass at both levels | `signoff-13`, `mgt-signoff-6` |
| ECO budgets (masks, fill) | 55%, 50% | not run | |

## Open items

- **Top port-register skew** (`mgt-signoff-6`): 87.8 ps against 45.45 ps;
  pipe 0's ingress registers are clocked earliest (557.2 ps against a mean of
  645.0 ps at SS). It was 40.9 ps in `mgt-signoff-5`. Not traced; the
  sibling buffers that the leaf reach bound and the gap split add beside a
  leaf buffer, which the tree builder does not balance, are the first
  suspect.
- **Top slew on clock buffer inputs**: 6 pins up to 0.347 ns, five of them
  on one net one level above the leaves of pipe 2's mask result clock gate,
  which the gap split lengthened and the reach bound (leaf nets only) does
  not cover, and one on the trunk behind a `BUFx16f` SLVT driver.
- **Partition budgets at the top** (class 1): flat timing meets setup and
  hold across both levels, but 292 partition pins miss the budgets that
  the partition was signed off against: the mask outputs' required time
  (worst -170.5 ps; the top spends more than the 45% outside that the
  partition's 0.33 ns output budget leaves it), request inputs arriving up
  to 106.4 ps late into partition 2, and `link_live` inputs at up to
  116.2 ps of slew against the views' 100 ps.
- **Top setup on the global routes**: `mgt-grt-21` ended at -64.9 ps on 12
  endpoints (bank reads into the return registers, the config decoder's row
  clock gate enable); detailed routing and the Vt repair took it to
  +13.6 ps at sign-off. The top's registers are 764 ps down the tree on the
  global routes against 629 ps on placement, which the partition balance
  matches by delaying the partitions.
- **Partition utilization** is 44.8%, outside 46% within one point. The
  outline is fixed at RTL freeze, and the removal of the queue's fourth entry
  took cells out since.
- **Repair after routing**: the partition's route stage now runs it (one
  buffer, three tries for `DRT-1231` on untouched scan enable pins, about
  24 minutes of detailed routing over the whole partition). It has not been
  run on a routed top.
- **ECO revision**: `make mgt-eco` has not been run. The partition's ECO
  configuration does not include an ECO targets file ahead of its limits.
- **One-commit build**: the databases of this status were built across the
  commits named above; a clean build and `make signoff` at one commit has
  not been run.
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
case that shows it failing. The partition's sign-off runs beside the top's
flow, the top's beside the project's checks, and flat timing last, each step with its log in
`build/signoff_steps/`. In the clean run of `runs/make_signoff.rst` the
partition took 2 h 10 min to its views (detailed routing 1 h 32 min) and its
sign-off 11 min; the top took 2 h 20 min from synthesis to GDS (detailed
routing 1 h 17 min), its sign-off 36 min beside the other checks, and flat
timing 12 min.

| command | does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make LEVEL-STAGE` | one stage of a level (`resolver_partition` or `mgt`; `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) |
| `make resolver_partition-views` | the partition's LEF and Liberty views for the top, one corner a session, from its final database |
| `make LEVEL-vt-repair` | on the routed database, swaps the drivers of nets over the slew limit to SLVT and, where the level sets margins, repairs setup and hold by threshold voltage; the route stage also runs it |
| `make LEVEL-repair` | repairs slew and hold with new cells on the routed database at the slow corner, then routes the touched nets, their neighbours' and, on `DRT-1231`, the stopped pin's net in a new try (the partition's route stage ends with it) |
| `make scan-shift` | shifts a pattern through every scan chain of both levels |
| `make flat-timing` | times both levels flat in `sta` with their netlists and parasitics |
| `make check-targets` | SLVT share, partition utilization and channel widths on the final databases |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make early` | `signoff run --early` on both levels |
| `make mgt-bumps` | writes the top's bump feed points, `signoff/mgt.bumps.toml` |
| `make mgt-views` | the top's hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC) from its routed database |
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
