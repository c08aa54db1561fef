.. =====================================================================
.. backend_02_twelve_entries.rst: routed layout at twelve tracker entries
.. =====================================================================

=====================================
B03 Routed Layout at Twelve Entries
=====================================

1. Run
======

B03 took the twelve-entry placement of 06:52 (placed WNS +84.8 ps under
ideal clocks, 37,180 um2) through the clock tree, routing, the final reports
and the GDS merge. It is the first run with the fixes that the sign-off run
on B02's successor asked for. Timing is read after extraction at the slow
corner (setup) and the fast corner (hold), as in B01 and B02.

2. Sign-off faults on the run before
====================================

A sign-off run on the layout that followed B02 failed LVS on every cell and
wire and the port buffer rule on one port:

::

   fail gds/cells: 82487 cells differ between the GDS and the database
   fail port_buffers: 1 ports meet logic with no buffer or pad between: psel

The GDS had been streamed in an earlier run than the DEF beside it. The
final DEF had no recipe in the make include, so make kept its old date and
did not stream the GDS again. The DEF and netlist now have a recipe of their
own, and a fresh GDS holds the DEF's instances of all 277 masters at their
places.

Setup repair takes port buffers out, which left ``psel`` driving logic
straight. After the last repair, every port that meets a cell other than a
buffer, an inverter or a scan flop now gets a buffer on its own net. B03
buffered 34 ports (``psel``, ``prdata``, ``pready``, ``pslverr`` and others).

3. Result
=========

The figures of B02 and B03 are compared in the following table.

=============================  ==========  ==========
Figure                         B02         B03
=============================  ==========  ==========
tracker entries                16          12
worst setup slack (ps)         +21.5       +88.8
total negative slack (ns)      0           0
worst hold slack (ps)          +5.1        +10.1
global route overflow          0           0
router markers                 0           0
cells (no fill or taps)        83,902      71,960
SLVT share of cells            9.2%        11.1%
design area (um2)              40,258      38,072
utilization                    55%         54%
register clock arrival (ps)    332..390    305..382
SRAM lead over the mean (ps)   35..64      28..75
scan shift, 16 chains          pass        pass
=============================  ==========  ==========

The clock tree check fails on four SRAMs, which lead the register mean by
28.4 to 39.7 ps against the least of 40 ps. The taps are tuned on global
route estimates, and extraction read single SRAM arrivals up to 17 ps apart
from them, in either direction from run to run. A second run from a clean
build folder gave the same figures.

A trim of the taps after detailed routing, with both nets of a moved tap
routed again and extracted for each try, was tried and not kept. It left
three SRAMs under 40 ps of lead and hold at -5.3 ps, because it came after
the last hold repair, and it added 1.5 minutes to the run.

The pictures ``backend_routed.png`` and ``backend_congestion.png`` showed
B03 (they now show S05). The busiest 2 um square of signal wire was 86% of
its tracks.

4. Not checked
==============

Sign-off has not yet run on B03. The typical corner, IR drop and the kit's
DRC deck were not run here. The fakeram macros have no layout in the GDS.
