.. =====================================================================
.. r01_synthesis_cells.rst: cell count by unit at the first synthesis
.. =====================================================================

=====================================
R01 Cell Count by Unit at Synthesis
=====================================

1. Run
======

The first full synthesis of the RTL (``make synth``) gave 67,735 cells and
26,368 registers. The RTL changed within the hour, and the count by unit
(``make synth-units``, a second run that keeps the eight units apart) was
taken on that version: 64,827 cells with the 20 SRAMs, 27,756 registers and
35,802 um2, of which 23,916 um2 are SRAMs. Both runs are at the slow corner
with RVT, LVT and SLVT, every register kept.

2. Result
=========

The count by unit is compared with the planned size in the following table.
The slices hold the tracker's pair buffers, which are bit-sliced into them,
so 16,384 of the slices' flops belong to the tracker's budget.

======================  =============  ===========  =============  ===========  ========
Unit                    Flops planned  Flops found  Cells planned  Cells found  Change
======================  =============  ===========  =============  ===========  ========
tracker                        17,000          600         24,000        4,463      -81%
replay queue                    1,800        2,302          4,000        6,244      +56%
coalescer                       1,000          966          2,500        5,323     +113%
frontend and lookup               900          251          5,000        1,235      -75%
slices (4)                      3,400       23,200         12,500       45,416     +263%
CSR and crossings                 700          437          3,000        2,126      -29%
total                          24,800       27,756         51,000       64,807      +27%
======================  =============  ===========  =============  ===========  ========

Taken together, tracker and slices have 23,800 flops against 20,400 planned
and 49,879 cells against 36,500. The pair buffers match the plan (16,984
flops with the tracker's own 600). The excess is in the slices' own logic,
6,816 flops against 3,400: each write queue has 8 rows, where the budget
counted 4, and the slice result is registered twice. The replay queue and
the coalescer are twice their budget in cells, mostly search and select
logic over their 32 and 16 entries.

3. Consequence
==============

At 64,807 cells the block stays under the ceiling of 100,000 cells. The
floorplan is sized from the synthesized cell area (12,432 um2 on the later
RTL), not from the cell count, and gives a core of 392.6 x 178.5 um at 52%,
close to the plan's estimate of 395 x 180 um.
