.. =====================================================================
.. r06_outline.rst: outline sized with flops at scan size
.. =====================================================================

========================
R07 Outline at Scan Size
========================

1. Cause
========

Up to R06 the outline was sized from the synthesized cell area, so that the
scan swap, which replaces every DFFHQN (0.2916 um2 at x1) by an SDFH (0.3645
um2), raised the starting utilization to about 55%. The outline is now sized
so that the cells after the swap and the SRAMs fill 52% of the core. In the
same run the block-tag SRAMs were lifted eight rows (2.16 um) off the data
row, because their lowest pin could not be reached where it met the data
SRAM's edge, and the APB pins were held to the north band, which keeps the
CSR at the north-west.

2. Result
=========

The floorplan figures before and after are given in the following table.

==============================  ===============  ===============
Figure                          R06              R07
==============================  ===============  ===============
synthesized cells (um2)         12,432           12,432
scan swap growth (um2)          not counted      2,021
SRAMs (um2)                     23,916           23,916
core (um)                       392.6 x 178.5    403.3 x 183.3
starting utilization            55% after swap   51.9% after swap
placed utilization              56%              53%
worst setup slack (ps)          +19.9            +5.5
failing endpoints               0                0
SLVT share of cells             n/a              7.8%
==============================  ===============  ===============

The floorplan check passed on all fourteen targets, and the placed netlist
proved equivalent to the RTL.

3. Not checked
==============

The slack moved by 14 ps between two layouts that both meet, which is within
what a different placement draw gives. Clock tree, routing and hold repair
are still to come.
