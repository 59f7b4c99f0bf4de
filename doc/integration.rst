Moissac-MGT integration notes
=============================

Moissac-MGT is delivered as one hard block, ``mgt``, of 581.120 x 263.022 um.
It contains four copies of the hardened resolver partition and 28 SRAMs. You
place it with its long south edge against the cell-switch core. This note
tells you what to connect and how. The behaviour at the ports is specified in
*Moissac-MGT interface*, and the port budgets in *Moissac-MGT specification*,
Top port budgets.

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid,
so plan no routing over it. Its pins are on M5.

Clocks
------

Both clocks enter on the west edge. They need no relation to each other, and
the block has its own clock tree. Its insertion delay is in the Liberty
model.

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
   * - ``core_clk``
     - 1.1 GHz
     - 100 MHz
   * - ``link_clk``
     - 156.25 MHz, from the SerDes management clock that launches ``link_up``
     - 100 MHz

Resets
------

``core_rst_n`` and ``link_rst_n`` are active low and may change at any time.
Each is synchronized inside the block, and they need no order between them.
Bring the block up as follows:

1. Start both clocks.
2. Hold each reset low for at least three edges of every clock that
   synchronizes it. That is ``core_clk`` for ``core_rst_n``, and both
   ``link_clk`` and ``core_clk`` for ``link_rst_n``.
3. Release the resets. After ``core_rst_n`` rises the block clears its tables
   and then raises ``lookup_ready`` and ``cfg_in_ready``. Send nothing before
   they rise.
4. Write the group records and reachability rows, and the thresholds if you
   do not want their reset values.

You can reset either domain alone while the other runs. A core reset loses
every lookup in flight and any packet or reply in progress, and no result
appears from the third ``core_clk`` edge after ``core_rst_n`` falls. It also
clears the tables, and you must configure the block again afterwards. A link
reset makes every link read as down, and lookups then return
``mask_no_route`` until the links are seen up again. That takes up to three
``link_clk`` periods plus eight ``core_clk`` periods after ``link_rst_n``
rises.

Pin order
---------

The south edge carries every wide interface in the switch core's order.
Within each interface the pins run from west to east with pipe 0 first and
bit 0 first. Positions are x from the west corner of the block.

.. list-table::
   :header-rows: 1

   * - interface
     - base revision (um)
     - ECO revision (um)
   * - lookups
     - 8 to 48
     - 8 to 48
   * - masks, pipes 0 to 3
     - 56 to 330
     - 56 to 330
   * - fill levels
     - 340 to 380
     - 460 to 500
   * - link-up
     - 386 to 426
     - 386 to 426
   * - config
     - 508 to 548
     - 508 to 548

In the base revision the order is lookups, masks, fill levels, link-up,
config. The ECO revision matches the switch core's floorplan revision, which
moves its fill-level pins about 120 um east, so the order becomes lookups,
masks, link-up, fill levels, config. Both revisions have the same ports, and
only the fill pins move. Use the revision whose pin order matches the switch
core that you place.

The west edge carries ``core_clk``, ``core_rst_n``, ``link_clk``,
``link_rst_n``, ``scan_en``, ``scan_in[42:0]`` and ``scan_out[42:0]``.

The budgets assume that the switch core drives every input through a
``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF. If your drivers or
loads are weaker, time the boundary again with the hand-off views.

Configuration stream
--------------------

You configure the block through ``cfg_in`` and read its replies on
``cfg_out``. The packet formats are in *Moissac-MGT interface*, Configuration
stream. Mark the header with ``cfg_in_first`` and the last beat with
``cfg_in_last``. A single-beat packet carries both.

The block takes one packet at a time. After the last beat of a packet it holds
``cfg_in_ready`` low until the last beat of the reply has been taken. Reply
beats come at most every other cycle, with ``cfg_out_valid`` low for one cycle
after each beat is taken. Send a packet, wait for its reply, and then send the
next. A write is seen by every lookup accepted after the reply's last beat.
The reply is therefore your confirmation that the write is in force on all
four pipes. You may hold ``cfg_out_ready`` low, but the block takes no new
packet until you accept the reply.

.. list-table::
   :header-rows: 1

   * - operation
     - cost to the lookups
   * - group write or read
     - one cycle of one bank, seen as a bank conflict
   * - threshold write or read
     - none
   * - row write
     - one lookup slot on every pipe
   * - row read-back
     - one lookup slot on the named pipe

When a link fails, rewrite the row of every device that the failure affects,
one row-write packet per device. When its reply arrives, all twenty copies
of that row hold the new contents.

A malformed packet has no effect and no reply. Give your driver a time-out
for each reply, longer than the bound on a reply's start in *Moissac-MGT
interface*, Configuration stream, and start again with a beat that carries
``cfg_in_first``.
After a core reset, send again every packet whose reply did not arrive in
full.

Scan
----

The block has 43 scan chains. Hold ``scan_en`` low in functional mode. For
shift, drive ``scan_en`` high and run both clocks at 100 MHz. The
``link_clk`` chain shifts on ``link_clk``.

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chain
     - clock
   * - ``[9*p + c]``, ``p`` = 0 to 3, ``c`` = 0 to 8
     - chain ``c`` of partition ``u_partition<p>``
     - ``core_clk``
   * - ``[41:36]``
     - the top's ``core_clk`` flops
     - ``core_clk``
   * - ``[42]``
     - the top's ``link_clk`` flops
     - ``link_clk``

Each chain holds at most about 600 flops. The exact lengths come from scan
insertion and are given with the netlist.

Power
-----

The block is fed from a bump array above it, with each rail's bumps 50 um
apart, and it distributes power on M8 and M9. Each bump is expected over the
crossing of its rail's M9 and M8 straps, at the points listed in
``signoff/mgt.bumps.toml``. Its static IR drop is held to
3% per rail from the bumps inward, which is 2.5% in the top and 0.5% inside
each partition. The drop up to the bumps is yours to budget.

For power analysis the SRAMs draw 86 mW at full rate (estimate), which is
3.5 mW for each of the 20 reachability copies and 2 mW for each of the eight
group table banks. With the activity of the testbench's workload run, the
routed block draws 242.4 mW in all (sign-off run ``mgt-signoff-8``), an
estimate because of the SRAM models.

ECO revision
------------

The ECO revision has the same ports, RTL, partitions and clock tree as the
base revision, and you connect it in the same way. Only the fill pins and two
port budgets differ.

The fill pins keep their order and pitch and move 120 um east. They run
``fill_index[0]`` to ``fill_index[2]``, ``fill_level[0]`` to
``fill_level[127]`` and then ``fill_valid``, 132 pins at a pitch of 0.303 um
on M5. The positions are pin centres from the west corner.

.. list-table::
   :header-rows: 1

   * - pin
     - base revision (um)
     - ECO revision (um)
   * - ``fill_index[0]``, the first
     - 340.15
     - 460.15
   * - ``fill_valid``, the last
     - 379.85
     - 499.85

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - ECO revision
   * - ``mask_valid``, ``mask_links``, ``mask_tag``, ``mask_no_route``
       (output)
     - 45% (409 ps)
     - 55% (500 ps)
   * - ``fill_valid``, ``fill_index``, ``fill_level`` (input)
     - 40% (364 ps)
     - 50% (455 ps)

Every other budget, the drivers and loads at the ports and the scan shift
mode are the same in both revisions.

``make mgt-eco`` builds the ECO revision of the top from the base's routed
database into the variant ``eco``, and ``make resolver_partition-eco`` names
the partition's base database as its ECO revision, since the partition does
not change. Each level's ECO revision has a sign-off configuration of its own
(``signoff/mgt_eco.toml`` and ``signoff/resolver_partition_eco.toml``, run by
``make signoff-mgt-eco`` and ``make signoff-resolver_partition-eco``). It
holds the ECO database to the base's limits with the two budgets above,
compares it with the base's final database, and proves it equivalent to the
frozen design's synthesized netlist. For the top the comparison keeps the
ports, the clock tree, the logic, the placement of every cell of the base and
the outline. ``make check-eco-size`` then holds the cells that each ECO adds
or moves to 2% of the level's instances.

Hand-off views
--------------

``make views`` writes the views of both levels and both revisions into
``build/views/REVISION/LEVEL`` (``base`` and ``eco``; ``mgt`` and
``resolver_partition``). ``make signoff`` ends with it.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout of the level; the top's holds its partitions. The SRAMs are
       abstract models with no layout, and their area is empty.
   * - LEF
     - outline, pins and obstructions of the level
   * - Liberty
     - timing model of the level at the slow, typical and fast corners, each
       written in a session of its own
   * - netlist
     - Verilog of the level after routing
   * - SPEF
     - parasitics of the level for each corner, from the flow's extraction of
       the final database. ASAP7 has one set of extraction rules, so the
       three files hold the same parasitics.
   * - SDC
     - constraints of each mode (``func``, ``shift``); the top's ECO revision
       adds ``mgt_eco.func.sdc``, which reads the base's and tightens the mask
       and fill-level budgets

The partition's ECO revision is its base database, so its two view folders
hold the same files.

The SRAM models have one typical corner only. Every timing figure through an
SRAM, and every figure in the Liberty model that depends on one, is therefore
an estimate.

Each input of a Liberty model has one setup and one hold value. Setup is taken
at the level's input slew budget and hold at no slew, which bounds both for
any slew up to the budget, and every data input carries the budget as its
transition limit. The budget is 100 ps in the partition's model and 200 ps in
the top's, and you must keep the slew at each input of the block within it. In
the flat timing of ``flat-7``, seven of the partitions' ``link_live`` inputs
saw 116.5 ps, over the partition's limit.

Status
------

Nothing here is signed off as a release. In the base revision the partition
passes sign-off and the top does not: its last clean build misses setup by
12.4 ps on one path, hold by 1.2 ps on two, and port-register skew by
14.4 ps at SS (``mgt-signoff-8``). The partition's ECO revision passes its own sign-off. No
sign-off of the top's ECO revision has passed. The repository's status table gives
each figure with its run.
