.. =====================================================================
.. r05_band_split.rst: height of the south and north bands
.. =====================================================================

=======================
R06 Band Split
=======================

1. Cause
========

In R03 the south band took 56% of the 94.5 um that the data SRAM row leaves
free, close to the plan's 50 and 40 um. It holds the slices' compare and
modify logic, the tracker and its pair buffers, and after placement it held
10,373 um2 of the 15,419 um2 of cells (67%). Its density was 50% against
34% in the north band, and the failing paths in R03 ran from the south
edge's ``fill_tag`` ports into the tracker.

2. Fix
======

The south band's share of the free height was raised in steps on the same
netlist, every other setting unchanged. The results are listed in the
following table.

=============  ==========  ==========  ============  ==========  ==========
South share    South (um)  North (um)  WNS (ps)      TNS (ns)    Failing
=============  ==========  ==========  ============  ==========  ==========
56%            52.9        41.6        -68.7         -1.55       38
59%            55.8        38.7        -5.8          -0.013      3
62%            58.6        35.9        +10.2         0           0
66%            62.4        32.1        +19.9         0           0
=============  ==========  ==========  ============  ==========  ==========

At 66% both bands fill to about 45%. A global route of the 62% and 66%
layouts (M2 to M7, with the reserved M7 stripes) gave no overflow and 16%
of the routing resources in use, the tightest tiles at 120% lying in the
SRAM channels. The flow now uses 66%. The north band keeps 10.5 um of rows
above the block-tag SRAMs.

3. Not checked
==============

Each share was placed once, with the placer's default seed, so part of the
change can be placement noise. Detailed routing was not run.
