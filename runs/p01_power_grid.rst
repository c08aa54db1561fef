.. =====================================================================
.. p01_power_grid.rst: denser M5 and M8 straps against the static drop
.. =====================================================================

=====================================
P01 Power Grid for the Block's Share
=====================================

1. Cause
========

S04 passed the locked 3% but dropped 19.9 mV (2.84%) on ``VSS`` and 2.79%
on ``VDD``, against the block's share of 1.7% (12 mV). The worst points were
the supply pins of the block-tag SRAMs at y = 160 um and the top logic rows
at y = 176 um. Both lie far from the M8 straps, which stood every 21.6 um
for each net, and the logic hung from one pair of thin M5 straps per M7
column. The drop along an M5 segment grows with the square of the M8 pitch
(Tag Cache Specification, section 9.6).

2. Change
=========

The grid of 8d464ba has M8 straps every 10.8 um for each net, two pairs of
M5 straps in each gap between reserved M7 stripes, and M5 straps at 1.08 um
over the block-tag SRAMs. The M9 straps, the supply pins and the cut
pitches of the stacks are unchanged. The M8 offset keeps the straps that
pdngen adds in the channels between the SRAMs 1 um or more from the other
net's M8. The number of stacks left out where they would land in a
reserved M7 stripe rose from 352 to 759, all over the SRAMs.

3. Run
======

P01 rebuilt the layout of 69147d0 with the grid of 8d464ba on a clean
clone, then ran ``signoff run signoff/tagcache.toml --only
ir,grid,drc,lvs,routing,slack,electrical,power,macros`` with 8 jobs. Each
check passed. Excerpts:

::

   PASS  grid         7 of 7 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  slack        36 of 36 items passed, 646 s
   PASS  routing      6 of 6 items passed, 1413 s
   PASS  power        4 of 4 items passed, 1865 s
   PASS  ir           2 of 2 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 2435 s
           note: 53507 markers lie in 14 rules that stock blocks break too, and are not judged
   figures: wire_length_um=9.5808e+05 power_mw=122.83 period_ns=1.0416
            setup_slack_ns=0.11383 hold_slack_ns=0.010088

The drop analysis reported:

::

   VDD  Worstcase IR drop: 6.12e-03 V   Percentage drop: 0.87 %
   VSS  Worstcase IR drop: 7.39e-03 V   Percentage drop: 1.06 %

4. Results
==========

The figures before and after are given in the following table.

==================================  ===============  ==============
Figure                              S04              P01
==================================  ===============  ==============
Drop, ``VSS``                       19.9 mV (2.84%)  7.4 mV (1.06%)
Drop, ``VDD``                       19.5 mV (2.79%)  6.1 mV (0.87%)
Worst point                         block-tag pins   block-tag pins
Setup slack                         +109.5 ps        +113.8 ps
Hold slack                          +9.0 ps          +10.1 ps
Markers of stock rules, not judged  43,084           53,507
==================================  ===============  ==============

The worst point is still at the two inner block-tag SRAMs (x = 181 and
217 um), which leaves 4.6 mV of the block's share. The markers of the 14
stock rules rose with the number of vias, mostly V4.M5.AUX.2 and
V5.M6.AUX.2; the command does not judge them. P01 ran only the checks
listed, and the whole sign-off of the new grid is S05.
