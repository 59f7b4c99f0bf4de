Moissac-MGT interface
=====================

Moissac-MGT resolves multicast lookups for a 128-link fabric element. Four
ingress pipes each send a group ID, a flow hash and a cell tag. For every
lookup the block reads the group's record of up to seven destination devices,
picks one live, least-loaded link for each device, and returns the OR of those
picks as a 128-bit output-link mask with the tag and a no-route flag.

This document gives what you see at the ports and in the tables. It is written
so that a testbench can be built from it alone. All times are in cycles of
``core_clk`` unless a port is marked ``link_clk``. An "edge" is a rising edge
of the port's clock, and a transfer on a valid/ready port happens at an edge at
which both are high.

Top-level ports
---------------

Every port of ``mgt`` is registered next to its pin. Pipe ``p`` (0 to 3) uses
bits ``[p*W +: W]`` of each lookup and mask bus, where ``W`` is the field width
given in the table.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width per pipe
     - description
   * - ``core_clk``
     - in
     -
     - core clock, 1.1 GHz in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     -
     - core reset, active low, asynchronous to ``core_clk`` at the pin
   * - ``link_clk``
     - in
     -
     - link-status clock, 156.25 MHz, asynchronous to ``core_clk``
   * - ``link_rst_n``
     - in
     -
     - link-status reset, active low
   * - ``lookup_valid[3:0]``
     - in
     - 1
     - a lookup is offered
   * - ``lookup_ready[3:0]``
     - out
     - 1
     - the pipe accepts a lookup at the next edge
   * - ``lookup_group[43:0]``
     - in
     - 11
     - group ID
   * - ``lookup_hash[47:0]``
     - in
     - 12
     - flow hash; only bits ``[6:0]`` select the link, bits ``[11:7]`` are
       reserved and ignored
   * - ``lookup_tag[31:0]``
     - in
     - 8
     - cell tag, returned with the mask
   * - ``mask_valid[3:0]``
     - out
     - 1
     - a result is presented for one cycle; there is no ready
   * - ``mask_links[511:0]``
     - out
     - 128
     - output-link mask, bit ``i`` for link ``i``
   * - ``mask_tag[31:0]``
     - out
     - 8
     - the lookup's tag
   * - ``mask_no_route[3:0]``
     - out
     - 1
     - the group is empty, or some member device has no live reachable link
   * - ``fill_valid``
     - in
     -
     - a fill-level update for 16 links
   * - ``fill_index[2:0]``
     - in
     -
     - the update covers links ``16*fill_index`` to ``16*fill_index + 15``
   * - ``fill_level[127:0]``
     - in
     -
     - 8-bit fill level of link ``16*fill_index + j`` in bits ``[8*j +: 8]``
   * - ``link_up[127:0]``
     - in (``link_clk``)
     -
     - link ``i`` is up; each bit is synchronized on its own
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     -
     - configuration input handshake
   * - ``cfg_in_first``, ``cfg_in_last``
     - in
     -
     - the beat is the first or the last of a packet
   * - ``cfg_in_data[63:0]``
     - in
     -
     - configuration beat
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     -
     - reply handshake
   * - ``cfg_out_first``, ``cfg_out_last``
     - out
     -
     - the beat is the first or the last of a reply
   * - ``cfg_out_data[63:0]``
     - out
     -
     - reply beat
   * - ``scan_en``
     - in
     -
     - scan shift enable; hold low in functional mode
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - in, out
     -
     - scan chains, see `Scan`_

The switch core drives every input through a ``BUFx2_ASAP7_75t_R`` and loads
every output with 4 fF.

Group table
-----------

The table holds 2,048 records, one per group ID. A record is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[8*i+7 : 8*i]``, ``i`` = 0 to 6
     - device ID of member ``i``
   * - ``[58:56]``
     - member count, 0 to 7
   * - ``[63:59]``
     - reserved; stored and read back as written

Only members ``0`` to ``count-1`` are resolved. The same device can appear
twice in one record. Group ID bits ``[2:0]`` select one of eight banks and bits
``[10:3]`` the row in that bank. Two lookups, or a lookup and a configuration
access, that reach the same bank at the same edge form a bank conflict: the
bank's round-robin arbiter serves one and the others wait.

Bank conflicts
--------------

Each bank serves one access per cycle. Its requesters are pipes 0, 1, 2 and 3
and the configuration port, in that order, and the order wraps from the
configuration port back to pipe 0. The configuration port asks for a bank for
a group write, a group read and the clear of the init sequence.

A lookup asks for its bank at the edge after the one that accepted it, or, if
an earlier lookup of the same pipe is still waiting, at the edge after that one
is served. When several requesters ask for one bank at the same edge, the bank
serves the first of them in the order above, counting from the requester after
the one it served last. The others ask again at the next edge. An edge at which
nobody asks for the bank leaves this position where it is, however many such
edges pass. After a core reset pipe 0 comes first, and so it does after every
access of the configuration port.

.. list-table::
   :header-rows: 1

   * - bank last served
     - asking at the same edge, after any number of idle edges
     - served first
   * - pipe 0
     - pipes 1 and 3
     - pipe 1
   * - pipe 1
     - pipes 0 and 2
     - pipe 2
   * - pipe 2
     - pipes 1 and 3
     - pipe 3
   * - pipe 3
     - pipes 0 and 2
     - pipe 0
   * - configuration port, or nothing since a core reset
     - pipes 1 and 3
     - pipe 1

You see the order in the results. A lookup that waits at its bank holds its
pipe's skid buffer, so ``lookup_ready`` can fall, and its result comes later.
When two pipes with no lookup in flight offer one-pass lookups of the same bank
at the same edge, and nothing else asks for that bank, the lookup served first
returns its result 10 cycles after acceptance and the other 11.

Reachability table
------------------

For each of the 256 devices the reachability row is a 128-bit mask of the links
through which the device can be reached. Twenty identical copies are held, one
per resolver. A row write updates all twenty. A row read-back names one copy,
and in normal operation every copy returns the same row.

Link levels and the live mask
-----------------------------

Each link has a 2-bit load level. A fill-level update sets the level of each of
its 16 links to the number of thresholds ``T1``, ``T2`` and ``T3`` that the
link's 8-bit fill level reaches or exceeds. The thresholds need not be ordered.
After a core reset the thresholds are ``T1 = 0x40``, ``T2 = 0x80`` and
``T3 = 0xC0``, and every level is 0. A threshold change applies to later
updates only. ``fill_valid`` has no ready, and every update is taken outside
a core reset (see `Resets`_).

The live mask holds ``link_up`` as seen in the core clock domain. While
``link_rst_n`` is low, or while its release has not yet been seen by both
clock domains, every link reads as down.

Resolution
----------

For a lookup with group ``g`` and hash ``h`` the block reads record ``g``.
For each member device ``d`` it forms the candidate set as follows:

1. ``live_row = reach[d] & live``.
2. If ``live_row`` is empty, the device has no route.
3. Otherwise ``L`` is the lowest level of any link in ``live_row``, and
   ``candidates`` are the links of ``live_row`` at level ``L``.
4. The pick is the lowest-numbered candidate at or above ``h[6:0]``; if there
   is none, it is the lowest-numbered candidate (the search wraps).

``mask_links`` is the OR of the one-hot picks of all members.
``mask_no_route`` is set when the count is 0 or when any member has no route;
the mask then still carries the picks of the other members. Every member with
a live reachable link contributes exactly one pick.

A group of ``n`` members takes ``passes = max(1, ceil(n / 5))`` passes through
the partition's five resolvers, so groups of 0 to 5 members take one pass and
groups of 6 and 7 take two. Member ``i`` is resolved in pass ``i / 5``.

Sampling of levels and live mask
--------------------------------

The levels and live bits that a pass uses are sampled once, at one edge, for
all 128 links. Call the edge at which ``mask_valid`` is seen high the result
edge ``M``. A one-pass group is sampled at edge ``M - 5``. A two-pass group's
first pass is sampled at ``M - 6`` and its second at ``M - 5``.

* A fill update transferred at edge ``f`` is used by every pass sampled at edge
  ``f + 3`` or later, and by none sampled earlier.
* A change of ``link_up`` that is held for at least two ``link_clk`` periods is
  used by every pass sampled from two ``link_clk`` periods plus eight
  ``core_clk`` periods after the change until a later change of that bit is
  used, and by none sampled before it.
* A fall of ``link_rst_n`` acts on the live mask within the same bounds. A
  rise acts within three ``link_clk`` periods plus eight ``core_clk`` periods,
  because the link-side reset synchronizer must release before ``link_up`` is
  captured again.

Lookups
-------

Each pipe is an independent valid/ready port. A lookup is accepted at an edge
at which ``lookup_valid[p]`` and ``lookup_ready[p]`` are both high.
``lookup_ready`` is a registered output and does not depend on
``lookup_valid``. Results of one pipe are presented in acceptance order, each
as one cycle of ``mask_valid[p]``, and the switch core samples them without
back-pressure.

While ``mask_valid[p]`` is low, the pipe's ``mask_links``, ``mask_tag`` and
``mask_no_route`` hold the values of its last result. They are undefined after
a reset until the first result.

Latency is counted from the accepting edge to the result edge.

.. list-table::
   :header-rows: 1

   * - case
     - latency
   * - one-pass group, nothing ahead of it
     - 10
   * - two-pass group, nothing ahead of it
     - 11
   * - one-pass group, any traffic without bank conflicts
     - at most 13
   * - two-pass group, any traffic without bank conflicts
     - at most 14

The last two limits hold for every lookup that neither lost a bank
arbitration nor waited in its pipe's skid buffer behind a lookup that a lost
arbitration delayed. Row writes and read-backs are included in
"any traffic": each takes a slot of its own, made by holding ``lookup_ready``
low, so no accepted lookup waits for it. A bank conflict or a group write can
delay a lookup by further cycles.

Throughput without bank conflicts or configuration traffic is one lookup per
pipe per cycle for groups of up to five members, and one every two cycles for
six or seven. ``lookup_ready`` is lowered for at most one cycle for each extra
pass of the accepted lookups, and for the skid buffer when a bank conflict
holds its head. Without bank conflicts or configuration traffic it is never
low for more than four cycles in a row.

Configuration stream
--------------------

Configuration packets arrive on ``cfg_in`` as 64-bit beats. The first beat of
a packet is its header and carries ``cfg_in_first``, and the last carries
``cfg_in_last``. Bits ``[63:60]`` of the header hold the opcode.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - beats in
     - header fields
     - reply beats
   * - 1
     - group write
     - 2: header, record
     - group ``[10:0]``
     - 1: header
   * - 2
     - group read
     - 1: header
     - group ``[10:0]``
     - 2: header, record
   * - 3
     - threshold write
     - 1: header
     - ``T1 [7:0]``, ``T2 [15:8]``, ``T3 [23:16]``
     - 1: header
   * - 4
     - threshold read
     - 1: header
     -
     - 2: header, ``{40'b0, T3, T2, T1}``
   * - 5
     - row write
     - 3: header, links 63 to 0, links 127 to 64
     - device ``[7:0]``
     - 1: header
   * - 6
     - row read-back
     - 1: header
     - device ``[7:0]``, pipe ``[9:8]``, resolver ``[12:10]``
     - 3: header, links 63 to 0, links 127 to 64

Header bits that the table does not name are ignored, and every reply starts
with the header exactly as it was received. A row read-back with a resolver
number of ``RESOLVERS`` (5) or more returns a zero row.

The decoder handles one packet at a time. It takes the header and the rest of
the packet, carries out the access, presents the whole reply, and only then
raises ``cfg_in_ready`` for the next header. A reply starts within 20 cycles
of the packet's last beat, which means that ``cfg_out_valid`` rises no later
than the 20th edge after the one that takes that beat. A reply beat is held on
``cfg_out`` until it is taken, and ``cfg_out_ready`` may be low for any time.
While ``cfg_out_valid`` is low, ``cfg_out_first`` and ``cfg_out_last`` are
low and ``cfg_out_data`` holds its last value. After a core reset
``cfg_out_data`` is undefined until the next reply beat.

Outside a packet the decoder drops every beat that lacks ``cfg_in_first``.
A packet is malformed when its opcode is not in the table, when a beat after
the header carries ``cfg_in_first``, when ``cfg_in_last`` comes before the
last beat, or when the last beat lacks it. A malformed packet has no effect and
no reply, and the decoder is then outside a packet. A beat with
``cfg_in_first`` that cuts a packet short is itself taken as the next header.

Order of configuration and lookups
----------------------------------

A write takes effect for all four pipes at once from the lookups' point of
view, within this window:

* A lookup accepted at least ten edges before the one that transfers the
  packet's last beat sees the old contents. (A lookup held in the skid buffer
  by bank conflicts can reach its bank after the write.)
* A lookup accepted at an edge after the one that transfers the reply's last
  beat sees the new contents.
* A lookup accepted in between sees either. Both passes of a two-pass group
  see the same contents.

A group write occupies its bank for one cycle, which the pipes see as a bank
conflict. A row write or read-back takes one lookup slot on the pipes it
concerns: a row write on all four, a read-back on its own pipe only. A
threshold write applies to fill updates transferred after the reply's last
beat, not to those transferred before the packet's last beat, and to either in
between. Reads return the contents at one edge within the same window.

Resets
------

Each reset pin is synchronized in its own domain and then acts as a
synchronous reset. A reset of one domain leaves the other running. Hold
``core_rst_n`` low for at least three ``core_clk`` edges, and ``link_rst_n``
low for at least three edges of both ``link_clk`` and ``core_clk``.

Core reset. From the second ``core_clk`` edge after ``core_rst_n`` falls,
``lookup_ready`` and ``cfg_in_ready`` are low, and from the third edge
``mask_valid`` and ``cfg_out_valid`` are low as well. Because the pin is
synchronized, the second edge can become the third when ``core_rst_n`` falls
close to an edge. A lookup whose result is due before ``mask_valid`` falls is
presented normally; every other lookup accepted before the reset is lost, with
no mask. A packet in progress is lost whole, and a cut reply has no last beat.
Fill updates are not taken while the core is in reset and may be dropped
during the init sequence. Every update from the first edge at which
``lookup_ready`` is high (all four bits rise at the same edge) is taken. The
group table, reachability table, levels and thresholds return to their reset
values: after ``core_rst_n`` rises, an init sequence of 256 cycles clears every
record and row, and ``lookup_ready`` and ``cfg_in_ready`` rise within 262
cycles of the rise. A transfer offered in the first cycle in which they are
high is taken normally. After a core reset the decoder is outside a packet.

Link reset. While ``link_rst_n`` is low, every link reads as down, so every
lookup of a non-empty group returns ``mask_no_route`` with an empty mask. The
core side keeps accepting lookups and configuration throughout. After
``link_rst_n`` rises, each link reads as down until its ``link_up`` has been
sampled again, within the bounds given under `Sampling of levels and live
mask`_.

Scan
----

``scan_en`` high selects scan shift on every chain at once. Chains never mix
clock domains, and each holds at most about 600 flops.

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chain
   * - ``[9*p + c]``, ``p`` = 0 to 3, ``c`` = 0 to 8
     - chain ``c`` of partition ``u_partition<p>``
   * - ``[41:36]``
     - ``core_clk`` flops of the top
   * - ``[42]``
     - ``link_clk`` flops of the top

In the RTL the scan outputs are tied low and the scan inputs unread; the
chains are inserted after synthesis.

Resolver partition ports
------------------------

``resolver_partition`` is hardened once and placed four times. Partition ``p``
serves pipe ``p``. Its ports all lie on its south edge. Every input is
registered at the partition's edge and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock, and the core reset, active low, synchronous to ``core_clk``
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, in, out
     - scan
   * - ``req_valid``
     - in
     - a slot of the pipe's stream
   * - ``req_kind[1:0]``
     - in
     - 0 lookup, 1 row-write token, 2 read-back token
   * - ``req_count[2:0]``, ``req_devices[55:0]``
     - in
     - the record's count and member devices
   * - ``req_hash[6:0]``, ``req_tag[7:0]``
     - in
     - the lookup's hash and tag
   * - ``level_valid``, ``level_index[2:0]``, ``level_values[31:0]``
     - in
     - 16 new levels, link ``16*level_index + j`` in bits ``[2*j +: 2]``
   * - ``link_live[127:0]``
     - in
     - the live mask
   * - ``row_valid``, ``row_write``
     - in
     - a row beat: a write half when ``row_write`` is high, a read-back setup
       when low
   * - ``row_address[7:0]``, ``row_half``, ``row_data[63:0]``,
       ``row_resolver[2:0]``
     - in
     - device, half (0 for links 63 to 0), data and the copy to read back
   * - ``row_write_done``
     - out
     - one-cycle pulse when every copy of the staged row has been written
   * - ``row_read_valid``, ``row_read_data[63:0]``
     - out
     - two cycles of read-back data, links 63 to 0 first
   * - ``mask_valid``, ``mask_links[127:0]``, ``mask_tag[7:0]``,
       ``mask_no_route``
     - out
     - the pipe's result

The partition writes a row only from a complete staged row: the decoder sends
the low half and then the high half on ``row_``, and the row-write token that
follows in the pipe's stream writes all copies at once. A lone half is never
written. The decoder sends the next row only after all four partitions have
pulsed ``row_write_done``, so the staging register is never overwritten while
a token is still on its way. A token may reach ``req_`` at the edge of the last
``row_`` beat that it uses, or later.

The partition clears its copies after a reset. The first request after a
reset may come at the 256th edge after the first edge at which ``core_rst_n``
is high. A request one edge sooner fires the partition's init assertion.

The partition's queue has three entries, which the ingress rule never
exceeds. A simulation assertion fires if it ever overflows.
