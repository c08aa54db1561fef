.. =====================================================================
.. r08_depth12.rst: count by unit and outline at TRACKER_DEPTH 12
.. =====================================================================

=====================================
R09 Count by Unit and Outline at 12
=====================================

1. Run
======

The RTL now builds twelve tracker entries by default. R09 took commit
839b4d5 (RTL of bc2dada) through ``make synth-units`` and ``make place``
with the floorplan of R08 unchanged. Synthesis gave 56,229 cells, 23,388
registers and 34,022 um2 with the SRAMs, against 64,369 cells and 27,748
registers at depth 16 in R08.

2. Count by Unit
================

The count by unit is compared with the planned size in the following table.
The slices hold 12,288 flops of the tracker's pair buffers, which are
bit-sliced into them.

======================  =============  ===========  =============  ===========  ========
Unit                    Flops planned  Flops found  Cells planned  Cells found  Change
======================  =============  ===========  =============  ===========  ========
tracker                        17,000          487         24,000        3,493      -85%
replay queue                    1,800        2,158          4,000        5,663      +42%
coalescer                       1,000          987          2,500        5,374     +115%
frontend and lookup               900          251          5,000        1,226      -75%
slices (4)                      3,400       19,068         12,500       38,804     +210%
CSR and crossings                 700          437          3,000        2,074      -31%
total                          24,800       23,388         51,000       56,634      +11%
======================  =============  ===========  =============  ===========  ========

The plan's budget is for 16 entries. Tracker and slices together have
19,555 flops against 20,400 planned and 42,297 cells against 36,500. The
pair buffers (12,288 flops) and the tracker's own 487 are a quarter below
the planned 17,000, as the depth is. The excess stays in the slices' own
logic (6,780 flops) and in the search logic of the replay queue and the
coalescer, as in R01.

3. Outline
==========

The outline is sized from the synthesized cell area with every flop at its
SDFH size, so that cells and SRAMs fill 52% of the core. The derivation at
depth 12 is given in the following table.

=============================================  ==============
Figure                                         Value
=============================================  ==============
synthesized cells (um2)                        10,631
scan swap growth (um2)                         1,705
SRAMs (um2)                                    23,916
area at 52% (um2)                              69,715
core height for 2.2:1, whole rows (um)         178.2 (660 rows)
core width, 11 sites a row (um)                392.04
least width of the data SRAM row (um)          378.5
die with margins (um)                          396.79 x 180.36
starting utilization                           51.9%
south band, 66% of the free height (um)        62.1
data SRAM row with its cut rows (um)           84.24
north band (um)                                31.86
=============================================  ==============

At depth 16 the core was 403.3 x 183.3 um. The row of sixteen data SRAMs
with its channels and end gaps still fits the width with 13.5 um to spare.

4. Placed Timing
================

The placed design used 36,913 um2 (53% of the core). Timing missed by
23.2 ps (TNS -0.057 ns), within 5% of the period, with the worst paths
from the DRAM-side fill inputs into the tracker and in the coalescer's
candidate search:

::

   Startpoint: fill_tag[0] (input port clocked by clk)
   Endpoint: u_tracker.taken_valid$_DFF_P_
           -23.17   slack (VIOLATED)

   Endpoint: u_coalescer.candidate_index[*]$_DFF_P_
           -10.02   slack (VIOLATED)

Both are logic depth in the RTL and were passed on with a suggested change.

5. Not Checked
==============

Timing is under ideal clocks and placement wire estimates. Equivalence and
the early sign-off run were not repeated for R09, because R10 followed on
the next commits.
