Clean build and sign-off
========================

This record covers the clean build of both levels and its ``make signoff``
run. Figures are those read from each run's logs and sign-off reports.

Build
-----

Both levels were built by make from an empty build folder, at 8 threads,
beside the clock trim trials on another build folder (``runs/clock_trim.rst``).

- ``route-12``, the partition, at commit ``863e668``: synthesis from 01:12,
  views written by 02:40. Its synthesized and final netlists are identical to
  ``route-11``'s, and its slow view differs by at most 0.05 ps (insertion
  delay 297.61 ps against 297.66 ps).
- ``mgt-route-7``, the top, at commit ``3e43aec``: synthesis from 02:36, GDS at
  04:57. The tree stage balanced the partitions' registers (619.1 ps) and the
  top's (629.7 ps) on placement parasitics with five delay stages ahead of
  the top's tree, and read 29.9 ps of clock slew at TT at worst. On the global
  routes the top's registers read 751.4 ps and the partition balance delayed
  the partitions by five stages to 756.7 ps. Detailed routing took 41 minutes.
  The clock trim was off (it exited at once). The Vt repair swapped one driver
  for slew and ran three setup and ten hold rounds; the repair after routing
  then read -22.5 ps of setup and -23.0 ps of hold at the slow corner, added
  16 cells (11 of them hold delay cells) and routed every net afresh
  (``ECO_FULL_ROUTE``; 10,722 violations after the first pass, 0 at the end).

The top's flow read the partition's views and GDS from the work tree's own
build folder, not from the clean one, because the top's flow settings named
them under the project's ``build`` folder and make's build folder was
another. The views there were ``route-11``'s, within 0.05 ps of
``route-12``'s and with the same LEF; the GDS was ``route-11``'s routed
layout, which differs from ``route-12``'s. The make file now passes both
paths from its own build folder (commit ``785f07c``).

Sign-off
--------

``make signoff`` ran from 05:00 in a work tree at ``638cc13`` whose build
folder was the clean one.

- ``signoff-14``, the partition: SIGNOFF PASS, with ``signoff-13``'s figures
  (setup +15.6 ps at SS, hold +6.6 ps at FF).
- ``mgt-signoff-7``, the top: SIGNOFF FAIL. Setup -100.5 ps at SS in
  ``func`` (52 of 8,740 endpoints, the worst ``u_config.header[8]`` to
  ``u_config.bank_write_data[26]``), an output path from partition 3's
  ``scan_out[0]`` to ``scan_out[27]`` -73.0 ps, hold -54.9 ps at FF (214
  endpoints, the worst ``lookup_tag[9]`` into pipe 1's skid buffer head),
  port-register skew 172.3 ps (202 of 1,071 over; mean 791.4 ps, latest
  ``u_config.cfg_out_data[42]`` at 963.7 ps), 55 slew pins at SS (worst
  ``clkbuf_leaf_32_core_clk_regs_gap7/A`` at 0.465 ns), LVS and DRC's cell
  comparison failed on the partition's layout ("resolver_partition is not
  drawn as in its library"), and the record check failed on the new figures.
  Clock slew 38.2 ps at TT, IR drop 1.49%, 241.7 mW; equivalence, bench,
  coverage, mutants, gate-level runs, routing, DRC markers (none beyond stock
  classes) passed.
- ``mgt-lvs-1``: the top's GDS merged again with ``route-12``'s layout (the
  flow's ``do-gds``), then ``signoff run signoff/mgt.toml --only lvs``: PASS,
  7 of 7.
- The own checks: scan shift through the 43 chains, the four-state reset
  check and each case check passed; ``check-targets`` failed on the
  partition's utilization (44.8%); SLVT share 13.8% and 9.9% and channels
  (11.90 um) passed.

Against ``mgt-signoff-6`` (setup +13.6 ps, hold +1.6 ps, skew 87.8 ps, 6
slew pins), built by the same scripts from a placement on older views, this
top is worse in every timing figure. Its routed clock came out 161 ps later
than the placement estimate that built the tree (791 ps against 630 ps),
where ``mgt-signoff-6``'s came out 16 ps later: the routed clock of the top
swings with its placement, through the clock nets that detour round the
bank row.

ECO revision
------------

- ``mgt-eco-1``: ``make mgt-eco`` on ``mgt-route-6`` at 6 threads. The pin
  move's incremental route stopped with ``DRT-1231`` on
  ``g_pipe[1].u_mask.mask_links[21]``'s scan enable pin, the same untouched
  pin as in ``mgt-trim-4``. The ECO now routes every net afresh where
  ``ECO_FULL_ROUTE`` is 1, as the top's flow sets it.
- ``mgt-eco-2``: the ECO of ``make signoff`` on ``mgt-route-7``: the 132
  fill pins moved to 460 to 500 um and every net routed again in 58 minutes;
  the rest of its run is recorded when it ends.
- ``signoff-eco-1``: the partition's ECO configuration, run with
  ``--record`` so that ``runs/signoff.csv`` holds its figures: 28 checks
  passed, and the frozen comparison refused to run ("frozen.start is the
  final layout itself"), with the ECO files as links to the base's and again
  as copies. The partition's ECO revision is its base database by the
  specification, so the comparison has nothing to compare; this stands in
  ``signoff/pending`` as a ``tool:`` row. ``make resolver_partition-eco`` now
  compares each ECO file with the base's byte for byte (``cmp``), and that
  comparison was seen to fail on a netlist with one byte added.
