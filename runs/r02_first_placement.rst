.. =====================================================================
.. r02_first_placement.rst: placed timing before and after setup repair
.. =====================================================================

================================
R02 and R03 First Placed Timing
================================

1. Runs
=======

R02 took the first full synthesis (67,735 cells) through the floorplan, the
grid, the scan swap, global placement, stitching and legalization, with
design repair but no setup repair. R03 is the same flow on the RTL that
followed, with setup repair under ideal clocks added after legalization
(``repair_timing -setup`` in the last placement stage).

2. Failing paths in R02
=======================

Two groups of paths set the worst slack, both of them logic depth in the
RTL:

::

   Startpoint: u_frontend.replay_take$_DFF_P_
   Endpoint: u_replay.candidate_slot[1]$_DFF_P_
         1355.76   data arrival time
          980.97   data required time
         -374.79   slack (VIOLATED)

   Startpoint: u_slice_3.g_queue[6].row_q[2]$_DFF_P_
   Endpoint: u_slice_3.s4_write$_DFF_P_
         -334.07   slack (VIOLATED)

The first runs through a 32-way priority encoder and two cascaded 32-to-1
selects of the replay lists. The second runs from the write queue's
forwarding compare through the row select, the half select and the way
parity trees. Both were passed on to the RTL with a suggested change, and
the RTL that followed takes the replay choice from flops and moves the set
compare to S4.

3. Result
=========

The change from R02 to R03 is given in the following table.

===========================  ==========  ==========
Figure                       R02         R03
===========================  ==========  ==========
cells after synthesis        67,735      65,655
worst setup slack (ps)       -374.8      -68.7
total negative slack (ns)    -134.3      -1.55
failing endpoints            n/a         38
SLVT share of cells          n/a         11.6%
placed area (um2)            39,649      39,335
===========================  ==========  ==========

In R03 every failing endpoint but three lies behind the input ports
``fill_tag``, ``fill_valid`` and ``fill_half``, which arrive at 45% of the
period and then pass about 16 gates of tag decode before
``u_tracker.entry_buffered``:

::

   Startpoint: fill_tag[3] (input port clocked by clk)
   Endpoint: u_tracker.entry_buffered[1]$_DFFE_PP_
    468.72  468.72 ^ input external delay
          1039.92   data arrival time
           971.24   data required time
           -68.68   slack (VIOLATED)

A register at those ports was suggested for the RTL. The remaining three
endpoints (``u_coalescer.candidate_index``) miss by 2 ps or less.

4. Not checked
==============

Timing is under ideal clocks and placement wire estimates. Clock tree,
global routing and hold repair were not run. Clock gate enables
(``u_slice_*.g_buffer[*].u_gate.u_icg/ENA``) were among the last endpoints
that setup repair worked on and will lose time once the gates are clocked
ahead of their flops.
