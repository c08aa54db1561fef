.. =====================================================================
.. spec.rst: design specification of the tag cache
.. =====================================================================

.. |depth| replace:: 12
.. |depth_status| replace:: set by the first synthesis's count by unit

===========================
Tag Cache Specification
===========================

1. Design
=========

The tag cache (top module ``tagcache``) keeps 1,024 recently used 64-byte tag
blocks of one HBM3 channel on chip and answers the channel cache controller's
tag lookups and tag updates from them. The chip carries 32 instances, one per
channel. The block is flat, built in ASAP7 with 20 SRAM macros and about
50,000 cells planned, and closed at 960 MHz (revision ``tagcache``). A timing ECO on
the routed database raises it to 1.0 GHz (revision ``tagcache_1g``).

The on-chip store is organised as four banks. Each bank holds 256 tag blocks
as a two-way set-associative array of 128 bank sets. A block's index picks
its bank and bank set, and its block tag is compared with the two ways of
that bank set. The block data is cut into four 128-bit quarters, each held
by one slice, so each bank is four 256x128 data SRAMs (one per slice) and
one 128x64 block-tag SRAM.

Lookups that find their block on chip answer in 5 cycles. A block that is
not on chip is fetched together with its neighbour (the other block of its
pair) through the read tracker, and the requests that need it wait in the
replay queue until the fill is written. Updates modify the on-chip block and
queue its index in the coalescer, which writes the block back to DRAM later,
so that repeated updates cost one 512-bit DRAM write.

Everything visible at the ports and registers is defined in the Tag Cache
Interface specification. This document gives the structure behind it.

1.1 Sizing parameter
--------------------

The design has one sizing parameter, given in the following table.

=================  =========  ==========  ====================================
Parameter          Value      Range       Status
=================  =========  ==========  ====================================
``TRACKER_DEPTH``  |depth|    12 to 24    |depth_status|
=================  =========  ==========  ====================================

The tracker depth sets the number of fetches in flight and moves the area
more than any other choice. The planned depth of 16 gave 64,807 cells at
the first synthesis against the 50,000 planned. Fewer entries is the only
change within the allowed range that brings the count toward the planned
size, so the depth is set at |depth|, the nearest to 50,000 cells within 12
to 24. Each entry is about 1,090 flops and 2,000 cells, and the synthesis
at |depth| has 56,229 cells (section 10.4).

2. Formats
==========

The request address, the tag block and its 16-bit entries, and the
block-tag row are defined in the Tag Cache Interface specification, section
3. The placement of a block on chip follows from the index *i* =
``req_addr[27:9]`` as given in the following table.

============================  ============================================
Item                          Value
============================  ============================================
Bank *b*                      *i*\ [1:0]
Bank set *k*                  *i*\ [8:2], row of the block-tag SRAM of *b*
Block tag                     *i*\ [18:9], 10 bits
Pair                          *i*\ [18:1], banks *b* and *b*\ ^1, same *k*
Way *w*                       0 or 1, chosen at the fill
Data row                      {*k*, *w*} in the data SRAM of bank *b*
Slice *q* of set *s*          *s*\ [2:1]
Half of the data row          *s*\ [0] (bits [64·\ *s*\ [0] +: 64])
Quarter held by slice *q*     block bits [128\ *q* +: 128], sets 2\ *q*
                              and 2\ *q*\ +1
============================  ============================================

A lookup thus reads one 128-bit row of one data SRAM, (slice *s*\ [2:1],
bank *b*), and uses one 64-bit half of it. A fill writes the same row
address in the four data SRAMs of bank *b*, one per slice.

3. Units
========

The RTL is divided into the units of the following table, one module per
file. SRAMs, clock gates and synchronizers are reached through their
wrappers.

=====================  ========================================================
Unit                   Function
=====================  ========================================================
``tc_frontend``        Request register, decode, range and opcode checks,
                       ``req_ready`` register and its reservations, slot
                       arbitration between requests, replays, fills and drains
``tc_lookup``          Pipeline control S1 to S4, block-tag SRAMs and compare,
                       way select, response mux and response register
``tc_slice`` (x4)      Four data SRAMs of one quarter, bank mux, half select,
                       four-way compare, victim select, update modify and
                       parity, write queue with forwarding, fill and drain
                       data of its quarter
``tc_tracker``         ``TRACKER_DEPTH`` entries, at most one per pair, with
                       pair index, per-half absent and arrived flags, 2 x
                       512-bit pair buffer (bit-sliced by quarter), match,
                       allocation, install, fetch link, fill link
``tc_replay``          32-entry replay queue linked per tracker entry,
                       reissued in arrival order
``tc_coalescer``       16-entry drain queue of indices with dedupe, drain timer,
                       watermark, flush, drain register, drain link
``tc_init``            Block-tag clear, 128 rows in all four banks at once
``tc_csr``             APB3 slave, handshake crossing and register file
``tc_cdc_handshake``   Request and acknowledge crossing between ``pclk`` and
                       ``clk``
``tc_sync``            Two-flop synchronizer
``tc_sram_256x128``    Wrapper of ``fakeram_256x128``
``tc_sram_128x64``     Wrapper of ``fakeram7_128x64``
``tc_clock_gate``      Wrapper of ``ICGx1_ASAP7_75t_R``
=====================  ========================================================

The macro instances have fixed names so that the floorplan finds them by
query. The data SRAMs are ``u_slice_<q>/u_data_<b>/u_ram`` (slice *q* and
bank *b*, 0 to 3) and the block-tag SRAMs ``u_lookup/u_btag_<b>/u_ram``.

4. Pipeline
===========

4.1 Request stages
------------------

A request taken at edge *n* passes the stages of the following table. Cycle
*k* is the cycle that ends at edge *n*\ +\ *k*, and an SRAM read issued in
cycle *k* returns its data in cycle *k*\ +1.

=====  =====  ====================================================================
Cycle  Stage  Work
=====  =====  ====================================================================
0      A      ``req_valid`` and ``req_ready`` high, request register loaded
1      S1     Block-tag reads of banks *b* and *b*\ ^1 at row *k* issued, range
              and opcode checks
2      S2     Block-tag compare in bank *b*, neighbour presence in *b*\ ^1,
              tracker match and allocation, data row {*k*, *w*} issued to
              SRAM (*s*\ [2:1], *b*)
3      S3     Data read, row taken from the SRAM or the write queue, row
              register
4      S4     Forwarding of the update that left S4 a cycle before, half
              select, four-way compare, victim select, parity check, slice
              result mux, response register. An update without error builds
              its new row, enters the write queue of its slice and queues its
              block in the coalescer
5             ``rsp_valid`` high
=====  =====  ====================================================================

The pipeline never stalls after acceptance, so the on-chip latency is fixed
at 5 cycles. S3 only registers the row, so that the SRAM clock to Q does
not head the compare. The requirement allows 6 cycles, and the spare cycle
is kept in reserve for placed timing (section 10.3). All slot decisions
are made before acceptance, through ``req_ready``.

4.2 Decision in S2
------------------

S2 takes the first of the following outcomes that applies:

#. Range or opcode error. The request goes on to an error response and
   touches nothing.
#. Tracker match. The pair has a busy entry, and either the block-tag
   compare misses or requests for the same half are waiting or being
   replayed. The request is placed in the replay queue on that entry. It
   takes no data read and no response slot.
#. Block-tag parity failure in bank *b*. Error 3 response.
#. Block-tag hit. The data row is read.
#. Miss. A tracker entry is allocated, recording which halves were absent
   in the reads of banks *b* and *b*\ ^1, and the request is placed in the
   replay queue on it.

The absent flags decide which halves are installed at the fill. A half that
was present is dropped on return, because the copy on chip can be newer
than the DRAM's.

4.3 Replays
-----------

A replayed request enters the pipeline in a cycle in which ``req_ready`` was
held low for it and runs through S1 to S4 like a new request, with the same
response timing. Replays of a half start once the half is installed, in
arrival order, without waiting for the other half. A replayed request never
matches its own entry. The lowest-numbered ready list replays first. No new
request is taken while a replay waits, and replays never join a list
again, so a ready list waits for at most 31 other replays.

An update that joins the replay queue gives up its write queue row and its
drain queue entry in S2, so that updates waiting on a fill do not stop
requests to blocks on chip. The replay slot is chosen a cycle ahead, and
only when the drain queue and the write queue of every slice have room for
the replay under the rule of the Tag Cache Interface specification, section
9.3. Otherwise the slot stays empty and is offered again in the next cycle.

Each pair has at most one entry, because two entries for one pair could
install a half twice. Waiters on a half that the entry does not install
(dropped, or present at the allocation and replaced since) stay on the
entry. Once both fills have been taken the entry is armed again and fetches
the pair with the same fetch tag, installs that half and replays them, so
each of them is replayed once.

4.4 Fills
---------

A fill is registered at the port at its edge and written into the pair
buffer of its entry at the next edge, together with the entry state, so
that the buffer's clock gates start from flops. Its credit is returned at
the edge after the fill. CTRL.NEIGHBOR is applied when the entry state is
written. A half is then installed in three steps, each in a cycle that no
request needs on the SRAMs involved:

#. The block-tag row of bank *b* is read.
#. The way is chosen as the Tag Cache Interface specification, section 5.6,
   states, and the row is written with the new block tag, valid bit and
   MRU. The holds are checked in this cycle and not at the read, because an
   update can hit the victim between the read and the write.
#. The four data rows are written in the cycle after the tag write. No
   request in S2 reads those SRAMs then, because the request that took the
   S1 cycle of the tag write skipped bank *b*.

A request therefore sees either the old tags and rows or the new ones.
Installs are made one at a time, so no other install writes the row between
its read and its write. The buffered halves are installed in turn,
starting after the half installed last, so a half waits for at most
2 x ``TRACKER_DEPTH`` − 1 other installs.

4.5 Updates and drains
----------------------

An update computes its new row in S4 from the row register: the written
way, the aged ways and their parity bits, merged with the other half of the
row. The row then waits in the write queue of its slice until its
SRAM is free (section 6.3). The block is queued in the coalescer in S4, after
the entry parity check, so that an update answered with an error queues
nothing. The watermark counts the updates between S2 and S4 as queued,
which gives the drain times of an enqueue in S2.

A drain reads the four rows of its block (bank *b*, row {*k*, *w*}, all four
slices) in one cycle into the drain register and sends them on
``drain_valid`` when a drain credit is held. It reads only when no update to
the block is between S2 and its row write.

5. Ordering rules
=================

The rules of this section hold for any interleaving. Together they give
the per-block acceptance order seen at the ports.

#. A miss with no matching entry allocates a tracker entry in S2, and the
   next request's S2 sees it. The entry records which halves of the pair
   were absent in the S1 reads of banks *b* and *b*\ ^1. A returned half that
   was present then is dropped.
#. A request whose block matches a tracker entry waits in the replay queue.
   The entry stays matchable until its fills are installed or dropped and
   the last request waiting on it has left S2 after reentry. A new request
   that matches in that window joins the entry's list, even when its block
   is now on chip. No later request to the block can then pass an earlier
   one, and no request that read the old block tags allocates a second
   entry.
#. An update to a pending block waits with the lookups and is applied in
   order right after the fill is written, before the block can be read by a
   later request or drained. This is the merge on return.
#. An update enqueues its block in the coalescer in S4, before its write.
   A drain reads a block only when no update to that block is between S2
   and its row write. An update that follows the drain read enqueues the
   block again.
#. A fill never evicts a block that is in the coalescer queue, has an update
   in flight, sits in the drain register before ``drain_valid`` has left with
   a credit, or whose waiters are still being replayed. A filled half stays
   unevictable until every request that waited on it has left S2 after
   reentry. If both ways are held, a demanded half waits in the pair buffer
   and asks for an immediate drain of the queued blocks of its bank set,
   regardless of the drain timer, the watermark and the queue position. A
   neighbour half that no request waits for is then dropped. A fetch whose
   pair matches the drain register waits until that drain has left.
#. A drain or a held fill that has waited 16 cycles on rule 4 or 5 holds
   ``req_ready`` low until the updates in flight have written and the drain
   and the fill are done, so that a stream of updates cannot starve them.
   Replays go on during the hold, because the held fill can depend on them.

6. Memories
===========

6.1 SRAM use
------------

The design uses the macros of the following table. The kit's Liberty for
both is typical only, so sign-off derates them by 10% and the figures that
rest on them are estimates.

===================  =====  ==============  ========================  ==============
Macro                Count  Size (um)       Clock to Q, setup, hold   Use
                                            (ns, typical)
===================  =====  ==============  ========================  ==============
``fakeram_256x128``  16     16.72 x 84.0    0.218, 0.050, 0.050       Block data
``fakeram7_128x64``  4      16.72 x 21.6    0.218, 0.050, 0.050       Block tags
===================  =====  ==============  ========================  ==============

Each macro has one port. ``ce_in`` must be high for a read or a write, and
a write replaces the row. Read data is valid only in the cycle after the
read edge and is captured there. The kit's model of ``fakeram7_128x64`` is
an empty stub, so the project has its own models of both macros.

6.2 Port priority
-----------------

Each SRAM serves one access per cycle, in the order of the following table.
The SRAMs that a request reads are known from its address one cycle ahead,
so the lower priorities are granted a cycle in advance. The one exception
is the cycle that a drain claims after its bubble (section 6.4), in which
the drain read goes ahead of queued rows of other blocks on its bank.

========  =====================================  =====================================
Priority  Block-tag SRAM                         Data SRAM
========  =====================================  =====================================
1         Request in S1 (banks *b*, *b*\ ^1)     Request in S2 (slice, bank)
2         Install row read, then row write       Fill row write (cycle after its tags)
3         Block-tag clear                        Write queue, oldest row only
4                                                Drain read (all four slices at once)
========  =====================================  =====================================

6.3 Write queue
---------------

Each slice has one write queue of 8 rows, shared by its four SRAMs. A row
holds the bank, the row address {*k*, *w*} and the 128-bit data (138 bits).
The queue retires in order. Its oldest row is written in any cycle in which
its SRAM is neither read by S2 nor written by a fill, and a drain waits for
it. Only in the cycle that a drain claims after its bubble does a row of
another block on the drain's bank wait, for that one cycle. A row of the
drain's own block is written even then, and the drain waits for it under
rule 4, so the queue never waits on the drain for longer. Rows are loaded
before the parity result, and a row whose update fails parity keeps its old
data. An update to a row that is queued already merges into that queue row.
A read of a row that an older update will write takes the queued row in S3,
or in S4 the row of the update that left S4 in the cycle before, so that
back-to-back updates to one set see each other.

``req_ready`` reserves a queue row in the addressed slice for every update
from its acceptance until its SRAM write, except while the update waits in
the replay queue. The count follows the room rule of the Tag Cache
Interface specification, section 9.3, and charges the request taken at the
current edge and the one that may follow to every slice. An update whose
SRAM is free holds its row for 6 cycles (acceptance to the write in cycle
5), so a stream of one update per cycle to one slice counts 7 of the 8 rows
and is never stalled by the queue.

6.4 Fill and drain scheduling
-----------------------------

Fills and drains use SRAM cycles that no request uses. With requests spread
over the banks, each block-tag SRAM is free half the time and each data SRAM
15 cycles in 16, so they wait a few cycles at most. A step of a fill or a
drain that has waited 16 cycles for its SRAMs takes a one-cycle bubble:
``req_ready`` is low and no replay is issued in that cycle, so no request
is in S1 in the next cycle and none is in S2 in the one after. The tag
SRAMs are then free for a tag read or write, and the data SRAMs for a row
write or a drain read, in consecutive cycles. An install has two tag steps,
so it can take two bubbles.

A drain counts queued writes to its bank as use of its SRAMs, like reads
and fill rows. In the free cycle after its bubble the drain claims the four
data SRAMs of its bank, and the slices hold back queued rows of other
blocks on that bank, because in a stream of updates a queued row would
otherwise take every free cycle. A drain that waits on an update to its own
block, or a fill that waits on held ways, is bounded by rule 6 instead.

7. Clocks and resets
====================

7.1 Clocks
----------

The design has the two clocks of the following table. Both are asynchronous
to each other and cross only in ``tc_csr``.

=========  ================  ===============  =========================
Clock      ``func``          ``tagcache_1g``  ``shift``
=========  ================  ===============  =========================
``clk``    1.0416 ns         1.000 ns         10 ns
``pclk``   10 ns             10 ns            10 ns
=========  ================  ===============  =========================

The setup uncertainty is 30 ps and the hold uncertainty 8 ps in both modes.
Port budgets count from the mean clock arrival. Front-end ports get 40% of
the period and DRAM-side ports 45%. APB ports get 50% of ``pclk`` in both
modes, and all other ports 40% of the shift clock in ``shift``.

7.2 Resets
----------

ASAP7 has no scan flop with an asynchronous reset, so all flops reset
synchronously. The top synchronizes ``rst_n`` into ``clk`` with
``tc_sync`` and owns the other reset synchronizers of the core. ``tc_csr``
synchronizes ``presetn`` and ``rst_n`` into ``pclk`` itself, so that the APB
side can answer at once while it sees the core in reset. Each side of the
crossing clears only its own state on its own reset, and the other side
then completes the handshake alone, so a reset of either domain in
mid-transfer leaves the crossing idle. Datapath flops that need no reset
(pair buffers, write queue data, pipeline data) have none.

The behaviour of each reset alone and of both together, and the minimum
length of 40 ns, are given in the Tag Cache Interface specification, section
7. The length covers three edges of the slower clock, which is what the
synchronizer of the other domain needs to assert.

7.3 Crossing
------------

An APB access is passed to the core over a four-phase request and
acknowledge handshake, each level crossing through a two-flop synchronizer.
Address, write data and read data are held stable in registers while their
level crosses, so they need no synchronizer. An access costs 3 to 5 wait
states, set mostly by the two ``pclk`` synchronizer delays of the
acknowledge and of its return to idle.

7.4 Clock gating
----------------

Wide registers that load rarely (pair buffers, drain register, write queue
rows, replay queue entries) are clocked through ``tc_clock_gate``. Each gate
takes ``scan_en`` on its test enable, so all flops shift in ``shift``.

8. Test
=======

Each flop is on one of 16 scan chains, 15 on ``clk`` (chains 0 to 14) and
one on ``pclk`` (chain 15), using ``scan_in[q]`` and ``scan_out[q]``. The
RTL declares the scan ports and ties ``scan_out`` low. After the floorplan
the flops are swapped to ``SDFHx1_ASAP7_75t_R`` and the chains are stitched
by location after the first global placement. The two stages of a
synchronizer stay next to each other in one chain, and no chain ends on a
synchronizer's first stage. The 15 ``clk`` chains are balanced within one
flop of each other. The scan flop has only an inverting output, so the
shifted data inverts at every stage. The SRAMs are not wrapped for test.

9. Floorplan and power grid
===========================

9.1 Outline
-----------

The outline is a rectangle of 2.2:1, the long side on the north and south
edges, sized for 52% utilization at the start of placement (cells and
macros over the core area). It is frozen at RTL freeze (section 10.6). The
cells are counted as they are after the scan swap, so each flop is counted
at the area of the scan flop (0.365 um2, 0.073 um2 more than the plain
flop). The core area is the cell and macro area divided by 0.52, the height
is the square root of that area over 2.2, and both are rounded up to whole
rows (0.27 um) and sites (0.054 um, 11 sites to a row so that the ratio
stays exact). The outline was sized at the first RTL freeze (57,702
cells), and the synthesis of the RTL frozen now still rounds up to the
same rows and sites. The following table gives the derivation from that
synthesis, with ``TRACKER_DEPTH`` at |depth|.

=========================================  ============
Item                                       Value
=========================================  ============
SRAMs, 16 data and 4 block-tag             23,916 um2
Cells with plain flops, 58,146 cells       10,883 um2
Scan swap, 23,947 flops                    1,746 um2
Cells and macros                           36,545 um2
Core area at 52%                           70,279 um2
Core height, 662 rows (661.97)             178.74 um
Core width, 7,282 sites                    393.23 um
=========================================  ============

Rounding up makes the core 70,286 um2, so placement starts at 52.0%. The
die adds 44 sites on each side and 4 rows at the top and the bottom, which
keeps it at 2.2:1 (397.98 x 180.90 um, 71,995 um2). The core must also be
wide enough for the macro row with gaps of at least 3 um (section 9.3),
378.5 um, which it is.

9.2 Bands
---------

The core is divided into three horizontal bands, listed from north to
south in the following table. The south band holds about two thirds of the
placed cell area, so it takes 66% of the 94.2 um that the macro row
leaves, rounded to 230 rows. The middle band is every row that the data
SRAMs touch, and the north band takes the remaining 118 rows.

========  ========  ==============================================================
Band      Height    Contents
========  ========  ==============================================================
North     31.9 um   Front-end pins and the pipeline in a 20 um middle, the
                    block-tag SRAMs of banks 0 and 1 west of it and of banks 2
                    and 3 east of it, replay queue and coalescer, CSR and
                    crossing at the west end
Middle    84.2 um   The 16 data SRAMs in one row, four slices of four
South     62.1 um   Per slice its compare and modify logic, its write queue,
                    its quarter of the pair buffers and the drain register,
                    over its 256 fill and drain pins. Tracker control and
                    credit logic at the middle
========  ========  ==============================================================

The two bands hold 34,900 um2 in which cells can be placed, after the
block-tag SRAMs and their channels are taken out.

9.3 Macro row
-------------

The data SRAMs are placed in slice order from west to east, and bank order
within a slice, so that each slice sits above its own fill and drain pins.
Within a slice the four macros form two pairs. Each pair is placed as
[MY][channel][R0]: the west macro is mirrored so that both face a shared
pin channel of 12 um, and the pairs meet back to back. A slice is
4 x 16.72 + 2 x 12 = 90.9 um wide, and the four slices are spread with
equal gaps between them and at the ends, about 5.7 um.
The macro pins are on M4 at the channel edge, address and control at the
north end and read data at the south end, so that addresses come from the
north band and read data goes to the south band.

The whole row, channels and gaps included, is a hard placement blockage
and holds no cell rows, because rows less than 14 um wide beside a macro
get no tap cells. The channels carry routing only. Each SRAM input is
driven from a band. The SRAM clock pins are tapped about 60 ps ahead of the
register tree, which eases hold into the SRAMs and setup out of them.

Each SRAM clock pin is driven by a tap buffer of its own, placed beside the
pin. Its input joins the register tree net that brings the pin's lead over
the mean register arrival nearest 60 ps, and at most four taps join one
tree net. A tap's wire loads its net and delays the registers under the
net's other loads, so each choice also counts the delay that the taps on
the net add to those loads against the tree without taps, and a net
delayed by more than 15 ps gets its taps chosen again. The RVT, LVT and
SLVT flavors of the tap share one footprint and move its delay in steps of
about 10 ps. The tree net and flavor are chosen on the global routes, and
after detailed routing each tap takes the flavor that brings its extracted
lead nearest 60 ps. Every lead must lie within 40 to 80 ps.

The block-tag SRAMs of banks *b* and *b*\ ^1 are read together, so each
such pair is placed on one side of the 20 um middle as [MY][channel][R0]
around a pin channel of 12 um, with its inner macro 10 um from the middle.
All 140 signal pins of ``fakeram7_128x64`` lie on one 21.6 um edge on M4,
and mirroring turns both pin edges of a pair toward the channel, where the
wires leave to the north and south. Side by side without a channel, the
pins of one macro would face the obstruction of the other, which covers M1
to M4. Each channel is a placement blockage for the same tap rule. The
pairs stand 8 rows (2.16 um) above the data row, which gives the channels
their south exit and the router a way to the lowest read data pin at the
bottom corner.

9.4 Pins
--------

The ports are placed on the edges of the following table, on M5 along the
north and south edges and on M4 along the west edge.

=======  =====  ==============================================================
Edge     Pins   Ports
=======  =====  ==============================================================
North    97     ``clk`` and ``rst_n`` at the middle, ``req_*`` and ``rsp_*``
                within 60 um of it
South    1,079  Fill and drain data of slice *q* under slice *q*, link control
                (``fetch_*``, ``fill_valid``, ``fill_tag``, ``fill_half``,
                ``fill_credit``, ``drain_valid``, ``drain_addr``,
                ``drain_credit``, ``dram_link_up``) within 40 um of the middle
West     116    APB3 along the north band, ``scan_*`` along the south band
East     0
=======  =====  ==============================================================

The 512-bit fill and drain buses are split by quarter, so that no data bit
runs along the outline.

9.5 Routing layers
------------------

Signals route on M2 to M7, and M1 is left to cell pins and rails. A third of
the M7 tracks is reserved for the top's mesh links crossing the HBM column.
The die is divided into about 20 equal columns (die width over 19.2 um),
and each column carries one vertical blockage stripe a third of its width,
on whole M7 tracks (0.064 um), starting a third of the way into the column.
M8 and M9 carry only the power grid.

9.6 Power grid
--------------

The grid is built of the straps of the following table. The straps of
``VDD`` and ``VSS`` alternate.

=========  ==========  ==========  ===========================  ============================
Layer      Direction   Width (um)  Pitch per net (um)           Role
=========  ==========  ==========  ===========================  ============================
M1, M2     horizontal  0.018       row (0.27)                   Cell rails
M5         vertical    0.12        two pairs per M7 column,     Rails up to M8
                                   2 um apart
M5 (SRAM)  vertical    0.12        2.16 (data), 1.08 (tags)     SRAM M4 pins up to M8
M8         horizontal  1.6         10.8                         Grid
M9         vertical    1.6         21.6                         Grid and supply pins
=========  ==========  ==========  ===========================  ============================

The M9 straps are the block's supply pins, so the supply is taken to be
present along their whole length. The two pairs of M5 straps in each gap
between reserved M7 stripes stand a quarter of the stripe pitch either side
of the gap's middle, so the rails are fed every half pitch and no via stack
from M5 to M8 lands on a reserved track. Over the SRAMs the stacks that
would land in a stripe are left out. A block-tag SRAM draws two to three
times the current of a data SRAM per unit area, so its M5 straps are twice
as dense.

The via stacks from the rails to the M5 straps keep their M3 at the
minimum width, so each has one V2 cut, one V3 cut and two V4 cuts. A wider
M3 pad takes three V2 cuts, and the kit's deck marks the middle one at
every stack (run record P04).

The static drop is limited to 3% of the typical 0.7 V supply per rail,
which is 21 mV from the chip's supply to a cell. The drop of the chip's
grid down to the block's M9 straps adds to the drop inside the block, so
the limit is shared between the two levels as given in the following
table. The block's sign-off limit is its own share.

=========================================  ========  ==========
Level                                      Share     Drop (mV)
=========================================  ========  ==========
Block, M9 straps to cell rails and SRAMs   1.7%      12
Top, chip supply to the block's M9 straps  1.3%      9
Total                                      3.0%      21
=========================================  ========  ==========

The macros take 3 mW for each 256x128 and 1.5 mW for each 128x64 at 1 GHz,
54 mW in all, and the logic is estimated at 40 mW. The same figures serve
both revisions because the grid is frozen for the ECO. The logic draws 57 mA
over the 34,900 um2 of the bands (section 9.2), or at most 1.65 uA/um2, and
a data SRAM 4.3 mA over 1,404 um2, or 3.05 uA/um2. A strap segment of length
*L* between feed points, fed from both ends and loaded evenly with *j* per
um, drops *j r L*\ :sup:`2`/8, where *r* is its resistance per um. With the
kit's layer and via resistances the worst spots in the logic and over an
SRAM drop as given in the following table.

=========================================  ==========  ===========  ===========
Part                                       Length or   Logic (mV)   SRAM (mV)
                                           cuts
=========================================  ==========  ===========  ===========
Rails between M5 straps                    9.6 um      0.2
Via stack M2 to M5                         1 cut       0.2
M5 between M8 straps                       10.8 um     0.9          0.4
Via stack M5 to M8                         20 cuts     0.3          0.2
M8 between M9 straps                       21.6 um     0.2          0.4
Via M8 to M9                               196 cuts    0.1          0.1
Total                                                  1.9          1.1
=========================================  ==========  ===========  ===========

The M5 segment between M8 straps grows with the square of the M8 pitch and
dominated the first grid, which had one pair of M5 straps per column and M8
straps every 21.6 um. That grid was estimated at 9.6 mV in the logic, but
sign-off run S04 measured 19.9 mV (2.84%), worst at the supply pins of the
block-tag SRAMs and in the top rows. The hand figures leave out the SRAMs'
own M4 pins, and the run counts the macro power of this section on top of
the 2.7 mW that each macro's Liberty already gives, about twice the SRAM
current assumed here. The grid of the table halves the M8 pitch and doubles
the M5 straps in the logic and over the block-tag SRAMs. Sign-off probe
P01, on a layout rebuilt with it, measured 7.4 mV (1.06%) on ``VSS`` and
6.1 mV (0.87%) on ``VDD``, still worst at the two inner block-tag SRAMs,
which leaves 4.6 mV of the block's share. These figures rest on the
typical-only SRAM power and are estimates.

The sign-off command adds the macro power of this section to the power
that the SRAM Liberty already gives, so its power and drop figures count
the macros about twice. The drop it reports is therefore a conservative
bound, and its power figure overstates the block by about 54 mW (in S05,
109.1 mW in the SRAMs against the 54 mW of this section).

10. Budgets
===========

10.1 Latency
------------

The latencies of the block are given in the following table, in ``clk``
cycles. Only the first row is a fixed property of the design, and the
others are estimates from the pipeline structure.

=================================================  ==========================
Case                                               Latency
=================================================  ==========================
Hit, miss in the set, or error                     5 (bound 6)
Miss on chip, from acceptance to ``fetch_valid``   about 4 with a credit held
Fill taken to tag write, SRAMs free                about 2 (row read first)
Tag write to first replay response                 about 6
Miss on chip, total                                about 12 + scheduler time
=================================================  ==========================

10.2 Throughput
---------------

The block takes one request per cycle. A hit uses the two block-tag SRAMs
of its bank pair in S1 and one data SRAM in S2. With hits spread over the
banks each block-tag SRAM is therefore busy half the time and each data
SRAM one cycle in 16, and 1.0 lookup per cycle holds. Fills and drains use
the free cycles (section 6.4).

With one update per four lookups, 0.8 lookups per cycle needs the request
port at 1.0 request per cycle, so update writes and drains may not cost a
port cycle. The 0.2 updates per cycle spread over 16 data SRAMs ask for
0.0125 writes per SRAM per cycle, against 15/16 free cycles. One write queue
of 8 rows per slice covers the bursts (section 6.3).

With updates spread over many blocks the drain rate is set by the
watermark and not by DRAIN_DELAY. At 0.2 updates per cycle to distinct
blocks the drain queue reaches 12 blocks in about 60 cycles, and from then
on each block queued makes the oldest one drain, so nearly every update
costs a drain. That is 0.2 drains per cycle, and since a drain reads the
four data SRAMs of its bank, 0.05 reads per data SRAM per cycle. Together
with the requests' 0.0625 reads and the updates' 0.0125 writes each data
SRAM is still free in 7 cycles of 8. Updates that repeat a queued block
cost no further drain.

10.3 Path timing
----------------

The worst paths at the slow corner are estimated in the following table
against 1,042 ps (1,000 ps after the ECO). Each gate is taken at 40 ps,
which is the slow-corner RVT figure at light load, and buffered wire at
0.5 ps per um over the distances of the floorplan at ``TRACKER_DEPTH`` 12
(section 9). OCV adds 5% of the launch, logic and wire delay. An SRAM has
240 ps clock to Q and 55 ps setup, both with the 10% derate of the
typical-only view, and a flop 50 ps clock to Q and 30 ps setup. Every
path has 30 ps of uncertainty. The SRAM clock column is the gain or loss
from the SRAM clock pins being tapped 60 ps early. Gate counts are given in
parentheses, and figures are in ps except the wire length in um.

+----------------------------------------------+--------+-------+------+------+-----+-------+-------+-------+
| Path                                         | Launch | Logic | Wire | Wire | OCV | Setup | SRAM  | Total |
|                                              |        |       | (um) |      |     |       | clock |       |
+==============================================+========+=======+======+======+=====+=======+=======+=======+
| S2: block-tag SRAM, compare (3), way select  | 240    | 320   | 225  | 110  | 34  | 85    | 0     | 789   |
| (1), address mux (2), buffers (2), data SRAM |        |       |      |      |     |       |       |       |
| address                                      |        |       |      |      |     |       |       |       |
+----------------------------------------------+--------+-------+------+------+-----+-------+-------+-------+
| S2: block-tag SRAM, row parity (4), error    | 240    | 400   | 150  | 75   | 36  | 60    | -60   | 751   |
| (1), allocation (2), entry write enable and  |        |       |      |      |     |       |       |       |
| fanout (3), tracker entry                    |        |       |      |      |     |       |       |       |
+----------------------------------------------+--------+-------+------+------+-----+-------+-------+-------+
| S3: data SRAM, SRAM or queue select (2),     | 240    | 160   | 30   | 15   | 21  | 60    | -60   | 436   |
| bank mux (2), row register                   |        |       |      |      |     |       |       |       |
+----------------------------------------------+--------+-------+------+------+-----+-------+-------+-------+
| S4: row register, forward and half select    | 50     | 520   | 280  | 140  | 36  | 60    | 0     | 806   |
| (2), compare (3), hit and victim (3), field  |        |       |      |      |     |       |       |       |
| select and error (3), slice result mux (2),  |        |       |      |      |     |       |       |       |
| response register                            |        |       |      |      |     |       |       |       |
+----------------------------------------------+--------+-------+------+------+-----+-------+-------+-------+
| Pair buffer, read mux (4), fanout (2), write | 50     | 280   | 100  | 50   | 19  | 85    | 60    | 544   |
| mux (1), data SRAM write data                |        |       |      |      |     |       |       |       |
+----------------------------------------------+--------+-------+------+------+-----+-------+-------+-------+

The setup column includes the uncertainty. The address of the data SRAMs
spans the macro row from the middle of the north band, about 170 um each
way, after about 55 um from the block-tag SRAMs to the compare. The S4
result of slice 0 travels from the west end of the south band over the
macro row to the response register in the middle of the north band,
about 280 um. The tracker's entry flags lie in the middle of the south
band, about 150 um from the block-tag SRAMs across the macro row.

The longest path is S4 at about 810 ps, which leaves about 190 ps at
1.0 GHz. The first budget took 20 ps a gate and no wire, which made the
margin look about twice as large. With the compare still behind the SRAM
read in S3, the first placement found that cone 334 ps short, and the
compare was moved to S4 within the 5-cycle latency. The paths that limit the
placed design lie elsewhere, after the request port, where the acceptance
feeds the room count and the replay choice, and in the candidate search of
the coalescer (run record R10 Block-Tag SRAM Pairs). The routed layout at twelve entries
meets 1,042 ps by 88.8 ps after extraction (run record B03 Routed Layout at
Twelve Entries).
The spare latency cycle stays in reserve. On the routed database of the
RTL frozen now, the replay queue's list choice limits setup, +108.8 ps at
960 MHz in sign-off, with the coalescer's candidate search a few ps
behind. At 1.000 ns no endpoint fails in the flow's extracted timing
(+59.0 ps), so the ECO round to 1.0 GHz changes nothing, and sign-off
gives +67.2 ps (run record S14). The SLVT share is 10.8% in both
revisions. These figures are estimates.

10.4 Area
---------

The count by unit of the synthesis at ``TRACKER_DEPTH`` |depth| is compared
with the planned size in the following table, from the run record R09
Count by Unit and Outline at 12. The plan's budget is for 16 entries. The
slices hold the tracker's pair buffers (12,288 flops), which are
bit-sliced into them.

=================================  =======  ======  =======  ======
Unit                               Flops    Flops   Cells    Cells
                                   planned          planned
=================================  =======  ======  =======  ======
Tracker                            17,000   487     24,000   3,493
Replay queue                       1,800    2,158   4,000    5,663
Coalescer and drain register       1,000    987     2,500    5,374
Front end and lookup               900      251     5,000    1,226
Slices (4), with the pair buffers  3,400    19,068  12,500   38,804
CSR and crossing                   700      437     3,000    2,074
Total                              24,800   23,388  51,000   56,634
=================================  =======  ======  =======  ======

The cells exceed the plan by 11%, mostly in the slices' own logic (8-row
write queues and the registered slice result) and in the search and
select logic of the replay queue and the coalescer. The flat synthesis of
the same RTL gives 56,229 cells and 10,631 um2 of cells with plain flops,
12,336 um2 after the scan swap (section 9.1), below the planned 13,000
um2. Against 64,369 cells and 27,748 flops at depth 16 (run record R08 Fill
Capture), each tracker entry adds about 1,090 flops and 2,000 cells.

The sign-off limit of 100,000 cells is a ceiling at twice the planned
size, set before the first synthesis. The block is held to 75,000 cells,
one and a half times the planned size, by a check of its own on the
sign-off report.

10.5 IR drop
------------

The static drop is estimated at 1.9 mV in the logic and 1.1 mV over an
SRAM (section 9.6), against the block's share of 12 mV (1.7% of the
supply), which is the sign-off limit. Run S05 measured 7.4 mV (1.06%).

10.6 RTL freeze
---------------

The RTL is frozen at commit 59ea65c, the last change to the RTL, the SRAM
wrappers and the macro models. The outline was frozen at the first RTL
freeze, commit 5484e30, and is kept. The frozen design is given in the
following table, with the areas as the sign-off command reports them.

=========================================  ===================
Item                                       Value
=========================================  ===================
RTL commit                                 59ea65c
``TRACKER_DEPTH``                          12
Synthesized cells, without the SRAMs       58,146
Core, 662 rows of 7,282 sites              393.23 x 178.74 um
Core area                                  70,285.6 um2
Die                                        397.98 x 180.90 um
Die area                                   71,994.6 um2
Utilization at the start of placement      52.0%
=========================================  ===================

The outline, macro row, pins and power grid stay as they are for both
revisions. A later change to the RTL needs a reason from a sign-off
report, a review finding or a failing test, named in its commit and in
the run records. The floorplan stage stops if a changed netlist no longer
fits the frozen core at 52%.

11. Protocol models
===================

The ordering rules of section 5 are checked with two Murphi models, written
before the tracker, the replay queue and the coalescer, and run by ``make
model`` outside CI. Each run is cut to finish within 5 minutes on 4 threads.
Data is represented as a version per block, so that a stale copy is seen as
an older version.

11.1 Message model
------------------

The message model follows the links, the tracker, the replay queue and the
coalescer at one bank set, with all steps free to interleave. Two pairs map to the bank set and each bank has a single way, so
every fill into an occupied bank needs a victim. The scheduler returns both
halves of a fetch in either order and serves a fetch only after the drains
to its pair sent before it. A fill for an idle entry, for a half already
returned, or for an entry that now holds another pair is an error.

11.2 Pipeline model
-------------------

The pipeline model advances one clock edge per step through acceptance and
S1 to S4, with ``req_ready`` as a register, and holds the tracker, the
replay queue, one slice with one data SRAM and one block-tag SRAM, the
write queue, the coalescer and the drain register. It contains only the
stalls and bypasses of sections 4 to 6: the reserved replay slot, the
bubble, the rule 6 hold, the room reservations, the S4 bypass and the write
queue forwarding, and the fill's tag write followed by its row write. The
blocks belong to different pairs and share the single way, so each fill
evicts. A wide run with three blocks checks safety only, because the
liveness check does not finish at that size.

11.3 Sizes and results
----------------------

The runs are sized and end as given in the following table. Fifteen rules
were removed or changed one at a time, and each change made a property
fail (section 11.6).

=============  =========================================================  ==========  ======
Run            Size                                                       States      Time
=============  =========================================================  ==========  ======
messages       2 pairs on one bank set, 1 way per bank, 2 tracker         15,164,501  162 s
               entries, 2 replay slots, 2 coalescer entries, 2 fetches
               and 1 drain in the scheduler
pipeline       2 blocks on one way, 2 tracker entries, 2 replay slots,    429,769     21 s
               2 write queue rows, 2 coalescer entries, with liveness
pipeline_wide  3 blocks and 3 replay slots, safety only                   14,640,421  134 s
=============  =========================================================  ==========  ======

All three runs end without an error. The properties are listed in the
following table.

============================================================  ==========
Property                                                      Models
============================================================  ==========
Requests to one block take effect in acceptance order         both
At most one tracker entry per pair                            both
A half that an entry will install is not on chip              messages
The cached copy is the newest (no stale read or install)      both
The newest version of every block is in DRAM, on the drain    messages
link, in the drain register, or on chip and queued
Tracker, replay queue, write queue and coalescer never        both
overflow
A fill row write never meets a request read                   pipeline
A held fill or a blocked drain finishes within 6 steps        messages
Something can always proceed until all is empty, and then     messages
DRAM holds every update
Every request taken is answered                               pipeline
============================================================  ==========

11.4 What the models leave out
------------------------------

The message model leaves out the invalidate and flush commands, errors and
parity, the second way of each bank and further bank sets, CTRL.NEIGHBOR
clear, the link going down and resets, and credit latency (a credit is a
free slot in the receiver). The drain timer and watermark are replaced by a
free choice of any queued block at any time, and the 16-cycle wait of rule 6
by a guard that trips on the first request taken while a fill is held or a
drain is blocked.

The pipeline model leaves out the neighbour half and bank *b*\ ^1, further
slices and banks, the fetch link and the scheduler's order (a fill arrives
at any time after the allocation with the DRAM version), errors and
invalidate. It scales the 16-cycle wait and the 8-row write queue down to 2. It keeps
the write queue row of an update that waits on a fill, where the design
gives it up in S2 and claims it again at the replay (section 4.3), so the
release and the later claim are not checked by the model. It also puts
the write queue ahead of every drain read, where the design lets a drain
take the free cycle after its bubble (section 6.4). That exception lasts
one cycle per bubble and never holds back a row of the drain's own block,
so the queue still never waits on a drain that waits on it.
It queues an update's block in the coalescer in S4 and installs a fill with
a block-tag read and a later write, as the RTL does. The message model has
no stages and queues the block at the update's hit, which is equivalent at
its level because the block stays held from S2 to its row write. The
pipeline model proves that every request is answered but not that a
waiting fill is served within a bound, so the bound of section 6.4 rests on
the testbench's hit-stream run.

11.5 Decisions taken with the models
------------------------------------

The models settled the following points, which sections 4 and 5 state:

* The tracker matches on the pair, so a pair has one entry. A request to a
  half that the entry does not install and that is not on chip waits on
  the same entry, which is armed again once both fills are in and no other
  waiter remains. A new entry for the pair, or marking the half wanted in
  the running fetch, would allow two entries for one pair or install a half
  older than a drain sent after the fetch.
* An entry is freed only after both halves have returned, so that a late
  fill of a dropped half never meets a reused entry.
* A demanded half whose victim is held waits in the pair buffer, and asks
  for the victim's drain at once. A held half that nobody waits for is
  dropped.
* Replays leave in order for each block and in any order across blocks.
* The drain read yields to the write queue.
* The holds of an install are checked at its tag write.
* The fetch wait on the drain register is covered by the drain register
  hold and the scheduler's order rule together, and is kept with both.

11.6 Counterexamples
--------------------

Each rule was removed or changed in turn to see that a property fails. The
failures are listed in the following table, and each is a directed case of
the testbench. X, Y and Z are blocks of different pairs in one bank set, and
A0, A1 and B0, B1 are the halves of two pairs in one bank set.

==  =============  ============================================  =================================================
#   Model          Rule removed or changed                       Failure
==  =============  ============================================  =================================================
1   messages       Fetch served before an earlier drain to its   Old A0 installed after A0 was drained and
                   pair                                          evicted (DR-4)
2   messages       Both halves wanted without reading bank       B1 cached twice (DR-2)
                   *b*\ ^1
3   messages       Drain reads while an update is between S2     The update is never drained
                   and its row write (rule 4)
4   messages       Filled half not held while its waiters        The second waiter of A1 misses after B1's fill
                   replay                                        evicts A1 (DR-11)
5   messages       Rule 6 also stops replays                     Deadlock between a held fill and the waiter it
                                                                 needs (DR-11)
6   messages       Entry freed before its dropped half returns   Fill for an idle entry
7   messages       Neither the drain register hold nor the       Old A0 installed. With either rule alone the
                   fetch wait on the drain register              model passes
8   pipeline       Entry stops matching when its last waiter is  A new lookup to Y passes the replaying update
                   reserved, not when it leaves S2               of Y (DR-3)
9   pipeline       No S4 bypass                                  A lookup right after an update of X misses it
10  pipeline       No write queue forwarding                     A lookup two cycles after an update of X reads
                                                                 the old SRAM row
11  pipeline       Write queue rows not reserved at acceptance   Write queue overflow (DR-12)
12  pipeline       Filled block not held until its waiters       X evicted by Y's fill before X's waiter reaches
                   leave S2                                      S2 (DR-11)
13  pipeline_wide  Tracker room counts only the next request,    Tracker overflow with misses at edges 0, 2
                   not those taken and short of their S2 claim   and 3 (DR-1)
14  pipeline       A replay matches its own entry                A miss is never answered
15  pipeline       Holds of an install checked at its tag read,  An update hits X between Y's tag read and
                   not at its tag write                          write, and Y evicts X with its row still
                                                                 queued (lost update)
==  =============  ============================================  =================================================
