Routed repair, view slews and the flow's port reference
=======================================================

Three open items of ``mgt-signoff-4`` were traced on the routed top of
``mgt-route-3`` (flow of ``79b90d4``): the hold miss on one port path, the
slew pins, and the 30 ps by which flat timing (``flat-3``) read worse than
timing with the partition's views. None of the figures below comes from a
new routed top.

Port path hold and the reference register
-----------------------------------------

Sign-off reads hold on ``lookup_group[9]`` into pipe 0's ``spare[21]`` at
-16.0 ps, and the flow's Vt repair read +5.6 ps on the same database. The
port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). Sign-off times one corner a run, and the flow times
slow and fast in one session, where the register is the one nearest the mean
at both. On this database the flow's choice was clocked 22 ps later at the
slow corner than sign-off's:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - its clock at SS
   * - sign-off, slow corner
     - ``g_pipe[1].u_return.req_devices[3]``
     - 545.4 ps
   * - flow, slow and fast
     - ``g_pipe[2].u_return.req_devices[30]``
     - 567.8 ps

A session with the slow corner alone read -10.6 ps, still 5.4 ps better than
sign-off. The capture register sits behind pipe 0's skid buffer clock gate
and two more buffers, 85 ps after the reference in sign-off.

``constraints/mgt.func.sdc`` now starts the core inputs' earliest data 25 ps
before the reference in the flow, and sign-off keeps them at the reference
(commit ``cf7451c``). No top has been built with it yet.

Repair with new cells on the routed top
---------------------------------------

``flow/scripts/eco_repair.tcl`` was reduced to what the routed top misses: a
session at the slow corner alone, repair of the pins over their slew limit
and of hold misses, delay cells where ``repair_timing`` leaves a miss, the
unchanged cells locked while the new ones are legalized, and detailed routing
of the touched nets only (commit ``6662f1c``). On a copy of ``mgt-route-3``
(``make mgt-repair`` with 4 threads, beside the clean ``make signoff``):

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Repair: delay cell 1 before g_pipe[0].u_ingress.spare[21]$_DFF_P_/D at -10.6 ps of hold slack
   Repair: delay cell 2 before g_pipe[0].u_ingress.spare[21]$_DFF_P_/D at -21.9 ps of hold slack
   Repair: delay cell 3 before g_pipe[0].u_ingress.spare[21]$_DFF_P_/D at 2.7 ps of hold slack
   Repair: g_pipe[0].u_ingress.spare[21]$_DFF_P_/D ends at 27.3 ps of hold slack
   Repair: 5 cells added, 0 resized or moved, 8 nets to route again

The slews that this session read equalled sign-off's to the picosecond
(``place10232/A`` at 350.97 ps in both), so the extraction agrees. The
slack after each delay cell rests on wire-load estimates for the new nets,
which is why the first cell seemed to make it worse.

The detailed router then took 3 min 52 s for pin access and 42 min 55 s
(elapsed, 4 threads) for its first pass over the whole die, although only 8
nets lacked wires. That pass ended with 238 violations, mostly M2 and M1
spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 238.
   Viol/Layer          M1     M2     M3     M5     V5     M6
   Metal Spacing       37    108      7      0      0      1
   Short                0     10     13      6      0      8
   eolKeepOut           0      6     21      3      0      6

The second pass ran at the same pace and had 226 left at 30%, when the run
was stopped. In the router's incremental mode the first three passes route
only the nets without wires and leave every other net fixed, so violations
against existing wires stay until the fourth. A repair with new cells on the
routed top therefore costs about as much as its first detailed routing, and
no stage runs it. The hold and slew misses are to be prevented before
detailed routing instead: the input margin above, and the slew budget below.

Partition views and input slew
------------------------------

``write_timing_model`` gives each input of the partition one setup and one
hold value, taken at the input slew of the session that writes it. The views
were written at no slew. The partition's inputs pass through hold buffers
(``HB4xp67`` on ``level_values[9]``), whose delay grows fast with the slew.
Writing the slow view of ``route-7v`` at three slews (one
``set_input_transition`` on every input but the clock) gave, for
``level_values[9]``:

.. list-table::
   :header-rows: 1

   * - input slew
     - setup (rise)
     - hold (rise)
     - top WNS with this view
   * - none
     - 7.3 ps
     - 128.2 ps
     - +8.8 ps
   * - 150 ps
     - 63.0 ps
     - 72.6 ps
     - +2.4 ps
   * - 300 ps
     - 103.1 ps
     - 32.5 ps
     - -43.4 ps (9 partition pins)

The last column is OpenSTA on the netlist and slow-corner parasitics of
``mgt-signoff-4``. The path from ``u_quantizer.level_values[9]`` reaches
partition 3's pin at 214.7 ps of slew. With the view at no slew it has
+76.7 ps, at 300 ps -19.1 ps, and flat timing gives -22.0 ps. At the slow
corner, 860 of the 1,355 partition inputs see over 100 ps, 138 over 200 ps
and 2 over 300 ps (worst 318.9 ps).

Setup is pessimistic at the highest slew and hold at the lowest, so each
view now takes setup from a model written at a 200 ps budget and hold from
one written at no slew, and gives every data input a 200 ps
``max_transition`` so that the top's repair and sign-off keep the inputs
within the budget (``flow/scripts/write_views.tcl``, ``VIEW_INPUT_SLEW``,
commit ``cf7451c``). With the new slow view the same netlist has -13.4 ps of
setup on one partition pin, +10.2 ps on the level path above, and 138
partition pins over the new limit (beside the 18 pins over 320 ps), which a
top built against these views repairs from placement on.

Top rebuilt with the new views (``mgt-cts-11``, ``mgt-grt-12``)
--------------------------------------------------------------

After the clean run (``make_signoff.rst``) the top was built again from
synthesis in the work tree with the flow of commit ``6a9bf60``: the new views,
the input hold margin, a buffer for every other bank gap and a 20% slew
margin. The tree step left no register alone in another gap:

.. code-block:: text

   Clock leaves: 12 buffers moved, 19 added, 0 registers left in another gap than their leaf buffer

Global route had no overflow, but took 45 minutes and left far more than the
clean run at the same step (``mgt-grt-11``: -47.9 ps and -1.5 ps):

.. code-block:: text

   [INFO RSZ-0038] Inserted 1547 buffers in 1090 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   tns max -725.50
   wns max -134.90
   worst slack min -29.95

Setup repair had taken the worst path from -230 ps to -25 ps; the slew
repair after it, whose 58 buffers hold the partitions' inputs to 200 ps less
the 20% margin, took it to -135 ps. The worst path is a level broadcast from
``u_quantizer.level_values[21]`` to partition 0, through six buffers over
about 500 ps. The hold miss is again a lookup port into a skid buffer
register, whose clock arrives 148 ps after the reference:

.. code-block:: text

   628.4  628.4   clock network delay (propagated)
   -25.0  603.4 v input external delay
   ...
          774.4 v g_pipe[3].u_ingress.spare[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   776.8  776.8   clock network delay (propagated)
   ...
          -13.2   slack (VIOLATED)

``repair_timing`` inserted no buffer there, as on the routed top. Detailed
routing had started and was stopped, since the timing was far from met.

Two changes followed: the global route hook now puts delay cells in front of
the hold misses that ``repair_timing`` leaves (the same procedure as the
routed repair, ``flow/scripts/hold_delay.tcl``), and repairs setup once more
after the last slew repair. Their first run (``mgt-grt-13``) stopped after
43 minutes, when the delay cell was looked up:

.. code-block:: text

   [ERROR STA-0116] -buffer_cell must be a single lib cell.

With slow and fast loaded, the name matches one cell in each corner's
library, where the routed repair, at one corner, had found one. The
procedure now takes the first. The next run (``mgt-grt-14``) put three delay
cells before ``spare[16]``, which took it from -30.0 ps to +17.5 ps, and then
crashed (signal 11 in ``sta::Path::vertex``) on the next endpoint: the paths
had been found before the first edit, which freed them. The procedure now
lists the endpoint pins first. Run alone on the database of ``mgt-grt-12``
(after a detailed placement, which the hook has always done by then), it put
32 cells before 27 endpoints and left hold at +10.0 ps on the global route
estimates:

.. code-block:: text

   Hold delay: g_pipe[1].u_mask.mask_links[25]$_DFF_P_/D ends at 23.7 ps
   Hold delay: 32 cells added
   worst slack min 10.01

The global route stage has not been run again with it.

Not done
--------

* No top has been routed or signed off with the input margin or the new
  views.
* The fast and typical views were written the same way but not compared
  with flat timing.
* The cause of the 5.4 ps between the slow-corner session and sign-off was
  not found.
