.. =====================================================================
.. r09_btag_pairs.rst: block-tag SRAMs in mirrored pairs
.. =====================================================================

==============================
R10 Block-Tag SRAM Pairs
==============================

1. Cause
========

Up to R09 the four block-tag SRAMs (``fakeram7_128x64``) stood side by
side, two on each side of the 20 um middle of the north band, all with their
pin edge toward the middle. All 140 signal pins of this macro lie on one
21.6 um M4 edge, so the outer macro of each side faced the obstruction of
the inner one across a gap of 15 um. That gap also left row pieces of
12.96 um, which are too narrow for taps beside a macro.

2. Fix
======

Each side now holds one pair of banks that are read together (0 and 1
west, 2 and 3 east), placed as [MY][channel][R0] like the data SRAMs. The
two pin edges face a 12 um channel, which is a placement blockage, and the
wires leave it at both ends, north into the band and south into the eight
rows kept between the pairs and the data SRAM row. The inner backs stay at
the middle plus and minus 10 um. tapcell now drops every row piece under
14 um, which also removes the short pieces of the data SRAMs' halo rows.
The floorplan check gained three targets: the pairs and their channel
width, a placement blockage over each channel with no cell in it, and no
row under 14 um.

In the same step the placement repair was allowed to spend more area on
period (``set_opt_config -area_per_period 20``, kept with the layout
tool's settings), because the core is about half full and the repair had
stopped with room to spare.

3. Placement Draws
==================

Placed slack proved to move by 60 to 90 ps from one placement draw to the
next, with a different worst path each time. The floorplan and the repair
setting were therefore compared over three draws of global placement on the
netlist of R09. The worst setup slack in ps is given in the following table.

=====================  ========  ========  ========
Flow                   Draw 1    Draw 2    Draw 3
=====================  ========  ========  ========
R09 floorplan          -23.2     -15.2     -29.3
pairs                  -65.6     +57.1     -15.9
pairs, repair at 20    -50.4     +32.6     +21.1
=====================  ========  ========  ========

The pairs cost nothing that the draws can show. The repair setting lifted
the worst draw by 15 ps and two of three overall, so it was kept. Draw 1 is
the flow's own.

4. Result
=========

R10 is commit 4af427f (RTL of af79d7a), built by ``make ci-flow`` from an
empty build folder in a clean export of the commit. The figures of R09 and
R10 are given in the following table.

================================  ===============  ===============
Figure                            R09              R10
================================  ===============  ===============
cells after synthesis             56,229           56,224
core (um)                         392.04 x 178.2   392.04 x 178.2
rows                              736              514
worst setup slack (ps)            -23.2            -94.4
total negative slack (ns)         -0.057           -0.735
worst hold slack (ps)             +2.6             +0.7
placed area (um2)                 36,913           36,935
global route overflow             not run          0
floorplan check                   4 missed         0 missed
================================  ===============  ===============

The same commit without the repair setting gave -110.4 ps and -1.74 ns, so
the miss of R10 comes from the draw and the RTL, not from the setting. The
worst paths are logic depth after the request port:

::

   Startpoint: req_valid (input port clocked by clk)
   Endpoint: u_frontend.replay_take$_DFF_P_
         1075.39   data arrival time
          981.02   data required time
          -94.38   slack (VIOLATED)

   Startpoint: u_coalescer.candidate_index[5]$_DFF_P_
   Endpoint: u_coalescer.candidate_index[2]$_DFF_P_
          -39.95   slack (VIOLATED)

About 14 gates follow the 40% input budget of ``req_valid``: the acceptance
feeds the room count, its compare and the replay choice. This and the other
long paths were passed on to the RTL with a suggested change for each.

A global route of the R10 placement on M2 to M7, with the reserved M7
stripes, ended with no overflow after nine rounds:

::

   [INFO GRT-9038] Overflow of the first routes: 4086 tracks on 2768 gcell edges
   Total         11179946       1364282           12.20%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (180.1, 151.6) (182.4, 153.9) um: 119% of
   what detailed routing can fill; 0.3% of the die is above 100%.

The tightest spot lies over the lower part of ``u_btag_1``, where the
channel's south exit meets the wires that cross the macro.

The floorplan check of the new script on the R09 layout missed four
targets, as it should:

::

   FAIL  macro_orientation      u_btag_1 FN, u_btag_2 N
   FAIL  btag_pairs             u_btag_0 to u_btag_1 channel 15.00 um; ...
   FAIL  btag_channels          no placement blockage over the channel at
                                156.68 to 171.68 um, 225.12 to 240.12 um; ...
   FAIL  row_width              222 of 736 rows under 14 um, such as ROW_229_1 (4.70 um)

A copy of the R10 DEF with one channel blockage removed and one buffer
moved into the other channel failed ``btag_channels`` alone.

5. Not Checked
==============

Timing is under ideal clocks and placement wire estimates. The worst slack
of R10 is 9% of the period, outside the 5% that placement is held to, and
stays so until the RTL paths are shortened.

The early sign-off run on the R10 DEF passed placement (taps), exceptions,
constraints and SDC, in 5 min 26 s. Its lock check did not apply, because
the export had no lock folder beside it.

The equivalence check of R10 failed to reach a verdict. It used up its
search budget after 1,476 s and ended with exit 2:

::

   Found difference: NOT VERIFIED (INCONCLUSIVE: budget-exhausted, no-proof)
   suspect: u_tracker.fetch_addr[10]$_DFF_P_ (SDFHx1_ASAP7_75t_R) net at its data
   suspect: u_coalescer.drain_addr[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) net at its data
   Verdict: INCONCLUSIVE (exit 2): ... the reset leaves registers unset, so it
   may hold with unset_registers: chosen_after_reset

Up to R08 the check proved the placed netlist equal in under a minute. The
same commit without the repair setting had not ended either when it was
stopped after 11 minutes, so the setting is not the cause. The checker
named datapath registers without a reset as the likely reason, but that
was not the cause either. Each revision was later synthesized and checked
alone: the check first failed to decide at bc2dada, which set twelve
tracker entries. At that depth nine reads index past the end of 12- and
24-entry arrays (SV-276 in the reference's log), and the check had to show
that none of those undefined values is ever seen. The netlist that
synthesis writes behaved as the placed one, so the layout stages add
nothing. With the reads given a defined value (5484e30) the placed netlist
proves in under a minute. No difference was found in any run.
