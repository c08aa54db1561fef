.. =====================================================================
.. interface.rst: ports, protocols and registers of the tag cache
.. =====================================================================

=====================
Tag Cache Interface
=====================

1. Function at the ports
========================

The tag cache answers tag lookups and tag updates from the cache controller
of one HBM3 channel. Tag entries are kept in DRAM in 64-byte tag blocks, and
the block keeps up to 1,024 of them on chip. A block that is not on chip is
fetched from the channel scheduler together with its neighbour, and a block
that an update has changed is written back to the scheduler later.

Seen from its ports the design is a memory of 2\ :sup:`19` tag blocks whose
contents start as those of the DRAM. Requests to one tag block take effect
and answer in acceptance order, each seeing the effect of all earlier
updates to that block. Requests to different blocks are independent and their
responses may leave in any order. The on-chip copy changes only the latency
of a response and the traffic on the DRAM links, never its contents.

Inputs are sampled and outputs launched at the rising edge of their
clock, and all outputs are driven from flops. In this document edge *n*
means a rising edge of ``clk``, and a signal "at edge *n*" is the value
sampled there.

2. Ports
========

2.1 Parameter
-------------

The top module ``tagcache`` has one parameter, given in the following table.

=================  ====  =======  =====  ===========================================
Parameter          Type  Default  Range  Meaning
=================  ====  =======  =====  ===========================================
``TRACKER_DEPTH``  int   12       12-24  Tracker entries, fetches in flight at most
=================  ====  =======  =====  ===========================================

2.2 Port list
-------------

The ports are listed in the following table in declaration order. Edge is the
side of the outline that carries the pin. Clock is the clock whose rising
edge samples or launches the port.

======================  ===  =====  =====  =====  ==============================================
Port                    Dir  Width  Edge   Clock  Meaning
======================  ===  =====  =====  =====  ==============================================
``req_valid``           in   1      north  clk    Request offered
``req_ready``           out  1      north  clk    Request can be taken (from a flop)
``req_op``              in   2      north  clk    0 lookup, 1 update, 2 and 3 reserved
``req_addr``            in   52     north  clk    Channel-local byte address (section 3.1)
``req_id``              in   8      north  clk    Returned in ``rsp_id``
``req_way``             in   2      north  clk    Way written by an update
``req_entry_valid``     in   1      north  clk    Valid bit written by an update
``req_entry_dirty``     in   1      north  clk    Dirty bit written by an update
``rsp_valid``           out  1      north  clk    Response, high for one cycle per response
``rsp_id``              out  8      north  clk    ``req_id`` of the request answered
``rsp_hit``             out  1      north  clk    Tag found in a valid way
``rsp_way``             out  2      north  clk    Hit way, else victim way
``rsp_dirty``           out  1      north  clk    Dirty bit of ``rsp_way``
``rsp_victim_valid``    out  1      north  clk    Valid bit of the victim (miss only)
``rsp_victim_tag``      out  11     north  clk    Tag of the victim (miss only)
``rsp_error``           out  2      north  clk    0 none, 1 range, 2 opcode, 3 parity
``clk``                 in   1      north         Core clock, 960 MHz
``rst_n``               in   1      north  async  Core reset, active low
``fetch_valid``         out  1      south  clk    Fetch of one pair of tag blocks
``fetch_addr``          out  18     south  clk    Pair index (tag-block index [18:1])
``fetch_tag``           out  5      south  clk    Tracker entry number
``fetch_credit``        in   1      south  clk    One fetch credit per cycle high
``fill_valid``          in   1      south  clk    Return of one tag block
``fill_tag``            in   5      south  clk    ``fetch_tag`` of the fetch answered
``fill_half``           in   1      south  clk    0 even block, 1 odd block of the pair
``fill_data``           in   512    south  clk    Tag block (section 3.2)
``fill_credit``         out  1      south  clk    One fill credit per cycle high
``drain_valid``         out  1      south  clk    Write of one tag block
``drain_addr``          out  19     south  clk    Tag-block index
``drain_data``          out  512    south  clk    Tag block (section 3.2)
``drain_credit``        in   1      south  clk    One drain credit per cycle high
``dram_link_up``        out  1      south  clk    The three DRAM links are up
``pclk``                in   1      west          APB clock, 100 MHz, asynchronous to clk
``presetn``             in   1      west   async  APB reset, active low
``paddr``               in   12     west   pclk   APB3 address, bits [1:0] ignored
``psel``                in   1      west   pclk   APB3 select
``penable``             in   1      west   pclk   APB3 enable
``pwrite``              in   1      west   pclk   APB3 write
``pwdata``              in   32     west   pclk   APB3 write data
``prdata``              out  32     west   pclk   APB3 read data
``pready``              out  1      west   pclk   APB3 ready
``pslverr``             out  1      west   pclk   APB3 slave error
``scan_en``             in   1      west          Scan shift enable, low in function
``scan_in``             in   16     west   note   Scan chain inputs
``scan_out``            out  16     west   note   Scan chain outputs, low until stitching
======================  ===  =====  =====  =====  ==============================================

Scan chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``. ``scan_en``
must be held low in functional operation. Bus ports are numbered from bit 0
(for example ``req_addr[51:0]``).

Data outputs (``rsp_*`` other than ``rsp_valid``, ``fetch_addr``,
``fetch_tag``, ``drain_addr``, ``drain_data``) carry no meaning while their
valid signal is low and can change freely. Data inputs are ignored while
their valid signal is low.

3. Formats
==========

3.1 Request address
-------------------

The request address is split into the fields of the following table.

=========  ==============  ==================================================
Bits       Field           Use
=========  ==============  ==================================================
[5:0]      offset          Ignored
[8:6]      set             Set *s* within the tag block
[10:9]     bank            Bank *b*, equal to index [1:0]
[17:11]    bank set        Row of the bank's block tags, equal to index [8:2]
[27:18]    block tag       Compared with the block tags of the bank set
[38:28]    tag             Compared with the four ways of the set
[51:39]    upper           Must be zero, else the request gets error 1
=========  ==============  ==================================================

The tag-block index *i* is ``req_addr[27:9]`` (19 bits). The pair index is
*i*\ [18:1]. The two blocks of a pair differ only in index bit 0, so they sit
in banks *b* and *b*\ ^1 of the same bank set and carry the same block tag.
The even block (*i*\ [0] = 0) is half 0 of its pair and the odd block half 1.

3.2 Tag block and entry
-----------------------

A tag block holds 8 sets of 4 ways. Entry (set *s*, way *w*) occupies bits
[(4\ *s*\ +\ *w*)\ ·16 +: 16] of ``fill_data`` and ``drain_data``. The entry
fields are given in the following table.

=======  ======  ==============================================
Bits     Field   Meaning
=======  ======  ==============================================
[10:0]   tag     Compared with ``req_addr[38:28]``
[11]     valid   Way holds a line
[12]     dirty   Line is dirty
[14:13]  age     Replacement age, 0 newest, saturates at 3
[15]     parity  ^entry[14:0], so each entry has even parity
=======  ======  ==============================================

3.3 Block-tag row
-----------------

The block tags are internal and are seen at the ports only through error 3
and the placement rules of section 5.6. Each row of a bank's block-tag SRAM
holds the two ways of one bank set, with the layout of the following table
(way *w* is 0 or 1).

==============  =========  ========================================
Bits            Field      Meaning
==============  =========  ========================================
[12w+9:12w]     block tag  Index [18:9] of the block held
[12w+10]        valid      Way holds a block
[12w+11]        parity     ^{valid, block tag}
[24]            MRU        Way installed last
[63:25]         zero
==============  =========  ========================================

4. Requests and responses
=========================

4.1 Transfer
------------

A request is taken at edge *n* when ``req_valid`` and ``req_ready`` are both
high there. ``req_op``, ``req_addr``, ``req_id``, ``req_way``,
``req_entry_valid`` and ``req_entry_dirty`` are sampled at the same edge.
The last three are used by updates only. ``req_ready`` does not depend on
``req_valid``, and a request that has not been taken can be changed or
withdrawn. Each request taken gets one response. The response has
no ready signal and must be accepted by the requester in the cycle it is
valid. At most one response leaves per cycle.

4.2 Latency
-----------

A request taken at edge *n* is answered with ``rsp_valid`` high at edge
*n*\ +5 in the following cases:

* its response is error 1 or error 2
* its block is on chip (section 5.6) and no earlier request to the block is
  waiting for a fill or for its replay
* the block-tag row of its bank set fails parity (error 3) and no earlier
  request to the block is waiting for a fill or for its replay

A request whose block is not on chip waits for the fill of its block and is
then replayed. Its response comes after that fill has been taken, later than
edge *n*\ +5. The response fields show nothing of the wait. A request that
arrives while an earlier request to its block is waiting also waits, to keep
acceptance order.

The requirement allows a latency of up to 6 cycles. The design uses 5 and
keeps the sixth cycle in reserve for timing. Should it be used, every
latency of 5 in this document becomes 6.

With DRAIN_WATERMARK from 1 to 16, and the scheduler returning each fetch
credit within 100 cycles of its fetch, answering each fetch within 100
cycles and returning each drain credit within 100 cycles of a drain, all
requests are answered within 2,000 cycles of their acceptance.

4.3 Response fields
-------------------

A lookup reads the four entries of set *s* of its block (section 3.2) and
answers with the fields of the following table. The victim is the
lowest-numbered way that is not valid. If all four ways are valid, it is the
way with the highest age, with ties going to the lowest number.

========================  ========================  ======================
Field                     Hit                       Miss
========================  ========================  ======================
``rsp_hit``               1                         0
``rsp_way``               hit way                   victim way
``rsp_dirty``             dirty bit of hit way      dirty bit of victim
``rsp_victim_valid``      0                         valid bit of victim
``rsp_victim_tag``        0                         tag of victim
``rsp_error``             0                         0
``rsp_id``                ``req_id``                ``req_id``
========================  ========================  ======================

A hit is a valid way whose tag equals ``req_addr[38:28]``. If several valid
ways match, the lowest-numbered one is the hit way. Lookups never change the
block.

4.4 Update
----------

An update computes its response exactly as a lookup does, from the set
before the write. It then writes the set as follows:

* way ``req_way`` becomes {tag = ``req_addr[38:28]``, valid =
  ``req_entry_valid``, dirty = ``req_entry_dirty``, age = 0} with its parity
* every other way that was valid gets age = min(age + 1, 3)
* every other way that was not valid is left as it was

The written way does not have to be the hit or victim way. An update with
``req_entry_valid`` low invalidates the way. Only updates change ages, so
the victim order is the order of updates, not of lookups.

4.5 Errors
----------

``rsp_error`` takes the values of the following table. A request can only
report one of them, and a lower number wins over a higher one.

=====  ==========================================================  =========
Value  Cause                                                       Latency
=====  ==========================================================  =========
1      ``req_addr[51:39]`` not zero                                *n*\ +5
2      ``req_op`` is 2 or 3                                        *n*\ +5
3      Parity fails in any of the four entries of set *s*, or in   in order
       either way of the bank set's block-tag row in bank *b*
=====  ==========================================================  =========

An error response changes nothing. Its ``rsp_id`` is ``req_id`` and all its
other fields are zero. Errors 1 and 2 answer at *n*\ +5 even when earlier
requests to the same index are waiting, so they are exempt from acceptance
order. Error 3 keeps acceptance order. A request that fails entry parity on
a block that is not on chip reports it after its replay. A block-tag parity
failure in the neighbour bank *b*\ ^1 is not reported. The neighbour is then
treated as present, so its half of a fetch is dropped.

Each error also sets its bit in the ERROR register (section 6.3).

4.6 Order
---------

Requests to one tag block take effect and answer in acceptance order. This
holds across waits, replays, fills, drains and merges of updates into a
pending fill. Requests to different tag blocks may answer in any order, even
when they share a set number, a bank set, a block-tag row or a pair.

5. DRAM links
=============

5.1 Link start
--------------

The three links to the channel scheduler are credit links. Each starts with
zero credits when ``dram_link_up`` rises. A credit is a cycle in which the
credit input or output is high, and several credits need as many cycles.

``dram_link_up`` is low during a core reset and while the block tags are
cleared after it. It rises at the end of that clear, together with
``req_ready`` (if CTRL.ENABLE is set) and STATUS.INIT_DONE, and stays high
until the next core reset. Invalidate does not lower it. While it is low the
block ignores ``fill_valid``, ``fetch_credit`` and ``drain_credit``, and
holds ``fetch_valid``, ``drain_valid`` and ``fill_credit`` low. The
scheduler must then clear its side of the three links and discard the
returns of fetches sent before the reset.

Let *u* be the first edge with ``dram_link_up`` high. ``fill_credit`` is
high at edges *u*\ +1 and *u*\ +2, which gives the scheduler its two fill
credits.

5.2 Fetch
---------

``fetch_valid`` is high for one cycle per fetch. ``fetch_addr`` carries the
pair index and ``fetch_tag`` the tracker entry number (0 to
``TRACKER_DEPTH``\ −1). Each fetch uses one fetch credit, and the block
sends no fetch without one. The block counts up to 31 unused fetch credits,
and the scheduler must not grant more. At most ``TRACKER_DEPTH`` fetches
are outstanding. No pair is fetched again until both fills of its previous
fetch have been taken. A fetch tag is used again only after both fills of
its previous use have been taken.

A fetch is sent after the miss that needs it once a credit is held.
Entries waiting for a fetch are served in turn, starting after the entry
fetched last, so a waiting entry is fetched within ``TRACKER_DEPTH``\ −1
other fetches. Fetches leave at most every other cycle. Both halves are always fetched and returned, whatever CTRL.NEIGHBOR holds.

5.3 Fill
--------

The scheduler answers each fetch with two fills, one per half, in either
order and interleaved freely with the fills of other fetches. A fill is
taken at an edge with ``fill_valid`` high while ``dram_link_up`` is high.
``fill_tag`` is the ``fetch_tag`` of the fetch answered and ``fill_half``
selects the block. The scheduler sends a fill only while it holds a fill
credit. The block raises ``fill_credit`` once for each fill taken, no later
than two edges after it (a fill at edge *f* returns its credit at edge *f*\
+1 or *f*\ +2). At most one credit is returned per cycle.

A fill whose ``fill_tag`` names an entry that is idle, or whose half has
already been returned, is dropped and sets ERROR.FILL_TAG. It still returns
its credit. An entry is idle for fills up to and including the edge at
which its fetch is first seen on the link, so a fill taken at that edge or
earlier is dropped. ``fill_tag`` values at or above ``TRACKER_DEPTH`` name idle
entries.

5.4 Drain
---------

``drain_valid`` is high for one cycle per drain. ``drain_addr`` carries the
tag-block index and ``drain_data`` the whole block. Each drain uses one drain
credit, and the block sends no drain without one. The block counts up to 31
unused drain credits.

The data of a drain is the block after every update to it that was taken
up to some point and after none taken later. Successive drains of one block
carry ever later states. Once STATUS.IDLE is set, the last drain of each
updated block carries its current state, so the DRAM holds all blocks as
the responses describe them.

A block enters the drain queue when an update to it is applied on chip,
unless it is queued already. Updates with an error queue nothing. The
queue holds 16 blocks. A queued block drains when any of the following
holds, the oldest first:

* it has waited DRAIN_DELAY cycles since it was queued (the value at that
  time)
* the queue holds DRAIN_WATERMARK blocks or more (0 disables this)
* a flush is running that covers it
* a fill into its bank set needs its way (section 5.6)

Drains wait for credits, and for updates to the same block that are in the
pipeline, which makes the drain times only a lower bound on these rules.

5.5 Order between drains and fetches
------------------------------------

The scheduler must serve a fetch (return its data) only after it has
written every drain to either block of the pair that was sent before the
fetch. The block in turn never sends a fetch of a pair while a drain of a
block of that pair has been read out and not yet sent, so the fetch always
follows that drain on the links.

5.6 Placement of fetched blocks
-------------------------------

A fetched half is installed in bank *b* = *i*\ [1:0] at bank set *i*\ [8:2]
unless one of these holds, in which case it is dropped:

* the half was on chip when the request that caused the fetch read the
  block tags
* it is the neighbour half, no request waits on it when its fill is taken,
  and CTRL.NEIGHBOR is clear
* it is the neighbour half, no request waits on it, and both ways of its
  bank set are held

A half is installed in the way that is not valid, the lower one first. If
both ways are valid it replaces the way that is not MRU. A way is held while
its block is in the drain queue, has an update in the pipeline or is being
drained, and while requests that waited on it are being replayed. If the
way that is not MRU is held, the other way is used if it is not held. If
both are held, a demanded half waits in the block until one is free, and
its bank set's queued blocks are drained at once. The installed way becomes
MRU. Lookups and updates do not change MRU.

A block is on chip from the write of its fill until another block replaces
it, an invalidate or a core reset. A request that misses on chip while its
pair has a fetch outstanding waits for that fetch. If the fetch does not
install the request's half (it was dropped, or it was on chip at the
allocation and has been replaced since), the pair is fetched again once
both fills of the first fetch have been taken, with the same ``fetch_tag``,
and the request is replayed once, after that second fill.

A testbench can rely on the following consequence. Since the last reset or
invalidate, as long as no more than two different pairs with the same index
bits [8:1] have been fetched, a block of those pairs that has answered once
answers at *n*\ +5 whenever no earlier request to it is unanswered at edge
*n*. A block that has not been fetched since the last reset or invalidate is
not on chip.

6. Registers
============

6.1 APB timing
--------------

The register file sits in the ``clk`` domain and is reached through a
handshake crossing. An access follows APB3. The access phase has wait states
(``pready`` low) until the core has answered. With ``clk`` at 960 MHz or
1.0 GHz and ``pclk`` at 100 MHz an access has between 3 and 5 wait states,
the spread coming from the phase of the clocks and from the crossing's
return to idle after the previous access. ``prdata``
and ``pslverr`` are valid in the cycle ``pready`` is high. Only one access
is in flight at a time, as APB3 requires.

Offsets that are not listed complete with ``pslverr`` and read zero. A
write to a read-only register completes with ``pslverr`` and changes
nothing. A read of any register has no side effect. Reserved bits read zero
and ignore writes.

6.2 Register map
----------------

The registers are listed in the following table.

=============  ===================  ======  ===========  ==========================
Offset         Name                 Access  Reset        Contents
=============  ===================  ======  ===========  ==========================
0x000          CTRL                 RW      0x0000_0003  Enable, neighbour fetch
0x004          COMMAND              WO      0x0000_0000  Flush, invalidate
0x008          DRAIN_DELAY          RW      0x0000_0100  Drain delay in cycles
0x00C          DRAIN_WATERMARK      RW      0x0000_000C  Queue occupancy for drain
0x010          STATUS               RO      see 6.3      State and occupancies
0x014          ERROR                RW1C    0x0000_0000  Sticky errors
0x018          ERROR_INDEX          RO      0x0000_0000  Index of the first error
0x020          LOOKUPS              RW      0x0000_0000  Event counter
0x024          HITS                 RW      0x0000_0000  Event counter
0x028          MISSES               RW      0x0000_0000  Event counter
0x02C          UPDATES              RW      0x0000_0000  Event counter
0x030          FETCHES              RW      0x0000_0000  Event counter
0x034          FILLS                RW      0x0000_0000  Event counter
0x038          DRAINS               RW      0x0000_0000  Event counter
0x03C          REPLAYS              RW      0x0000_0000  Event counter
0x040          PARAMETERS           RO      0x0000_010C  Build parameters
=============  ===================  ======  ===========  ==========================

The reset value of PARAMETERS is given for the default ``TRACKER_DEPTH``
of 12.

6.3 Fields
----------

The fields of the registers are given in the following table.

===============  =======  ===================  =====  ===================================================
Register         Bits     Field                Reset  Meaning
===============  =======  ===================  =====  ===================================================
CTRL             [0]      ENABLE               1      Accept requests (``req_ready`` is low while clear)
CTRL             [1]      NEIGHBOR             1      Install the neighbour half of a fetch
COMMAND          [0]      FLUSH                0      Write 1 to drain every block queued at the write
COMMAND          [1]      INVALIDATE           0      Write 1 to run the invalidate sequence
DRAIN_DELAY      [15:0]   DELAY                256    Cycles a queued block waits before it drains
DRAIN_WATERMARK  [4:0]    WATERMARK            12     Occupancy that drains the oldest block at once
STATUS           [0]      INIT_DONE            0      Block tags cleared after the last core reset
STATUS           [1]      IDLE                 1      No request, fetch, fill, replay, write or drain
                                                      in flight and the drain queue is empty
STATUS           [2]      LINK_UP              0      Value of ``dram_link_up``
STATUS           [3]      FLUSH_BUSY           0      Flush running
STATUS           [4]      INVALIDATE_BUSY      0      Invalidate running
STATUS           [12:8]   TRACKER_USED         0      Tracker entries in use
STATUS           [21:16]  REPLAY_USED          0      Replay queue entries in use
STATUS           [28:24]  COALESCER_USED       0      Drain queue entries in use
ERROR            [0]      BLOCK_TAG_PARITY     0      Error 3 from a block-tag row
ERROR            [1]      ENTRY_PARITY         0      Error 3 from an entry
ERROR            [2]      RANGE                0      Error 1
ERROR            [3]      OPCODE               0      Error 2
ERROR            [4]      FILL_TAG             0      Fill dropped (section 5.3)
ERROR_INDEX      [18:0]   INDEX                0      Index of the first error since ERROR was zero
ERROR_INDEX      [31]     VALID                0      INDEX holds an error
counters         [31:0]   COUNT                0      Events since the last write, wrapping
PARAMETERS       [4:0]    TRACKER_DEPTH        12     Value of the parameter
PARAMETERS       [15:8]   REVISION             0x01   Register map revision
===============  =======  ===================  =====  ===================================================

STATUS reads 0x0000_0002 during the block-tag clear that follows a core
reset, and 0x0000_0007 once it has ended with no traffic.

A COMMAND bit that is written while its own command is running is ignored.
Writing both bits starts both commands. COMMAND always reads zero.

ERROR bits are set at the response of the failing request, or two edges
after the fill is taken for FILL_TAG. Writing 1 to a bit clears it, and a
set in the same cycle wins over the clear. When a write leaves ERROR all
zero, ERROR_INDEX is cleared too. The first error after that loads INDEX
with the request's tag-block index and sets VALID. When a write clears the
only set bits in the cycle in which a new error arrives, the new error's
bit is set and INDEX takes its index. For a FILL_TAG error INDEX holds
{13'b0, ``fill_half``, ``fill_tag``}. If two errors arrive in the same
cycle, the request's error is the one recorded.

The counters count the events of the following table. A write of any value
clears a counter, and an event in the cycle of the clear is not counted.

========  =====================================================================
Counter   Event
========  =====================================================================
LOOKUPS   Request with ``req_op`` = 0 taken, whatever its response
HITS      Response with ``rsp_hit`` high (lookups and updates)
MISSES    Response without ``rsp_hit`` and without error
UPDATES   Request with ``req_op`` = 1 taken, whatever its response
FETCHES   ``fetch_valid``
FILLS     Fill taken, including dropped fills
DRAINS    ``drain_valid``
REPLAYS   Request issued again after waiting, once per request that waited
========  =====================================================================

7. Clocks and resets
====================

7.1 Clocks
----------

``clk`` runs at 960 MHz (1.0416 ns), and at 1.0 GHz in the later revision.
``pclk`` runs at 100 MHz and is asynchronous to ``clk``. Both clocks must
run during a reset, because all flops reset synchronously behind a
two-flop synchronizer of its own domain. Outside a reset ``pclk`` may stop.
The core runs on without it, and APB accesses work again once ``pclk``
runs again.

7.2 Reset lengths
-----------------

``rst_n`` and ``presetn`` are active low and asynchronous to both clocks.
Either can be asserted alone, or both together in any order and overlap.
Each must be held low for at least 40 ns (4 ``pclk`` cycles). This covers
the synchronizers that carry ``rst_n`` into both domains and ``presetn``
into ``pclk``, which need at most three edges of the slower clock.

A reset takes effect at the third or fourth rising edge of the clock of
the logic after the reset input falls. Until then the logic runs on.
Requests taken and fills taken in those cycles are lost without response,
and the block may still drive ``rsp_valid``, ``fetch_valid``,
``drain_valid`` and ``fill_credit`` in them.

7.3 Core reset
--------------

A core reset (``rst_n`` low) drops all requests in flight without
response. It empties the tracker, the replay queue, the drain queue and the
write queues, lowers ``dram_link_up``, and returns all registers to their
reset values. Blocks in the drain queue are lost. After ``rst_n`` rises the
block tags are cleared in 128 cycles with ``req_ready`` low, and the
sequence of section 7.6 follows. During a core reset the block ignores
``req_valid``, ``fill_valid`` and the credit inputs.

While the ``pclk`` side sees the core in reset, every APB access completes
at once, with ``pready`` high in the first cycle of the access phase,
``pslverr`` high and ``prdata`` zero. An access in flight when the core
enters reset completes in the same way, and a write in flight has no effect.
The ``pclk`` side follows ``rst_n`` through its own synchronizer, so an
access that starts within 3 ``pclk`` cycles after ``rst_n`` rises can still
complete in this way. Later accesses complete normally.

7.4 APB reset
-------------

An APB reset (``presetn`` low) clears the ``pclk`` side of the register
interface and returns the crossing to idle. The core, its registers and all
traffic go on. An access in flight is abandoned. A write in flight has
either taken effect fully or not at all. ``pready``, ``pslverr`` and
``prdata`` are low during the reset. An access whose setup phase falls
before the ``pclk`` side has left reset is held with ``pready`` low and
completes normally once it has. No access starts while ``presetn`` is low,
so after an access is abandoned by an APB reset, none starts until
``presetn`` has risen.

7.5 Port states
---------------

The outputs take the values of the following table during a reset and in
the first cycle after it ends.

================  ==============  ================  ============================
Output            Core reset      After core reset  APB reset, and after it
================  ==============  ================  ============================
``req_ready``     0               0 until 7.6       unchanged
``rsp_valid``     0               0                 unchanged
``fetch_valid``   0               0                 unchanged
``drain_valid``   0               0                 unchanged
``fill_credit``   0               0                 unchanged
``dram_link_up``  0               0 until 7.6       unchanged
``pready``        1 in access     1 in access       0 during, normal after
``pslverr``       1 in access     1 in access       0 during, normal after
``prdata``        0               0                 0 during, normal after
================  ==============  ================  ============================

With both resets asserted, the APB outputs are low until ``presetn`` rises
and then follow the core reset column.

7.6 Start-up sequence
---------------------

After ``rst_n`` rises the block goes through these steps:

#. The core leaves reset at the second or third ``clk`` edge.
#. The block tags of all four banks are cleared, one row per cycle for 128
   cycles. The registers can be read and written over APB in this time.
#. ``dram_link_up`` and STATUS.INIT_DONE rise, and ``req_ready`` rises in
   the same cycle if CTRL.ENABLE is set. This happens between 129 and 140
   ``clk`` edges after ``rst_n`` rises.
#. ``fill_credit`` is high at the next two edges (section 5.1).

8. Commands
===========

8.1 Flush
---------

A flush drains every block that is in the drain queue when COMMAND.FLUSH is
written. It runs as follows:

#. FLUSH_BUSY rises in the ``clk`` cycle after the write reaches the core.
#. The blocks queued at that time drain, oldest first, without waiting for
   DRAIN_DELAY, as drain credits allow.
#. FLUSH_BUSY falls when the last of them has been sent on ``drain_valid``.

Requests are accepted during a flush. Blocks queued after the write drain
under the usual rules. To write every changed block back, software clears
CTRL.ENABLE, writes FLUSH and waits for STATUS.IDLE, which implies an empty
drain queue.

8.2 Invalidate
--------------

Invalidate removes all blocks from the chip, after writing back the
changed ones. It runs as follows:

#. INVALIDATE_BUSY rises and ``req_ready`` falls in the ``clk`` cycle after
   the write reaches the core.
#. Requests in the pipeline and those waiting for a fill are answered.
   Outstanding fetches receive both fills, and queued updates are
   written.
#. The drain queue drains completely without waiting for DRAIN_DELAY.
#. The block tags are cleared in 128 cycles.
#. INVALIDATE_BUSY falls and ``req_ready`` rises again if CTRL.ENABLE is
   set.

``dram_link_up`` stays high and the link credits are kept. After an
invalidate all requests miss on chip and is fetched again.

9. Contention
=============

9.1 Requests that meet
----------------------

The following table gives the outcome wherever requests or link transfers
can meet on one address or resource. "Free" means that the order is not
specified and a testbench must accept either.

=========================  ==========================================================
Case                       Outcome at the ports
=========================  ==========================================================
Same block                 Acceptance order. Each request sees all earlier updates,
                           whatever the spacing, even back to back.
Same set                   As for the same block. Two updates to one set in
                           successive cycles age each other as if applied one by one.
Same block-tag row         Different blocks in one bank set answer independently.
                           Order between them is free.
Same data row              The sets of one block that share a data row (same
                           *s*\ [2:1]) answer independently, in acceptance order.
Other half of a pair       Independent blocks. Order between them is free. A fetch
                           for one may bring the other on chip.
Pending fill               A request to a block whose fetch is outstanding waits
                           and answers after the fill, in acceptance order with the
                           others. No second fetch of the pair is sent.
Update to pending block    Applied after the fill is installed, before any later
                           request and before the block can drain.
Drain in flight            Requests to a block being drained answer normally. An
                           update after the drain read queues the block again. A
                           fetch of its pair is sent only after the drain.
Tracker full               ``req_ready`` low. Fetches wait for credits.
Replay queue full          ``req_ready`` low.
Write queue full           ``req_ready`` low.
Drain queue full           ``req_ready`` low. With DRAIN_WATERMARK at 0 or above 16
                           this can last until the oldest queued block has waited
                           DRAIN_DELAY cycles.
Fetch credits at zero      Fetches wait. Requests go on until the tracker is full.
Drain credits at zero      Drains wait. Requests go on until the drain queue is full.
                           Fetches of pairs with a drain waiting are held.
Fill credits at zero       The scheduler holds its fills.
Range or opcode error      Answered at *n*\ +5, ahead of earlier waiting requests
                           to the same index.
Fill for a dropped half    Taken, credit returned, nothing else seen.
Bad ``fill_tag``           Dropped, credit returned, ERROR.FILL_TAG set.
Flush during traffic       Requests go on. Only blocks queued at the write are
                           covered.
Invalidate during traffic  ``req_ready`` falls. Everything taken is answered.
Command while busy         Ignored.
ENABLE cleared in traffic  ``req_ready`` falls. Requests taken, replays, fills and
                           drains go on and are answered.
Different blocks           Independent. Order between their responses is free.
APB during core reset      Completes at once with ``pslverr``, reads zero.
APB reset during traffic   The core goes on. The APB access in flight is abandoned.
=========================  ==========================================================

9.2 Ready rules
---------------

``req_ready`` is low in these cases and high otherwise:

* during a core reset and the block-tag clear after it (section 7.6)
* while CTRL.ENABLE is clear
* during an invalidate (section 8.2)
* in a cycle reserved for a replay
* when the room rule of section 9.3 fails for the tracker, the replay
  queue, the drain queue or the write queue of any slice
* for one cycle each time a step of a fill or drain has waited 16 cycles
  for its SRAMs
* while a drain that has waited 16 cycles on updates to its own block in
  the pipeline, or a fill that has waited 16 cycles on held ways, completes
  (replays continue)

9.3 Room rule
-------------

A request taken at edge *n* is in S1 in the cycle that ends at edge *n*\ +1,
in S2 in the cycle that ends at *n*\ +2, and so on to S4. The value of
``req_ready`` at edge *e*\ +1 is decided in the cycle that ends at edge *e*.
For each resource of the following table it can be high only if

   *F*\ (*e*) ≥ *P*\ (*e*) + *A*\ (*e*) + 1

*F*\ (*e*) is the room free in that cycle and *P*\ (*e*) the number of
requests in the stages that the table lists. *A*\ (*e*) is 1 if a request
of the kind counted is taken at edge *e* and 0 otherwise. The final 1
stands for the request that may be taken at edge *e*\ +1. Requests with
error 1 or 2 are not counted in *P*\ (*e*).

==================  =================  =================  ===============  =============================
Resource            Room               Claimed            Freed            *P*\ (*e*) counts
==================  =================  =================  ===============  =============================
Tracker             ``TRACKER_DEPTH``  At the end of S2   When the entry   New requests in S1 and S2
                    entries            by a miss          retires
Replay queue        32 entries         At the end of S2   When the replay  New requests in S1 and S2
                                       by a waiter        is issued
Drain queue         16 entries         At the end of S4   At the drain     Updates in S1 and S2, and
                                       by an update       read             those in S3 and S4 whose
                                                                           block is on chip
Slice write queue   8 rows             At acceptance by   At the SRAM      Rows queued in the slice,
                                       an update to the   write            its updates in S1 and S2, and
                                       slice                               those in S3 and S4 whose
                                                                           block is on chip
==================  =================  =================  ===============  =============================

For the tracker and the replay queue, *A*\ (*e*) counts any new request
taken at edge *e*. For the drain queue and the write queues it counts an
update taken or replayed at edge *e*, against every slice, because the
rule is formed before the request is decoded. The counts include requests
that will not claim in the end (hits, and updates to a block already
queued), so ``req_ready`` can fall while some room is left. For example,
with two tracker entries free, nothing in flight and misses to new pairs
offered in every cycle, ``req_ready`` is high at two edges in a row and
then low until an entry retires.

An update that waits on a fill is no longer counted from the cycle after
its S2, and counts again from the edge at which its replay is issued. A
replay is issued at edge *e*\ +1 only if the drain queue rule and the write
queue rules hold for it, with the final 1 standing for the replay, and
``req_ready`` is low in that cycle as well. The tracker and replay queue
rules do not hold back replays, because a replay claims neither and only
replays free them. Updates waiting on a fill therefore never stop requests
to blocks that are on chip.

10. Throughput
==============

The block takes one request per cycle. It sustains the rates of the
following table on a workload whose blocks are all on chip, with addresses
spread evenly across the banks and sets, ``req_valid`` always high, and
credits returned at once. The rates are measured as lookups taken per cycle
over at least 10,000 cycles.

====================================  ===========
Workload                              Lookups per
                                      cycle
====================================  ===========
Lookups only (hits)                   1.0
One update per four lookups           0.8 or more
====================================  ===========

The mixed rate of 0.8 lookups per cycle means that requests are taken on
every cycle, because the four lookups and the update of each group of five
share the port.
