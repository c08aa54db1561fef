.. =====================================================================
.. integration.rst: notes for placing the tag cache in the chip
.. =====================================================================

===========================
Tag Cache Integration Notes
===========================

1. Block in the chip
====================

The tag cache is a flat hard block, placed once per HBM3 channel (32 times
in the chip). It sits between the channel's cache controller on its north
edge and the channel scheduler on its south edge, with the APB
configuration bus and scan on its west edge. The port protocols are defined
in the Tag Cache Interface specification, and the outline, bands and grid
in the Tag Cache Specification, section 9.

The request address is the channel-local byte address. The channel-select
bits must be removed before ``req_addr``, and ``req_addr[51:39]`` must be
zero, or the request is answered with a range error.

2. Neighbours' obligations
==========================

The two neighbours must keep the rules of the following table. Breaking
one of them is outside the specification, and the block does not detect
every case.

=====================  ==========================================================
Neighbour              Obligation
=====================  ==========================================================
Cache controller       Accepts ``rsp_valid`` in any cycle, because the response
                       has no ready. Matches responses to requests by
                       ``rsp_id`` where it needs to.
Channel scheduler      Grants credits only while ``dram_link_up`` is high, and
                       clears its side of all three links when it falls.
Channel scheduler      Returns both halves of each fetch with its
                       ``fetch_tag``, and sends a fill only holding a credit.
Channel scheduler      Serves a fetch only after writing every earlier drain to
                       either block of its pair.
Channel scheduler      Discards the returns of fetches sent before a core reset.
=====================  ==========================================================

3. Clocks
=========

The block has two clock inputs, given in the following table. Both must run
during every reset. Outside a reset ``pclk`` may stop, and the core runs on
without it.

=========  =========================  ================  =======================
Clock      Function                   Shift             Pin
=========  =========================  ================  =======================
``clk``    1.0416 ns, 1.000 ns after  10 ns             North edge, middle
           the ECO
``pclk``   10 ns, asynchronous        10 ns             West edge
=========  =========================  ================  =======================

``clk`` feeds one balanced tree. The SRAM clock pins are tapped about 60 ps
ahead of the register tree on purpose, and the delivered timing model
includes this. The two clocks meet only in the block's register crossing,
which the constraints declare asynchronous, so the chip needs no timing
between them.

4. Resets
=========

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous to
both clocks. They may be asserted alone, or together in any order, and
released in any order. Each must be held low for at least 40 ns with both
clocks running. At power-up both are asserted while the clocks start. After
``rst_n`` is released the block clears its block tags for 128 cycles, then
raises ``dram_link_up`` and ``req_ready``. The scheduler starts its links
when ``dram_link_up`` rises, and the controller needs no wait of its own
because ``req_ready`` stays low until then. Configuration writes can be made
during the clear.

A core reset alone drops every request in flight without response and loses
the updates still queued for drain, so the chip must treat it as a loss of
the channel's tag state. The sequence to take a channel down cleanly is to
clear CTRL.ENABLE, wait for STATUS.IDLE, and then assert ``rst_n``.

5. Port budgets
===============

All ports are registered inside the block. The chip gets the share of the
period given in the following table, counted from the mean clock arrival.
Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs
with a 10 fF load.

==================================  ======  ===========  ==========  =========
Ports                               Clock   Share        960 MHz     1.0 GHz
==================================  ======  ===========  ==========  =========
``req_*``, ``rsp_*``                clk     40%          417 ps      400 ps
``fetch_*``, ``fill_*``,            clk     45%          469 ps      450 ps
``drain_*``, ``dram_link_up``
APB3, both modes                    pclk    50%          5,000 ps    5,000 ps
All but APB3, ``shift`` mode        both    40%          4,000 ps    4,000 ps
==================================  ======  ===========  ==========  =========

6. Pins
=======

The signal pins are placed by side as given in the Tag Cache Specification,
section 9.4. The pins of the north and south edges are on M5 and those of
the west edge on M4. The 512-bit fill and drain buses are ordered by
quarter from west to east, each quarter under the slice that uses it, so
the scheduler's buses should arrive spread along the south edge in the
same order. No signal pin is on the east edge.

7. Power
========

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are the M9
straps of the block's grid, vertical and running the full height, 1.6 um
wide and 21.6 um apart for each net. The top connects its grid to all
straps. The grid inside the block is described in the Tag Cache
Specification, section 9.6.

The static drop limit of 3% of the 0.7 V supply per rail is shared between
the levels, because the chip's drop down to the M9 straps adds to the drop
inside the block. The block keeps its own drop within 1.7% (12 mV), and the
chip's grid must deliver the supply to every M9 strap of the block within
the remaining 1.3% (9 mV). The plan gives the block about 94 mW at 1 GHz,
54 mW in the macros and 40 mW in the logic. Sign-off run S14 counted
122.6 mW at 960 MHz and 125.4 mW at 1.0 GHz in the testbench's workload.
Both count the SRAM power about twice, because the command adds the
plan's macro power to the 2.7 mW that each macro's Liberty already gives.
The chip should plan for the larger figure until the SRAMs have real data.
Both figures rest on typical-only SRAM data and are estimates.

8. Routing over the block
=========================

The block uses M1 to M7 for signals and M8 and M9 for power only. A third
of the M7 tracks is left free for the top, as one vertical stripe in each
of about 20 equal columns of the die, a third of the column wide. The
Tag Cache Specification, section 9.5, gives the exact rule. The
chip's mesh links that cross the HBM column may use these stripes from the
north edge to the south edge. The LEF abstract keeps the stripes free of
M7 obstructions.

9. Scan
=======

The block has full scan in 16 chains, with the modes of the following
table. All flops are scan flops, and the clock gates take ``scan_en`` on
their test enable.

======  ===========  ==========================================================
Mode    ``scan_en``  Use
======  ===========  ==========================================================
func    0            Normal operation
shift   1            Chains 0 to 14 shift on ``clk``, chain 15 on ``pclk``,
                     both at 10 ns
======  ===========  ==========================================================

Chain *q* runs from ``scan_in[q]`` to ``scan_out[q]``. The 15 ``clk``
chains are balanced within one flop of each other, at about 1,555 flops
each with twelve tracker entries. The chain on ``pclk`` holds the APB side of
the register interface and is much shorter, about 70 flops. The scan flop
has only an inverting output, so the data inverts at every stage and a
pattern leaves a chain inverted when the chain length is odd. The
SRAMs are not wrapped for test, so their outputs are not observable through
the chains and their read data is unknown in capture.

10. Views delivered
===================

The block is delivered in two revisions: ``tagcache`` closed at 960 MHz and
``tagcache_1g`` closed at 1.0 GHz by a timing ECO on the same placement,
grid and clock tree. ``make views`` builds the views of the following table
from the routed database into build/views, and ``make eco-views`` builds the
same set for ``tagcache_1g`` from the last ECO round into build/views_1g.

===============================  =====================================================
File                             Content
===============================  =====================================================
tagcache.gds                     Merged layout, the SRAMs as empty cells
tagcache.lef                     Abstract with pins, supply straps and obstructions
tagcache_SS.lib, _TT, _FF        Timing model of the ports at each corner
tagcache.v                       Verilog of the routed design, without fillers
tagcache_SS.spef, _TT, _FF       Parasitics of the routed design at each corner
tagcache_func_SS.sdc, _TT, _FF   ``func`` constraints with their values at the corner
tagcache_shift_SS.sdc, _TT, _FF  ``shift`` constraints with their values at the corner
===============================  =====================================================

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast model takes the slow
clock-to-output. The models are written from the constraints without their
driving cell, so an input arc holds no driver delay and the top adds its
own. They leave out the block's path exceptions that use ``-through`` or
``-to``, so their arcs are pessimistic where such an exception applies. The
kit has one set of extraction rules, so the three SPEF files hold the same
parasitics, but each is written in its corner's session. The
abstract shows the block's real M7 wires and leaves the reserved stripes of
section 8 free. The constraints of both modes are written in sessions of
their corner from the routed database with extracted parasitics and
propagated clocks, without their driving cell, and load in the open timer
alone. Their port delays count from the register whose extracted clock
arrival is nearest the mean at that corner, the register that sign-off
takes.

10.1 Revisions
--------------

Each revision's views come from the database and run given in the
following table. The clock latency is the mean arrival at the registers
from the ``clk`` port, which the chip's tree must balance against its own
registers at each corner. The figures are sign-off's, extracted.

==========================================  ====================  ====================
Item                                        ``tagcache``          ``tagcache_1g``
==========================================  ====================  ====================
Core period in ``func``                     1.0416 ns             1.000 ns
Database                                    build/backend,        build/eco/e01, ECO
                                            routed                round E01
Whole sign-off run                          S14                   S14
``clk`` latency, SS / TT / FF               334 / 252 / 205 ps    334 / 252 / 205 ps
``pclk`` latency, SS / TT / FF              82 / 59 / 47 ps       82 / 59 / 47 ps
Worst setup slack, ``func`` at SS           +108.8 ps             +67.2 ps
Worst hold slack, FF                        +10.9 ps              +10.9 ps
Power, workload, SRAMs counted about twice  122.6 mW at 960 MHz   125.4 mW at 1.0 GHz
Static drop, worst rail, estimate           1.06%                 1.08%
==========================================  ====================  ====================

Round E01 found no failing endpoint at 1.000 ns and changed nothing, so
both revisions have the same layout, and only the period and the figures
that follow from it differ (run record S14). The power figures count the
SRAM power about twice (section 7), so
they bound the block's power and drop from above. Section 10.2 gives the
margin that a top timed with the models must keep at the ports.

The worst path of each port group against its budget of section 5 is
given in the following table, with setup at SS and hold at FF in
``func``. The slack is what the block leaves inside the budget, so a chip
path that uses its whole budget still meets timing.

==================================  ===========  ===========  ===========
Ports                               Setup,       Setup,       Hold, both
                                    960 MHz      1.0 GHz
==================================  ===========  ===========  ===========
Front end, inputs                   +138.6 ps    +113.7 ps    +41.6 ps
Front end, outputs                  +219.5 ps    +194.5 ps    +45.1 ps
DRAM side, inputs                   +126.5 ps    +103.6 ps    +24.7 ps
DRAM side, outputs                  +146.9 ps    +124.0 ps    +40.6 ps
APB, inputs                         +4,615.2 ps  +4,615.2 ps  +18.8 ps
APB, outputs                        +4,663.8 ps  +4,663.8 ps  +77.2 ps
==================================  ===========  ===========  ===========

These come from ``make worst-paths`` in S14, one session a corner with
that corner's parasitics. Their worst setup slack reads under sign-off's
(+100.6 against +108.8 ps at 960 MHz, +59.0 against +67.2 ps at 1.0 GHz).
The scan hop inside a slice that sign-off finds worst in hold, +10.9 ps,
reads +12.3 ps there. Sign-off reports five hold paths a clock: on
``clk`` all five are such scan hops, and on ``pclk`` they are APB inputs
from +17.7 ps (``pwdata[11]``), where the tables give +18.8 ps. Its hold
at the front-end and DRAM-side inputs was not read, so a chip should hold
the block's inputs to the figure of section 10.1. The sign-off state of
each revision is given in the project's README.

10.2 Timing models against the flat block
-----------------------------------------

``make view-timing`` times each revision's final netlist, with the SPEF of
the corner, beside the timing model of the same corner. Both are
instances of one harness in one timer session, under the written ``func``
constraints with the driver and load of section 5 and the block's
derates. Setup is timed at SS and hold at FF. At each port, the model's
slack less the flat block's slack is what a top timed with the model
gains over the real block. The largest gain at any port of each group is
given in the following table, and it is the margin that a top timed with
the models must keep on that group. A negative figure means that the
model is pessimistic at every port of the group. Both revisions give the
same figures, which come from S14.

==================================  ===========  ===========
Ports                               Setup, SS    Hold, FF
==================================  ===========  ===========
Front end, inputs                   +0.04 ps     +1.61 ps
Front end, outputs                  -14.12 ps    -8.24 ps
DRAM side, inputs                   +0.04 ps     +1.27 ps
DRAM side, outputs                  -13.46 ps    -8.21 ps
``scan_in[0]`` to ``[14]``          +0.02 ps     +3.44 ps
``scan_out[0]`` to ``[14]``         -19.44 ps    -11.69 ps
APB, inputs                         +0.05 ps     +0.33 ps
APB, outputs                        -10.61 ps    -5.54 ps
``presetn``, ``scan_in[15]``        +0.04 ps     +4.02 ps
``scan_out[15]``                    -10.68 ps    -5.64 ps
``rst_n``                           +66.97 ps    -0.04 ps
==================================  ===========  ===========

The input hold gain comes mostly from the driver, which sees a model pin
as a lumped capacitance and drives it more slowly than the real net, so
the model's input arrives later. Outputs read pessimistic in the model,
because no clock reconvergence credit crosses its boundary. The model's
arcs carry no derate, so a top must apply the block's derates to them, as
the check does. The setup arc from ``rst_n`` to ``pclk`` includes the
block's ``pclk`` latency, which the bound on that crossing in the block's
constraints leaves out (``set_max_delay -ignore_clock_latency``). The arc
is therefore 67 ps optimistic, and a top that bounds the crossing must
take the block's own figure for it. The check leaves that arc out of its
verdict and holds every other group within 7 ps.

Paths inside the block are not in the models, and the check does not time
them. Twenty-five inputs that drive nothing (``req_addr[5:0]``,
``paddr[1:0]``, ``pwdata[31:16]`` and ``penable``) have neither arcs nor
paths, and ``scan_en`` is held by case analysis.
