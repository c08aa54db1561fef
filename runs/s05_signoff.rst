.. =====================================================================
.. s05_signoff.rst: whole sign-off with tuned taps and the new grid
.. =====================================================================

=======================================
S05 Sign-off with the Denser Power Grid
=======================================

1. Run
======

S05 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
8d464ba: the frozen RTL of 5484e30, the SRAM tap tuning of 3b677fc and the
power grid of P01. It rebuilt the layout from synthesis to GDS and ran the
whole sign-off with 8 jobs, then the project's own checks. The clone had no
lock folder beside it, so the lock check printed N/A. The log was read to
its end.

2. Sign-off
===========

The command ended in ``SIGNOFF PASS``. Excerpts:

::

   PASS  lvs          7 of 7 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 577 s
   PASS  slack        36 of 36 items passed, 1369 s
   PASS  crossings    5 of 5 items passed, 1609 s
   PASS  bench        16 of 16 items passed, 1920 s
   PASS  coverage     3 of 3 items passed, 2129 s
   PASS  gatesim      24 of 24 items passed, 2609 s
   PASS  power        4 of 4 items passed, 2659 s
   PASS  routing      6 of 6 items passed, 2709 s
   PASS  ir           2 of 2 items passed, 2981 s
   PASS  drc          3 of 3 items passed, 3614 s
   PASS  mutants      2 of 2 items passed, 3695 s
   PASS  sdc          21 of 21 items passed, 3700 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tagcache: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed too (placement, size, structure, grid, design,
parasitics, electrical, corners, rtl, macros, exceptions, constrained,
clocks). The drc check ran the deck on 152 of the die's 760 windows, as the
command chooses, and left 53,507 markers of the 14 rules that stock blocks
break unjudged. The mutant survivors are those of S04.

3. Own checks
=============

::

   clock_tree registers          23836     324.1     347.7     375.2      51.1
   clock_tree port_registers      1169     332.8     343.0     374.5      41.7
   clock_tree sram_clocks           20     279.5     287.2     294.6      15.1
   clock_tree port registers within 26.8 ps of the register mean (limit 52.1)
   vt_share: PASS, SLVT share 12.6% within 35.0%
   spec_figures: pass ir_drop_pct 1.05571 against 1.7
   ci: 7 passed, 0 failed

The SRAM clock pins lead the register mean by 53.2 to 68.2 ps. The
floorplan check, M7 stripes, scan shift through all 16 chains and the
four-state reset check passed as well.

4. Figures
==========

The figures of the pass are given in the following table, against S04.

==========================================  ==============  ==============
Figure                                      S04             S05
==========================================  ==============  ==============
Setup slack, worst mode and corner          +109.5 ps       +113.8 ps
Hold slack, worst mode and corner           +9.0 ps         +10.1 ps
Total negative slack                        0               0
Global route overflow                       0               0
Router markers after detailed route         0               0
Kit deck markers beyond a stock block's     0               0
Cell area with the SRAMs (layout report)    n/a             38,234 um2
Cell area (sign-off figure)                 14,266 um2      14,217 um2
Power, workload at 960 MHz                  122.6 mW        122.8 mW
Static drop, ``VSS``                        2.84%           1.06% (7.4 mV)
Static drop, ``VDD``                        2.79%           0.87% (6.1 mV)
==========================================  ==============  ==============

The figures equal those of probe P01, which built the same layout. Power
and drop rest on the SRAMs' typical-only Liberty and are estimates.
runs/signoff.csv holds the 15 figures that S05 recorded, and the pictures
``layout.png``, ``backend_routed.png`` and ``backend_congestion.png`` show
its layout. The tightest 2 um square of global routing asks for 119% of
what detailed routing can fill, over 0.3% of the die, and routed clean.

5. Repeat on the views commit
=============================

S06 repeated ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
364457b, which adds the hand-off views to ``make signoff``. It built the
14 files of build/views, ended in ``SIGNOFF PASS tagcache: 27 passed``,
passed all seven own checks, and recorded figures equal to those of S05 to
the last digit, so runs/signoff.csv is unchanged.
