# Moissac-MGT

Moissac-MGT is the multicast group table and link resolver of a 128-link
fabric element. Four ingress pipes send lookups (an 11-bit group ID, a flow
hash and a cell tag). For each lookup the block reads the group's record of up
to seven destination devices from an eight-bank group table, picks one live,
least-loaded link for each device in five resolvers per pipe, and returns the
OR of the picks as a 128-bit output-link mask. It is built in ASAP7 for
1.1 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `mgt`, with
four copies of one hardened partition, `resolver_partition`.

![Placed resolver partition, run place-5](runs/resolver_partition_placed.png)

The picture shows the placed partition of run `place-5` (five reachability
SRAMs in grey, cells coloured by threshold voltage).

## Status

The design is **not signed off**. The RTL, the testbench and both levels'
constraints are complete at full size. The partition is placed at 909 ps with five
resolvers, and the top is placed around it within 30 ps of the period and
routed globally without overflow. Clock trees, detailed routing, GDS and the whole sign-off run are open, and so
is the ECO. The figures below come from the runs named in each row, recorded in `runs/`,
made on the RTL of commit `dcf221d`; the bench, coverage and mutant figures
come from commit `eeee981`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps, setup met at SS with 5% OCV | WNS 0 ps, TNS 0 at detailed placement, ideal clocks | `place-5` |
| core clock, top | 909 ps, setup met at SS with 5% OCV | WNS -29.2 ps, TNS -35.6 ps at detailed placement, ideal clocks (within the 45 ps allowed at this stage) | `mgt-r5-place` |
| setup and hold, every mode, SS and FF | met | not yet run (no routed database) | |
| lookups per 1,000 cycles | at least 4,000 | 4,000 | bench `+test=workload` |
| two-pass lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` |
| latency, one pass | at most 13 cycles | 13 | bench `+test=workload` |
| latency, two passes | at most 14 cycles | 14 | bench `+test=workload` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels (after the listed exclusions) | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | top 30 of 30 and 18 of 20, partition 30 of 30 and 20 of 20 | `signoff --only mutants` |
| partition cells at first synthesis | 24,000 (estimate) | 21,341 | `synth-5` |
| top cells of its own at synthesis | 13,000 (estimate) | 9,994 | `mgt-r5-place` |
| partition utilization | 46% | 45.8% at detailed placement (routed: not yet run) | `place-5` |
| top outline and channels | about 2.2:1, channels at most 12 um | 567.9 x 255.5 um (2.22:1), 12 um channels | `mgt-r5-place` |
| bank row routing | no overflow | 0 overflow, 65% of free east-west tracks at the busiest cut (WNS -47.1 ps estimated, no repair after placement) | `mgt-r5-grt` |
| SLVT share | at most 35% of cells | 18% at synthesis | `synth-resolvers5-b` |
| port budgets (lookups, masks, fill, config) | 45%, 45%, 40%, 50% | in the SDC; judged only after routing (not yet run) | |
| ECO budgets (masks, fill) | 55%, 50% | not started | |
| static IR drop | 0.5% partition, 2.5% top | not yet run | |
| DRC and LVS | clean | not yet run | |

## Open items

- The clock trees, detailed routing, GDS and the sign-off run of both levels,
  and the ECO, have not been made. The top's clock tree needs its own plan:
  earlier attempts put the partitions and banks on a macro tree 374 ps apart
  from the register tree (run `mgt-base-cts-3`).
- The partition's global route misses by 30 ps at the level mirror's clock
  gates and reaches 47.8% utilization against 46% (`signoff/pending`).
- The worst top path at placement runs from `cfg_out_ready` to the config
  decoder's input ready register (-29 ps).
- Two control mutants of the bank arbiter survive. They change only the
  priority after a cycle with no request, and the interface leaves the
  service order free, so no result shows them.
- The partition queue's fourth entry is never loaded under the ingress rule.
  A k-induction proof of the ingress with an abstract queue showed this, but
  its harness is not kept in the repository; a coverage exclusion records it. It stays because the
  specification sets the depth at D + 1 with an overflow assertion.

## Building and testing

The project needs these tools, all installed on the build machine:
`signoff` (the machine's sign-off command, which is the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator,
Icarus Verilog and KLayout. It uses the ASAP7 platform of the flow.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs `signoff run --only lock,design,bench` on both levels, takes the
partition through global placement with the flow's own checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies),
holds the placed partition to the floorplan and scan targets, shows that
check failing on a bad floorplan, and runs `signoff run --early` on the
placed partition and the synthesized top. It also runs the four-state reset
check (`make xcheck`) and shows it failing on a design with an unreset output.
On this machine the whole run took 16 to 19 minutes.

Other targets:

| command | does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make LEVEL-STAGE` | one stage of a level (`resolver_partition` or `mgt`; `synth`, `floorplan`, `place`, `cts`, `grt`) |
| `make resolver_partition-views` | the partition's LEF and Liberty views for the top, one corner a session |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make early` | `signoff run --early` on both levels |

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
