Clock trim on the routed top
============================

This record covers the runs from commit ``69c9b72`` to the commit that adds
it. Figures are those read from each run's logs and sign-off reports.

Causes of the top's port-register skew
--------------------------------------

``mgt-signoff-6`` read 87.8 ps of port-register skew against 45.45 ps. Probes
on its databases (scripts not part of the project) read the clock arrival at
every top register at the slow corner three ways: on the clock tree database
with the placement estimate that the tree stage uses, on the global-route
database with the global-route estimate, and on the final database with
sign-off's own parasitics.

- The placement estimate read the top's registers within 6 ps of sign-off on
  average (mean 630 ps against 645 ps) and most leaves within 10 ps. It
  missed the clock gates' feed net of pipes 0 and 1 (``net13876``, driven by
  ``wire13884``): the router took it 280 um round the bank row, south under
  the banks and back, where the estimate saw 155 um straight. That net took
  130 ps routed against 62 ps estimated, and the mask registers of pipes 0
  and 1 came 46 and 73 ps after the mean. Its source sits in the 10 um gap
  between banks 0 and 1, which the leaf reach bound's sibling buffer
  (``wire13866_east``) had lengthened.
- The global-route estimate read every stage of the top's tree slower than
  sign-off (the root buffer's input 277 ps against 208 ps, a leaf's input
  728 ps against 593 ps), and the top's registers 120 ps late in all. The
  partition balance on the global routes delayed the partitions by five
  stages to match it, so that routed, the partitions' registers came 81 ps
  after the top's (726 ps against 645 ps).
- Pipe 2's mask registers spread from 591 to 728 ps under one clock gate:
  ``clkbuf_2_3_0`` of its result clock drove nine leaf buffers over 68 fF,
  and the farthest saw 160 ps of wire and 347 ps of slew (five of the six
  slew misses of ``mgt-signoff-6``).

The cause is the same in all three: the tree is built and balanced on
estimates, and the routed clock differs from them by more than the skew
allowed. The fix is a trim on the routed database, on the flow's own
extraction, as a stage of the top's route (``flow/mgt/clock_trim.tcl``).

Trials on ``mgt-route-6``
-------------------------

Each trial ran on a copy of ``mgt-route-6``'s routed database, at 8 threads.

- ``mgt-trim-1``: leaves earlier than the mean delayed by stages ahead of
  their driver, six rounds. The leaves went from 557 to 723 ps to 592 to
  723 ps, with 380 buffers; the late leaves could not move. Stopped by hand
  in its detailed route.
- ``mgt-trim-2``: the tree builder's nearest delay buffer above each late
  leaf taken out as well. Shared delay buffers sent about a hundred leaves
  early, the stages brought them back, and the rounds swung (leaves down to
  487 ps in one round); 515 buffers, leaves 600 to 692 ps at the end. Stopped
  by hand.
- ``mgt-trim-3``: a delay buffer is taken out only where the leaves below it
  are late on average, and the target rises to the latest leaf less 30 ps.
  Pipe 2's late leaves, which have no delay buffer above them, held the
  latest leaf at 721 to 733 ps, and 1,295 buffers went in. Stopped by hand.
- ``mgt-trim-4``: the structure step alone: ``clkbuf_2_3_0`` of pipe 2's
  result clock to ``BUFx12f`` and ``wire13884`` to ``BUFx24`` for slew, and a
  buffer beside the far loads of three nets with more than 60 ps of wire
  (``net13876``, with both loads far, was left). Its incremental route of
  110 nets took 11 minutes for the first pass (961 violations) and stopped in
  the second with ``DRT-1231`` on ``g_pipe[1].u_mask.mask_links[21]``'s scan
  enable pin.
- ``mgt-trim-5``: structure and balance in one session (``make VARIANT=trim3
  mgt-clock-trim``). The rounds ended with the leaves from 646.8 to 696.7 ps
  about a mean of 663.7 ps and the partitions at 660.5 to 677.3 ps; 856
  buffers added, 14 taken out (delay buffers 5, 7, 9, 15, 16, 17, 19 and 20
  and six partition stages). The route of 7,175 nets (the new cells' and
  their neighbours') stopped after 33 minutes with ``DRT-1231`` on
  ``u_quantizer.level_values[51]``'s scan enable pin; the second try, with a
  free site beside each new cell, is recorded below.
  The second try's route took 60 minutes at 8 threads beside another
  level's flow (17,125 violations after the first pass, 0 after the ninth),
  and its session wrote the trimmed database, then stopped with ``invalid
  command name "wire"`` at line 478 of a script of 477 lines. OpenROAD reads
  its main script as it runs it: the script had been edited during the run
  (the hold repair was added), and the session went on at its old offset in
  the new text, in the middle of a comment. The database was complete (853
  trim buffers, fill placed, every net routed). No script of a running flow
  session is edited since.
