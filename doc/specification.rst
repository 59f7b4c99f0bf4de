Moissac-MGT specification
=========================

Moissac-MGT is the multicast group table and link resolver of a 128-link
fabric element, built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V,
100 C). Four ingress pipes send lookups. For each lookup the block reads the
group's record of up to seven destination devices from a banked group table,
resolves every device to one live, least-loaded output link, and returns the OR
of those links as a 128-bit mask with the cell tag and a no-route flag.

What you see at the ports is specified in *Moissac-MGT interface*, which is
the reference for verification. This document describes how the design
produces that behaviour and how it is laid out, timed, powered and tested.
Figures marked (estimate) rest on cell-count estimates, on the abstract SRAM
models, or on placement that has not been run yet.

Levels and instances
--------------------

The design has two levels. The resolver partition is hardened once and placed
four times, one copy per pipe. Each partition holds five resolvers, and each
resolver has its own copy of the reachability table.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells at first synthesis
     - cells planned (estimate)
     - memories
   * - top
     - ``mgt``
     - 1
     - 9,891 of its own
     - 13,000
     - 8 ``fakeram_256x64`` (group table banks)
   * - partition
     - ``resolver_partition``
     - ``u_partition0`` to ``u_partition3``
     - 21,527 each
     - 24,000 each
     - 5 ``fakeram_256x128`` (reachability copies)

At first synthesis the design holds about 96,000 cells, against about 109,000
planned, and 28 SRAMs. These counts leave out the SRAMs and come before scan,
the clock tree and repair.

Resolvers per partition
~~~~~~~~~~~~~~~~~~~~~~~

``RESOLVERS`` is a parameter of ``resolver_partition``. Its value of 5 comes
from the package ``mgt_pkg``, and the top passes no override and counts passes
with the package value. The value was chosen from a first synthesis of the
partition with each accepted number of resolvers. The partition sizes follow
from the outline rule in `Die and partitions`_.

.. list-table::
   :header-rows: 1

   * - ``RESOLVERS``
     - cells
     - cell area (um2)
     - partition at 46% (estimate)
   * - 3
     - 14,048
     - 1,895
     - 82 x 178 um
   * - 4
     - 17,154
     - 2,326
     - 106 x 178 um
   * - 5
     - 21,527
     - 2,863
     - 131 x 178 um

Five comes nearest the estimate of 24,000 cells, and it is the only value that
keeps the planned outline. Four partitions of 106 um would make a die about
461 um wide, 1.8:1, which no longer reaches the south-edge pin map (see `Pin
map`_). Three resolvers are also excluded by latency (see `Latency`_). The
partition RTL still builds with 3 and 4.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - domain contents
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - every flop except the link-up capture
   * - ``link_clk``
     - 6.4 ns (156.25 MHz), asynchronous to ``core_clk``
     - 10 ns
     - the 128 capture flops of ``link_up`` and the link reset's synchronizer

Every clock carries 27 ps of setup and 8 ps of hold uncertainty in every mode.
The two modes are functional (``func``) and scan shift (``shift``). In
``func`` the ``scan_en`` pin is low and scan capture runs at speed. In
``shift`` it is high. Clock gates are instances of the ``clock_gate`` wrapper
(``ICGx2_ASAP7_75t_R``) with the test enable tied to the level's ``scan_en``,
so every gated flop shifts.

Each reset pin is active low and asynchronous at the pin. It is synchronized
by two flops in each domain that it acts on and then used as a synchronous,
active-high reset, because no ASAP7 scan flop has an asynchronous reset.
``core_rst_n`` acts in ``core_clk``. ``link_rst_n`` is synchronized into both
domains. Only control state is reset: valid bits, counters, state machines,
thresholds, levels and the live mask. Wide data registers are not reset.

No port accepts a transfer while the logic behind it is in reset.
``lookup_ready`` and ``cfg_in_ready`` are gated with the output of the
internal reset flop and fall in the same cycle as the internal reset
rises, at the second edge after ``core_rst_n`` falls. The result outputs
``mask_valid`` and ``cfg_out_valid`` are registers that the internal reset
clears, so they fall one edge later, at the third.

When a core reset ends, an init sequence of 256 cycles clears all eight banks
in the top and every reachability copy in the partitions. Each partition
writes zero rows at addresses 0 to 255 in step with the top. The ready outputs
rise only after the init.

A reset of one domain leaves the other running. During a link reset the core
keeps accepting lookups and configuration, and the live register reads every
link as down. Lookups then return ``no_route``. During a core reset the link-up
capture flops keep sampling.

Units
-----

SRAMs, clock gates and synchronizers sit behind wrappers: ``group_bank``
(``fakeram_256x64``), ``reach_ram`` (``fakeram_256x128``), ``clock_gate`` and
``sync_bit`` (two flops, top only). An SRAM's read data is valid in the cycle
after the edge that latched its address, and it is captured at once. No SRAM
is read and written in the same cycle.

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
     - placed
   * - lookup ingress, one per pipe
     - two-entry skid buffer, ready and backlog registers, token insertion
     - at the lookup pins
   * - request crossbar
     - eight round-robin bank arbiters, each over pipes 0 to 3 and the config
       port
     - by the banks
   * - group table banks
     - eight ``group_bank`` instances, selected by group ID bits ``[2:0]``,
       row by bits ``[10:3]``
     - bank row
   * - stage-2 registers, one per pipe
     - valid, kind, ``hash[6:0]``, tag and bank of the slot being read
     - by the banks
   * - return crossbar, one per pipe
     - selects its bank's read data into the return register, which drives
       the partition's ``req_`` ports
     - by the banks, with the return register under its partition's pins
   * - load quantizer
     - compares each fill update with ``T1`` to ``T3`` and drives ``level_``
       from an output register for each partition
     - by the fill pins, with each output register under its partition's pins
   * - link-status synchronizer
     - capture flops in ``link_clk``, one ``sync_bit`` per link, a live
       register for each partition
     - by the link-up pins, with each live register under its partition's
       pins
   * - config decoder
     - packet framing, group and threshold access, row writes and read-backs,
       a ``row_`` bus register for each partition, init sequencer
     - east end, with each ``row_`` register under its partition's pins
   * - mask output stage
     - one mask register per pipe
     - at the mask pins
   * - reset synchronizers
     - one ``reset_sync`` (a ``sync_bit``) for each reset in each domain that
       it acts on. ``u_core_reset`` takes ``core_rst_n`` to every
       ``core_clk`` unit but the config decoder, which has
       ``u_config_reset`` of its own, and the two can assert and release a
       cycle apart. ``u_link_reset`` and ``u_link_reset_core`` take
       ``link_rst_n`` into ``link_clk`` and ``core_clk``.
     - ``u_config_reset`` at the east end, beside the decoder, and the others
       at the west edge

The registers that drive the three broadcasts (``level_``, ``link_live`` and
``row_``) are built once for each partition. The four copies of a register
share their input, enable, reset and clock, so they hold the same value after
every edge, and each copy drives only its own partition's pins. The partition's
budgets for these ports leave the top 460, 450 and 545 ps, which is no margin
for one register driving up to 589 um of strip to the farthest partition, and
such paths missed setup at global route and in flat timing. A copy under the
pins leaves the long wire on its input side, which has the whole period (see
`Partition port budgets`_).

``row_address`` and ``row_resolver`` are registered copies of the decoder's
header bits ``[7:0]`` and ``[12:10]``, loaded on the header's gated clock
whenever the header loads. No logic inside the top reads a copy, and the
decoder reads only its own header register. Every copy, and the header
register, is written in an ``always_ff`` process with the ``keep`` attribute,
because synthesis would otherwise merge registers that have the same inputs.
The attribute must sit on the process, since ``read_slang`` gives a variable's
attribute to the wire and not to the flop.

.. list-table:: Partition units
   :header-rows: 1

   * - unit
     - function
   * - input and output registers
     - every input is registered at the partition's edge and every output
       comes from a register
   * - request queue and pass sequencer
     - three entries, one pass per cycle
   * - level mirror
     - 256 flops holding the 2-bit level of every link, loaded by enable in
       slices of 16 links (no clock gate, because a gate's enable from the
       ``level_`` ports missed setup at the gate)
   * - live register
     - the live mask as received from the top
   * - resolvers
     - five, each with its own ``reach_ram``
   * - merge
     - ORs the resolvers' picks, with an accumulator for two-pass groups
   * - row staging, write and read-back
     - one staged 128-bit row and its address, the init writer

Lookup pipeline
---------------

A lookup is accepted at edge 1. The table gives the edge at which each
register of its path loads, for a one-pass group with nothing ahead of it.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 1
     - skid buffer entry at the lookup pins
     - top
   * - 2
     - bank address latch, after arbitration and the request crossbar, and
       the pipe's stage-2 register
     - top
   * - 3
     - return register of the pipe (``req_valid``, ``req_kind``,
       ``req_count``, ``req_devices``, ``req_hash``, ``req_tag``)
     - top
   * - 4
     - partition queue head, bypassed when the queue is empty
     - partition
   * - 5
     - reachability SRAM address latch. The pass sequencer sends member
       ``r + 5*pass`` to resolver ``r``
     - partition
   * - 6
     - row AND live, with the live mask and levels sampled, and one
       candidate mask per level
     - partition
   * - 7
     - lowest occupied level and its candidate mask
     - partition
   * - 8
     - wrapped first-set pick from ``hash[6:0]``, one-hot
     - partition
   * - 9
     - merge of the resolvers' picks into the partition's ``mask_`` output
       register
     - partition
   * - 10
     - mask register at the mask pins
     - top

The switch core samples the mask at edge 11. A group of up to five members
takes one pass through the five resolvers, and a group of six or seven takes
two. A two-pass group runs its passes through the resolvers in consecutive
cycles. The merge holds the first pass's OR in an accumulator and presents the
result one cycle after a one-pass group would. Each resolver stage is 128 bits
wide and shallow: an AND and a 2-bit compare per link, four 128-input ORs, and
a wrapped priority pick built as a parallel prefix.

A resolver whose member index is at or above the count stays idle. A count of
0 still takes one slot and gives an empty mask with ``no_route``.
``no_route`` is also set when any member below the count has an empty
``row & live``.

Latency
-------

Latency runs from the accepting edge to the edge at which the switch core
samples the mask. With nothing ahead of it, a one-pass group takes 10 cycles
and a two-pass group 11.

A lookup can also wait in the partition queue behind the extra passes of
earlier groups. The ingress learns a group's count only when the group is in
the return register. For a lookup accepted at edge 1 and issued at once, that
is the cycle after edge 3. The ready register loads from that count at edge 4
and first acts on the acceptance at edge 5. The lookups accepted at edges 2, 3
and 4 are therefore taken before the count is known. This number, D, is 3.
It would be 2 only if ``lookup_ready`` were a combinational function of the
return register, but it is a registered output.

With five resolvers each of those three lookups adds at most one extra pass,
so a lookup waits at most 3 cycles without bank conflicts. The worst latency
is 13 for a one-pass group and 14 for a two-pass group, which are exactly the
limits. There is no spare register. A register added before the return
register raises D, and one added after it raises the nominal latency. Either
breaks a limit.

Three resolvers are excluded for this reason. Seven devices then take three
passes, and each lookup taken before its count is known can add two cycles.
After two seven-device groups accepted on consecutive edges, the next group
waits four cycles. A one-pass group then takes 14 and a two-pass group 15.

Ingress flow control
--------------------

The ingress pays for every extra pass at the pins by lowering
``lookup_ready``. This keeps the partition queue short and the latency
bounded.

A slot is the cycle in which the ingress issues its skid head, or a token, to
the bank arbiters. A lookup issued in slot ``k`` has its bank address latched
at edge ``k+1``, sits in the stage-2 register in cycle ``k+1``, and is in the
return register in cycle ``k+2``. The number of passes of a slot is 0 when it
is empty, 1 for a token or a lookup with a count up to 5, and 2 for a count of
6 or 7.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - contents
   * - ``backlog``
     - 3 bits, saturating at 0
     - the queue wait that a slot now entering the return register would see
   * - ready
     - 1 bit
     - drives ``lookup_ready``
   * - skid buffer
     - 2 entries
     - accepted lookups not yet issued

The backlog and ready registers are loaded every cycle:

.. code-block:: text

   backlog_next  = max(0, backlog + passes(return register) - 1)
   ready_next    = (backlog_next <= empty_count) and skid_space_ok
                   and not token_pending and init_done and not reset
   empty_count   = (stage-2 register empty)
                 + (no issue in this cycle)
                 + (ready low and skid empty after this cycle
                    and no token issued next cycle)
   skid_space_ok = (skid occupancy - issue in this cycle + ready) <= 1

The rule works because at most three slots lie between the known backlog and a
lookup accepted on the strength of the new ready value. Each of them is either
a lookup whose count is not yet known, which adds at most one cycle of wait, or
an empty slot, which takes one away. A lookup is admitted only when the known
backlog is no larger than the number of those slots known to be empty. Its
wait is then at most the number of unknown lookups ahead of it, which is
three. A stream of one-pass groups keeps the backlog at zero and ready high,
so each pipe takes one lookup per cycle. A stream of two-pass groups raises
the backlog by one per group, and the rule admits one every two cycles, which
is the partition's rate.

Without bank conflicts or configuration traffic, each pipe therefore takes one
lookup per cycle for groups of up to five devices, and one every two cycles
for groups of six or seven. With groups of up to five, the four pipes take
4.4 billion lookups/s at 1.1 GHz.

Row writes and read-backs take slots of their own as tokens. The config
decoder asks an ingress for a token, on all four pipes for a row write and on
the named pipe for a read-back. While a token is pending the ingress holds
ready low. Once the skid is empty and no lookup is arriving, it issues the
token in the next slot. The token makes no bank access. It rides the stage-2
and return registers with its kind and reaches the partition as ``req_kind``
1 (row write) or 2 (read-back), and the ingress then acknowledges it to the
decoder. Because ready drops before the slot is made, the token always goes
behind the lookups already accepted, and no accepted lookup waits for a
token.

Each bank has a round-robin arbiter over five requesters, the four pipes and
the config port. A pipe's skid head requests the bank given by group ID bits
``[2:0]``, and the grant acts on the skid within the same cycle. A loser holds
its head, which lowers ``lookup_ready`` through ``skid_space_ok``. The config
port uses the banks for group writes, group reads and the init clear, and the
pipes see each of these as a bank conflict.

Partition queue
---------------

The queue has three entries, one for each of the D = 3 slots that the
ingress takes before it knows a count. A simulation assertion fires if it ever
overflows. Its head register is bypassed when the queue is empty. The pass
sequencer takes one pass per cycle from the head. A two-pass group holds the
head for two consecutive cycles. A token takes one cycle and produces no mask.

Three entries are enough because a push never finds more than two entries
left after that cycle's pop. The ingress admits a lookup only when the known
backlog is no larger than the number of empty slots among the three slots
before it (see `Ingress flow control`_). That backlog is worked off by the
time the lookup is pushed, so only those three slots can still be queued. When
all three are occupied the backlog was zero, and the oldest of them reached
the head at once. With at most two passes it has been popped before the cycle
of the push. Otherwise at least one of the three slots is empty, which again
leaves at most two. A fourth entry would never be loaded.

Row writes and read-backs
-------------------------

A row is written as two 64-bit halves, because ``fakeram_256x128`` has no
write mask and a half write would lose the other half. The config decoder
sends the low half and then the high half on the ``row_`` bus to all four
partitions (``row_valid``, ``row_write`` high, ``row_address``, ``row_half``,
``row_data``). Each partition stages both halves and the address. The decoder
then asks for a token on every pipe. When the token reaches a partition's
resolvers, the partition writes the staged row into every copy at the staged
address and pulses ``row_write_done`` for one cycle. A lone half is never
written, and an assertion fires if a token finds the row incomplete. The
decoder waits for all four ``row_write_done`` pulses before it replies and
before it sends the next row. A token can be held back by two-pass groups in
its own pipe, and this wait keeps the next row's first half from overwriting
the single staging register before that token arrives.

A read-back sends one ``row_valid`` beat with ``row_write`` low, carrying
``row_address`` and ``row_resolver``, to all partitions. The decoder asks for
a token on the named pipe only. The token reads the copy given by the last
``row_valid`` beat, and the partition returns two cycles of ``row_read_valid``
with ``row_read_data``, links 63 to 0 first. A resolver number of ``RESOLVERS``
(5) or more returns zeros. The decoder captures both beats and replies.

Each partition's ``row_write_done``, ``row_read_valid`` and
``row_read_data`` are registered in the top under that partition and reach
the decoder one cycle later. The decoder stands at the east end, up to 589 um
from a partition's pins, and the partition's budget for these outputs leaves
the top 505 ps, which the wire and the decoder's own logic exceeded by up to
103 ps in the flat timing of ``mgt-route-4``. The register under the pins
leaves the long wire a whole period. A reply therefore leaves the decoder one
cycle later than it would without it, and nothing else changes.

Because a token is one slot of its pipe's stream, a row write is ordered
against that pipe's lookups, and it can never fall between the two passes of
one group.

Configuration decoder
---------------------

The decoder sits at the east end and handles one packet at a time. Opcodes,
beat formats and reply formats are given in *Moissac-MGT interface*,
Configuration stream. Every packet and reply is framed by a first and a last
flag (``cfg_in_first`` and ``cfg_in_last``, ``cfg_out_first`` and
``cfg_out_last``). ``cfg_in_ready`` is low from the last beat of a packet
until the last beat of its reply has been taken.

A reply has one idle cycle between its beats. Each beat is loaded into
``cfg_out_data`` only in the cycle after the previous one has been taken, so
that ``cfg_out_ready`` reaches a few control flops and not the 64-bit data
register. A three-beat reply therefore takes at least five cycles.

Group writes and reads take one arbitrated bank cycle. Threshold writes and
reads use the registers ``T1`` to ``T3`` in the quantizer. Row writes and
read-backs go as described above.

The time from a packet's last beat to the start of its reply follows from
these steps. Counting from the edge L that takes the last beat, the decoder
executes the packet in cycle L+1, and a threshold access replies at edge L+2.
A group access asks for its bank from cycle L+2. The arbiter can serve all
four pipes first, so a group write replies by L+7 and a group read, which
captures the record a cycle later, by L+8.

A row write or read-back asks for a token on each pipe that it concerns in
cycle L+2, and the ingress sees the token pending from cycle L+3. Its ready
register can still accept lookups at edges L+3 and L+4, so the skid can hold
two lookups when ready falls. The config port makes no bank request while a
row operation is open, so each of these lookups waits behind at most the other
three pipes, and the second is issued by cycle L+10. The token takes slot L+11
and is in the return register in cycle L+13. The empty slots of the wait have
drained the queue, so only the second pass of a two-pass group can be ahead of
the token, which reaches the queue head by cycle L+15. A row write's
``row_write_done`` reaches the decoder through its reply register in cycle
L+17, and the reply starts at L+18. A read-back's two beats reach the decoder
in cycles L+18 and L+19, and the reply starts at L+20, which is the bound
given in *Moissac-MGT interface*, Configuration stream.

A malformed packet has no effect and no reply. After a malformed packet, and
after a core reset, the decoder drops beats until one carries ``cfg_in_first``.
A packet cut by a core reset is lost whole, because its remaining beats
cannot be told from the start of a packet without the first flag.

Level and live-mask broadcasts
------------------------------

The level of every link is held in each partition, in the partition's level
mirror. The top sends only the 16 new levels of each update, and the broadcast
takes about 36 wires (valid, index and 32 level bits) instead of 256.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - ``f``
     - fill input registers
   * - ``f+1``
     - quantizer output: 16 levels, the index and valid, in one register for
       each partition, which drives that partition's ``level_``
   * - ``f+2``
     - level mirror of each partition, which is the partition's input
       register for ``level_``

Stage 6 of a pass that loads at edge ``x`` uses the mirror as loaded at edge
``x-1`` or earlier, so an update at ``f`` is used by passes sampled at
``f+3`` or later. The levels and the live mask are sampled once per pass, at
stage 6, and later stages use only that sample. No register may be added on
this path, because the sampling rule at the ports would change.

``link_up`` is registered at its pins in ``link_clk`` (128 capture flops,
reset by the link reset synchronized into ``link_clk``). Each bit then passes
its own ``sync_bit`` into ``core_clk``. A core register follows, one for each
partition, which forces every bit to 0 while the ``core_clk`` copy of the link
reset is asserted and drives that partition's ``link_live``. Each partition
registers ``link_live`` at its edge before stage 6 uses it. The bits are
synchronized one by one, which is correct because every link's state is
independent of the others.

A change of ``link_up`` reaches the passes within two ``link_clk`` periods
plus eight ``core_clk`` periods. A rise of ``link_rst_n`` takes one
``link_clk`` period longer, three plus eight, because the capture flops stay
in reset until the ``link_clk`` synchronizer releases them, and only then
sample ``link_up`` again.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The die is a rectangle of 2.21:1 whose long south edge abuts the cell-switch
core. The four partitions stand side by side along the north, 12 um apart,
with partition ``p`` as near the mask pins of pipe ``p`` as the pin order
allows. The south strip below them holds all of the top's logic and the group
table banks.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - partition core
     - 133.704 x 183.870 um
     - (1.4 x synthesized cell area + SRAM area) / 0.46 = 24,538 um2, with
       3,046 um2 of cells from the synthesis of the routed partition and five
       SRAMs of 1,404.5 um2. The height is set by the SRAM columns and the
       south strip (see `Partition floorplan`_).
   * - partition
     - 135.704 x 185.870 um
     - core plus 1 um on each side
   * - south strip
     - full width, 76 um tall
     - track count at the bank row, see `Strip height`_
   * - die width
     - 581.120 um
     - 4 x 135.704 um + 3 x 12 um channels + 1.152 um at each side
   * - die height
     - 263.022 um
     - 185.870 um + 76 um + 1.152 um at the north edge

The factor 1.4 allows for scan, the clock tree and repair growing the
synthesized area. On the first five-resolver partition these grew it by a
factor of 1.31 up to global routing, and the factor of 1.2 planned at first
left that partition at 47.8% (run grt-5). The utilization of 46% counts cells
with taps, excluding fill and decap, plus SRAMs, over the core, and it is
judged at the routed database within one point.

The outline was fixed at RTL freeze from the routed partition of ``route-8``
(45.1% utilization) and the routed top of ``mgt-route-4``, whose core stands
0.54 um inside its die. The flow takes both as fixed figures, so that a later
change of the logic moves neither the partition nor the top's floorplan.

The partition's height is chosen to hold the top at 2.2:1. A partition of the
same area in the first strip of 20 rows would be 141 um wide, and four of them
would widen the die to 603 um (2.36:1).

Partition floorplan
~~~~~~~~~~~~~~~~~~~

``fakeram_256x128`` is 16.72 x 84 um with all its pins on one long edge on
M4, and it blocks M1 to M4. Four of the five copies stand in two columns of
two along the west and east edges of the core, with their pins facing the
centre, and the west column is mirrored. Resolvers 0 and 1 use the west
column, south and north, and resolvers 2 and 3 the east column, north and
south. The fifth copy, for resolver 4, stands upright between the columns in
the north half, level with the upper copies and unmirrored, so that its pins
face west. Each resolver is placed beside its copy's pins.

The columns and the south strip set the core's height. Two copies take 168 um,
10 rows (2.7 um) separate them, and a strip of 48 rows (12.96 um) runs along
the south edge under the columns. In whole rows of 0.27 um this is 183.87 um,
and the width follows from the core area.

The channel between the columns is 133.7 - 2 x 16.72 = 100.3 um wide. In the
north half the fifth copy takes 16.7 um of it and leaves 83.6 um. The pins of
resolvers 1 and 4 face the part west of the fifth copy, and those of resolver
2 the part east of it, so the fifth copy stands with two thirds of the free
width (about 55 um) to its west and one third (about 28 um) to its east. The
south half of the channel is open for its full width. The queue, the merge,
the level mirror and the input and output registers sit there and in the
strip, along the south edge.

All 544 ports of the partition sit on its south edge on M5, which has about
2,700 tracks. From west to east they run scan, requests, masks, clock and
reset, rows, levels and the live mask, so that the masks leave near the middle
of the edge.

Strip height
~~~~~~~~~~~~

``fakeram_256x64`` is 16.72 x 42 um with its pins on one long edge on M4. The
eight banks stand in a row in the north part of the strip, centred under
partitions 1 and 2, with a pin-access channel on each bank's pin side. The
banks stand 27 um apart, five pitches of the strip's M5 supply columns, so
that the rows in each 10.28 um channel between banks are crossed by a column
pair near either end. The row spans about x = 192 to 398 um. Over a bank the
top can route east to west on M6 only, because the bank blocks M1 to M4 and
the partitions own M1 to M6 above the strip. The band below the banks carries
the other east-west nets on M2, M4 and M6.

The height comes from a north-south cut through a bank near the middle of the
row. The nets that cross it are counted as an upper bound: each pipe's request
and return is counted whole, and so are the masks of pipes 2 and 3, whose
partitions do not stand above their mask pins. The copies of the broadcast
registers do not change the count, because each broadcast bit still crosses
the cut on one net, from its source to the copies beyond it.

.. list-table::
   :header-rows: 1

   * - nets crossing the cut
     - wires
   * - level broadcast (valid, index, 16 levels)
     - 36
   * - live mask
     - 128
   * - requests, 4 pipes (valid, group, ``hash[6:0]``, tag, grant, passes)
     - 116
   * - returns, 4 pipes (the ``req_`` bus)
     - 308
   * - row bus to partitions 0 and 1
     - 78
   * - read-back data and ``row_write_done`` from partitions 0 and 1
     - 132
   * - config port to the banks with its read data, tokens and init
     - 150
   * - masks of pipes 2 and 3 (valid, links, tag, no-route)
     - 276
   * - total
     - 1,224

The usable tracks are counted from the pitches of the ASAP7 technology LEF
(M2 0.036 um, M4 0.048 um, M6 0.064 um). In the band the standard-cell rows
take three quarters of M2 for pins, and the band's own logic and the power
grid's vias take half of M4 and M6. Over a bank the grid's straps to the
bank's supply pins take a quarter of M6.

.. list-table::
   :header-rows: 1

   * - region
     - layer
     - tracks
     - usable share (estimate)
     - usable tracks
   * - over a bank, 42 um
     - M6
     - 656
     - 75%
     - 492
   * - band, 30 um
     - M2
     - 833
     - 25%
     - 208
   * - band, 30 um
     - M4
     - 625
     - 50%
     - 312
   * - band, 30 um
     - M6
     - 469
     - 50%
     - 234
   * - total
     -
     -
     -
     - 1,246

A band of 30 um is the smallest whole figure that carries the 1,224 nets. With
2 um kept clear above and below the bank row, the strip is 30 + 42 + 4 =
76 um tall. The top's 13,000 cells fill only a small part of the strip, and
its height is set by routing, not by area.

Pin map
~~~~~~~

The south edge carries every wide interface in the switch core's order,
taken from its port list. Within each interface the pins follow the port
list, pipe 0 first and bit 0 first, from west to east. Pins are on M5, and
positions are x from the west corner, refined by the pin script.

.. list-table::
   :header-rows: 1

   * - interface
     - base revision (um)
     - after the ECO (um)
     - pins
   * - lookups
     - 8 to 48
     - 8 to 48
     - 132
   * - masks, pipes 0 to 3, about 68 um each
     - 56 to 330
     - 56 to 330
     - 552
   * - fill levels
     - 340 to 380
     - 460 to 500
     - 132
   * - link-up
     - 386 to 426
     - 386 to 426
     - 128
   * - free
     - 460 to 500
     - 340 to 380
     -
   * - config
     - 508 to 548
     - 508 to 548
     - 136

The west edge carries ``core_clk``, ``core_rst_n``, ``link_clk``,
``link_rst_n``, ``scan_en``, ``scan_in[42:0]`` and ``scan_out[42:0]``. Port
registers fill the rows along the south edge under their pins. The fill input
registers are the exception. They are placed between the base and the ECO fill
pin spans, so that both revisions reach them. The quantizer sits by the fill
pins, the synchronizers by the link-up pins and the config decoder at the east
end. Every register that drives a partition input (the copies of the
broadcast registers and each pipe's return register) or captures a partition's
row reply is placed apart from its unit. After global placement the flow moves
each one into the strip's top rows under the partition pin that it serves, or
just below the bank row where a bank stands under that pin, and detailed
placement makes it legal (``flow/mgt/partition_registers.tcl``). In the flat
timing of ``mgt-route-4``, where the placer had left the return registers
between the banks and the ingress, the request inputs missed their budget by
up to 393 ps.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and carry their supply straps up to M6.
The top routes signals on M1 to M7, and M8 and M9 carry power only. The top
grid reaches the partitions' M6 straps through M7. The top is fed from a bump
array with each rail's bumps 50 um apart.

The grids are drawn from the drop that each layer carries.

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - cell rails
     - cell rails
   * - M5
     - columns 2.7 um apart for each rail pair
     - columns 5.4 um apart for each rail pair, two across each bank channel
   * - M6
     - straps 5.4 um apart, the partition's supply pins
     - straps 10.8 um apart for each rail pair in the strip, one just under
       the bank row's top edge
   * - M7
     -
     - columns 10.8 um apart for each rail, 0.544 um wide
   * - M8
     -
     - straps 6.25 um apart for each rail, 2 um wide
   * - M9
     -
     - three straps 6 um apart under each bump pad, 2 um wide

The drop along the 0.018 um cell rails is set by the distance to the nearest
M5 column, and beside the partition's SRAMs it was 0.94% with columns 5.4 um
apart. In the top's channels between banks the rails end at the banks' halos,
and a channel with one column at its west end dropped 5.3% at its east end,
where the partitions' clock buffers sit. Each rail's bumps stand where its M9 straps cross its own M8 straps, so
that a pad's current leaves the thin M9 strap at once. Pads centred between
the rail's M8 straps sent 10 mA along 10 um of M9 and the top dropped 8.19%.

Timing plan
-----------

Each level has one SDC per mode, in ps, arranged by clock and interface.
Setup and hold are met in every mode at the slow and the fast corner, with
extracted parasitics and 5% OCV. At most 35% of the cells are SLVT. The SRAM
models are typical-only abstracts (clock to output 218 ps). Every path through
an SRAM is therefore an estimate.

Top port budgets
~~~~~~~~~~~~~~~~

Every top port is registered next to its pin. Each port path is a short wire
between the pin and a register that sits near the mean clock arrival.
The budget is the share of the period given to the switch core, set as the
input or output delay. The switch core drives every input through a
``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - base revision
     - after the ECO
   * - ``lookup_valid``, ``lookup_group``, ``lookup_hash``, ``lookup_tag``
       (input)
     - ``func``
     - 45% (409 ps)
     - 45% (409 ps)
   * - ``lookup_ready`` (output)
     - ``func``
     - 45% (409 ps)
     - 45% (409 ps)
   * - ``mask_valid``, ``mask_links``, ``mask_tag``, ``mask_no_route``
       (output)
     - ``func``
     - 45% (409 ps)
     - 55% (500 ps)
   * - ``fill_valid``, ``fill_index``, ``fill_level`` (input)
     - ``func``
     - 40% (364 ps)
     - 50% (455 ps)
   * - ``cfg_in_valid``, ``cfg_in_first``, ``cfg_in_last``, ``cfg_in_data``,
       ``cfg_out_ready`` (input)
     - ``func``
     - 50% (455 ps)
     - 50% (455 ps)
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_first``,
       ``cfg_out_last``, ``cfg_out_data`` (output)
     - ``func``
     - 50% (455 ps)
     - 50% (455 ps)
   * - ``link_up`` (input, ``link_clk``)
     - ``func``
     - 50% (3,200 ps)
     - 50% (3,200 ps)
   * - ``scan_in`` (input), ``scan_out`` (output)
     - ``shift``
     - 50% (5,000 ps)
     - 50% (5,000 ps)

``scan_en`` is constant in each mode. The reset pins are asynchronous and end
in synchronizers, as do the 128 paths from ``link_clk`` into ``core_clk``.
Each of these paths is bounded by a maximum delay of one period of the
capturing clock, and the synchronizer is the written reason.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input is registered at the partition's edge and every output
comes from a register. Each boundary path runs from a register in one level
to a register in the other within one cycle. The top's share is its wire
across the strip, whose length the floorplan fixes. The partition's share is
the short path between its pin and its port register. Each group of partition
ports gets its input or output delay from the top's share, so that the two
shares and the uncertainty add up to one period.

An input's budget is 70 ps of clock to output at the top's register plus
0.8 ps/um of repeated M5 wire at SS, over the longest route to any of the four
instances, rounded up. An output's budget is the same wire plus 30 ps of setup
at the top's register. The routes were measured for partitions 131 um wide,
partition ``p`` spanning x = 1 + 143p to 132 + 143p um, with their south edge
76 um above the die's. The fixed partition (see `Die and partitions`_) is
wider, which lengthens the farthest route by up to 14 um (11 ps). The budgets
are kept, and the flat timing run across both levels judges the sum.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - top end
     - wire (estimate)
     - budget (``func``)
   * - ``req_``
     - in
     - return register below the partition
     - 125 um
     - 170 ps
   * - ``level_``
     - in
     - quantizer, between the base and the ECO fill pins (x = 420 um)
     - 486 um
     - 460 ps
   * - ``link_live``
     - in
     - synchronizers by the link-up pins (x = 406 um)
     - 472 um
     - 450 ps
   * - ``row_valid``, ``row_write``, ``row_address``, ``row_half``,
       ``row_data``, ``row_resolver``
     - in
     - config decoder at the east end (x = 528 um)
     - 589 um
     - 545 ps
   * - ``row_write_done``, ``row_read_valid``, ``row_read_data``
     - out
     - config decoder
     - 589 um
     - 505 ps
   * - ``mask_``
     - out
     - mask register at the pipe's pins
     - 375 um (pipe 3)
     - 330 ps
   * - ``core_rst_n``, ``scan_en``, ``scan_in``
     - in
     - west edge
     - 610 um
     - 560 ps
   * - ``scan_out``
     - out
     - west edge
     - 610 um
     - 530 ps

The ``level_``, ``link_live`` and ``row_`` budgets were derived for one
register at the top end that drove all four partitions over the wires in the
table. With those wires the paths missed setup at global route and in flat
timing (by 43.9 ps into partition 3's level mirror in run ``flat-4``). Each
partition is therefore driven by a copy of the register placed under its own
pins (see `Units`_), so that the budgeted path is a few um long. The wire in
the table now lies between the unit and the copies, a path of its own with a
whole period (see `Long paths across the strip`_). The budgets are unchanged.

Each minimum delay is the top's shortest route at the fast corner less the
30 ps of skew allowed between port registers. Every input comes from a top
register under the partition's pins, so its shortest route is that register's
clock to output, about 25 ps at the fast corner, and its minimum delay is 0.
The outputs' shortest routes, to the mask register 76 um below and to the reply
registers under the pins, take up to 20 ps, which stays with the top as margin,
and their minimum delay is 0 too. A ``BUFx2_ASAP7_75t_R`` drives each input, and each
output sees 10 fF, a top repeater within 50 um.

Long paths across the strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest paths inside the top each cross the strip in one cycle. Their wire
lengths are estimates from the pin map and the bank row.

.. list-table::
   :header-rows: 1

   * - path
     - wire (estimate)
   * - skid head to a bank's address pins, through arbitration and the
       request crossbar
     - up to 370 um
   * - bank grant back to the skid and the ready register
     - up to 370 um
   * - bank read data through the return crossbar to the return register
       below each partition
     - up to 360 um
   * - fill registers through the quantizer's compare to the copies of its
       output register
     - up to 486 um
   * - ``sync_bit`` outputs to the copies of the live register
     - up to 472 um
   * - config input register and the decoder's state to the copies of the
       ``row_`` register
     - up to 589 um
   * - return register under its partition to the pipe's ready and backlog
       registers at the lookup pins
     - up to 530 um
   * - reply registers under each partition to the decoder
     - up to 589 um

Clock trees
~~~~~~~~~~~

Each level's tree is built by the flow's tree builder from ``BUFx12`` buffers,
with clock wires estimated as M5. The scripts add three things to it.

* SRAM clock pins. The partition's five SRAMs stay on the builder's own macro
  tree, because its north SRAMs stand more than 90 um from any register. The
  top's eight banks are taken off the tree before it is built and hung on the
  branch that feeds the nearest ungated leaf, through a buffer of its own
  beside the bank, so that each bank is clocked ahead of the registers around
  it. The branch itself must drive only buffers, because the global router
  routes any clock net that reaches a register or macro pin directly on the
  lowest layers, like a signal.
* Leaf buffers beside the banks. The builder places a leaf buffer at the
  centre of its registers, which can put it in the channel beside a bank from
  most of them. A leaf net is routed on the lowest layers, which the banks
  block, so such a net detours around the bank row. In the top, each leaf
  buffer that sits in the bank row's band is moved into the gap between banks
  that holds most of its registers, and each other gap with two or more of its
  registers gets a buffer of its own, fed from the leaf buffer's input. On the
  global routes of one trial tree this left 35 top registers more than 45 ps
  from the mean arrival, against 95, and 22 register clock pins over 60 ps of
  slew at the slow corner, against 56.
* Partition clock pins. The top takes them off the tree before it is built.
  Afterwards each is fed from the clock port through a buffer beside its pin,
  and the long wires from the port are buffered. The port's net is buffered as
  one chain from the west edge, so the pins nearest the port are reached first.
  Delay buffers go ahead of each early pin until all four pins see the edge
  within half a buffer stage of the last one. Buffer stages then go ahead of
  the top's whole tree until the mean arrival at the top's registers meets the
  partitions' registers, which is the arrival at the partition's pin plus the
  insertion delay given in its view (336 ps at the slow corner for the routed
  partition).
* Partition balance on global routes. The top's tree is balanced on placement
  parasitics, which miss the detours of its clock nets around the banks, where
  only M5 and M6 cross. On global routes the top's registers came out about
  50 ps later than the partitions' at the slow corner. Before the repairs at
  global route, delay buffers therefore go ahead of each partition pin, or
  ahead of the top's tree, until the two arrivals are again within half a
  stage. Routed, the top's registers came out near the placement estimate
  (645 ps against 629 ps in ``mgt-signoff-6``; 764 ps on the global routes),
  so the global-route estimate is pessimistic for the top's tree by about
  120 ps, and the partitions' registers, delayed to match it, came 81 ps
  after the top's. This stays open.
* Leaf reach. Each top register stands within 30 um of its leaf buffer. A
  register farther away gets a buffer of its own, one for the far registers
  west of the leaf buffer and one for those east of it, fed from the leaf
  buffer's input, so that it adds no stage. In ``mgt-signoff-5`` the register
  ``row_data[9]``, 103 um from its leaf buffer, had 245 ps of clock slew at TT
  against 60 ps. The clock tree stage reports the worst slew at every register
  and clock gate clock pin at TT on placement parasitics, with the SRAM clock
  pins listed apart, so that the tree is judged before routing.
* Clock trim on the routed top. Both estimates miss where it matters: in
  ``mgt-signoff-6`` the clock gates' feed net of pipes 0 and 1 ran 280 um
  around the bank row where the placement estimate saw 155 um (130 ps routed
  against 62 estimated), so their mask registers came 46 and 73 ps after the
  mean, and the global-route estimate put the top's registers 120 ps later
  than routing did, so that the partitions, delayed to match it, came 81 ps
  late. The clock trim (``flow/mgt/clock_trim.tcl``), run after detailed routing
  on the extracted wires at the slow corner, sizes up each clock buffer whose loads see more
  than 250 ps of slew, gives the far loads of a clock net with more than 60 ps
  of wire to its farthest load a buffer of their own, and then, in rounds,
  takes out a delay buffer of the tree builder above leaves that are late on
  average, delays each leaf more than 20 ps before the target (the mean, or
  the latest leaf less 30 ps where that is later) by clock buffers ahead of
  its driver, and delays or advances each partition by a stage ahead of its
  pin. Hold is repaired, and the design is routed again. The trim is off
  (``CLOCK_TRIM``): in its routed trial ``mgt-trim-5`` the new and edited
  clock nets, which its rounds judged before they were extracted, came out up
  to 100 ps slower, and the registers spread from 603 to 818 ps, wider than
  before. A trim that extracts between rounds is the next step.
* Hold repair after the tree and at global route may use the delay cells
  ``HB1xp67`` to ``HB4xp67``, because the SRAM inputs need about 50 ps of hold
  at every corner.

The constraints are read again after the tree, and again in every later stage
once its parasitics are in, so that the port budgets count from the register
nearest the propagated mean arrival as sign-off finds it. Read before the
wires, they picked a register on ``mgt-route-3`` whose early arrival was
5.4 ps later than that of sign-off's, and the flow read a port path's hold
5.4 ps better than sign-off did. Setup and hold are then repaired at the slow
and fast corners. A flat timing run reads the netlists and parasitics of
both levels and checks the boundary paths end to end.

Repairs aim past the limits, because the routed wires come out slower than
the estimates: setup by 20 ps, slew by 10% in the partition and 20% in the top.
At the top a second slew repair follows timing repair at global route, and
every SLVT driver whose slew on the global routes is above 200 ps is then
sized up, because the Vt repair after routing cannot speed it up. On the routed database, the driver of
each net that is still over the slew limit on its extracted wires is swapped
to the SLVT cell of its footprint, which moves no wire. In the top, the cells
of paths within 5 ps of setup then go to SLVT too, and one cell of each path
within 3 ps of hold goes one threshold voltage up where its own setup slack
stays above 20 ps, in each mode with the scan enable held as sign-off holds
it.

Every pin of the top is held to the library's slew limit of 320 ps by its
constraints, and every data pin of a partition to 100 ps by the partition's
Liberty view. The view gives each input one setup and one hold value, and the
hold buffers behind the partition's inputs make both depend on the input
slew: setup is taken at 100 ps and hold at no slew, which bounds both within
the limit. The registers under the partition's pins keep its inputs' wires
short, so the limit costs the top few buffers.

Power and IR drop
-----------------

For power analysis each ``fakeram_256x128`` adds 3.5 mW and each
``fakeram_256x64`` adds 2 mW at full rate, which is 17.5 mW in each partition
and 16 mW in the top's banks, 86 mW in all (estimate). The logic's power
comes from the workload run of the bench.

The static IR drop of each rail is at most 3% across both levels, because the
drops add. The partition takes 0.5%, measured from its M6 straps, and the top
takes 2.5%, measured from the bumps to the partitions' straps and its own
cells. The bumps are modelled as three source points, 6 um apart, on each of
the three M9 straps under each 16 um pad, centred on the rail's M8 strap
(``signoff/mgt.bumps.toml``, written by ``make mgt-bumps``).

The top's analysis sees each partition as an abstract macro, which draws no
current unless it is given one. The sign-off command gives each partition
instance the total power of the partition's own workload run, SRAMs included,
drawn at the instance's supply pins, which are its M6 straps. In
``mgt-signoff-5`` each of the four instances was given 46.2 mW, and the
current through the M7 to M6 vias inside each partition's outline came to
66.3 to 66.6 mA on each rail, against the 66.0 mA that 46.2 mW draws at
0.7 V (read from the analysis's current file, ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` of that run). Across both levels
the drop was 0.24% in the partition plus 1.49% (VDD) and 1.23% (VSS) in the
top, within 3%.

Test and scan
-------------

The design has full scan. Chains hold at most about 600 flops each and never
mix clock domains. A partition has 5,209 flops at first synthesis, which
would make chains of 651 on eight ports, so each partition has nine chains of
about 580 flops on ``scan_in[8:0]`` and ``scan_out[8:0]``. The top carries them
to the west edge and adds six chains of its own ``core_clk`` flops and one of
its ``link_clk`` flops, 43 in all. The top has 3,279 ``core_clk`` flops,
968 of them in the four copies of the broadcast registers and 264 in the
registers of the partitions' row replies, which make six chains of about 547
flops. The 130
``link_clk`` flops form one chain. Bit ``[9*p + c]`` of the top's ``scan_in``
and ``scan_out`` carries chain ``c`` of partition ``p``, bits ``[41:36]`` the
top's ``core_clk`` chains and bit ``[42]`` its ``link_clk`` chain. Chains are
inserted after synthesis, and the RTL declares the scan ports with the outputs
tied low.

The testbench is self-checking against a SystemVerilog reference model and is
written from the interface document, apart from the RTL. It tests each reset
alone in mid-traffic, and an access in the first cycle after each reset
ends. Its workload run prints these figures, and a
further window mixes groups of one to seven devices with row writes at full
offered load and checks every latency. A group of five devices takes one
pass, so it is held to the one-pass limit.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - limit
   * - ``FIGURE lookups_per_kcycle N``
     - lookups accepted per 1,000 cycles over a steady window of at least
       4,000 cycles, four pipes, groups of 1 to 5 devices, no bank conflict
       and no config traffic
     - at least 4,000
   * - ``FIGURE wide_lookups_per_kcycle N``
     - the same with groups of 6 or 7 devices
     - at least 2,000
   * - ``FIGURE latency_cycles N``
     - the largest latency of a group of up to five devices in the windows
       without bank conflicts, the mixed one included
     - at most 13
   * - ``FIGURE wide_latency_cycles N``
     - the same for groups of six or seven devices
     - at most 14

The project's own scripts cover a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy, and a check in CI that holds
the placed design to the floorplan and scan targets.

ECO
---

The switch core's floorplan revision moves its fill-level pins about 120 um
east, and the block is delivered in both revisions. The ECO starts from the
frozen base database of the top and changes nothing in the partitions.

* The fill pins move from 340 to 380 um into the span kept free at 460 to
  500 um.
* Masks meet an output delay of 55% (500 ps) and fill levels an input delay
  of 50% (455 ps).
* The clock tree is frozen. No clock buffer or clock gate is added, moved or
  resized, and any new flop joins an existing clock leaf and scan chain.
* Partition instances and SRAMs stay where they are.
* At most 2% of the top's instances are added or moved. The first top
  placement had 24,259 instances with tap cells, which allows about 485.
* The ECO netlist is proved equivalent to the frozen design.

The base revision is laid out for this. The mask output registers sit at the
mask pins, which leaves the slack for 55%, and the fill input registers sit
between the old and new fill spans. The ECO is therefore mainly pin moves,
buffering and rerouting. The frozen design's RTL and scripts stay as they are,
and the ECO is a script on its database. Its sign-off configuration names
what is frozen and includes its own limits file, with the tighter budgets,
ahead of the base limits, because the first entry that matches a port binds.
