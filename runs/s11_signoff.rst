.. =====================================================================
.. s11_signoff.rst: whole sign-off and release runs of release 1.1
.. =====================================================================

=============================================
S11 Sign-off and Release Runs of Release 1.1
=============================================

1. Runs
=======

Release 1.1 changes the layout scripts of release 1.0 (design commit
2038afd, run S09) and leaves the RTL frozen. The rail stacks of the grid
draw one V2 cut, hold is repaired again on the extracted routes (run
record P04), the views' constraints are read after extraction, and
``make signoff`` runs the flat-against-model check ``view-timing`` among
its own checks.

S10 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
374583f beside the working checkout. Its ``tagcache`` run ended in
``SIGNOFF FAIL`` on the planted faults alone:

::

   ERROR faults       14 of 15 items passed, 812 s
           error scan_flops_swapped: the fault's build failed, which is no catch ...
           plant: the chain leaves the flops within ten links
   SIGNOFF FAIL tagcache (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The plant of ``scan_flops_swapped`` walks ten scan links from the first
flop, and the new hold repair had put a buffer on one of them, so the
fault was never planted. The plant now starts from the first flop whose
next ten links run from flop to flop (commit 1767366). S10 was stopped
during the ``tagcache_1g`` run, before its own checks, and its rows of
runs/signoff.csv were not kept. Every other ``tagcache`` check of S10
passed, and its layout, netlists and views equal those of S11 byte for
byte.

S11 is the same command on a clean clone of 1767366. It rebuilt the
960 MHz layout from synthesis to GDS, ECO round E01 on it, the views of
both revisions and the worst-path tables, then ran the whole sign-off of
``tagcache`` and of ``tagcache_1g`` with 8 jobs each, and the own checks
of both. It took 138 minutes and its log was read to its end.

2. Verdicts
===========

The sign-off of ``tagcache`` ended in ``SIGNOFF PASS`` and that of
``tagcache_1g`` in ``SIGNOFF OPEN``, with the ``frozen`` check open as
signoff/pending lists it. Excerpts:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  slack        36 of 36 items passed, 1465 s
   PASS  ir           2 of 2 items passed, 1966 s
   PASS  drc          3 of 3 items passed, 2754 s
           note: 48278 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2862 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 936 s
   SIGNOFF PASS tagcache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   OPEN  frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  slack        36 of 36 items passed, 1995 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s
   SIGNOFF OPEN tagcache_1g (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

The installed command (1.6d) still refuses the round, because E01 changed
no cell and its DEF equals the start, so the ``tool:`` row stays, with
E01's instance count of S11.

3. Own Checks
=============

All 15 own checks passed (``ci: 15 passed, 0 failed``), among them the
new ``view-timing``. Excerpts:

::

   eco_frozen changed 0 of 72733 logic instances, 0.00% (limit 3.0%)
   clock_tree port registers within 23.4 ps of the register mean (limit 52.1)
   vt_share: PASS, SLVT share 10.9% within 35.0%
   SCAN SHIFT PASS
   view_timing: PASS, 4 sessions, every group within 7 ps, rst_n setup exempt
   PASS: 0 targets missed

The figures of ``view-timing`` by port group are given in the Tag Cache
Integration Notes, section 10.2.

4. Figures
==========

The main figures of release 1.0 and release 1.1 are given in the
following table. The power figures count the SRAM power about twice,
because the command adds the specification's macro power to the power
that the SRAM Liberty already gives.

========================================  ==========  ==========  ==========  ==========
Figure                                    1.0, 960    1.1, 960    1.0, 1 GHz  1.1, 1 GHz
========================================  ==========  ==========  ==========  ==========
Worst setup slack, ``func`` at SS (ps)    +113.8      +100.8      +79.7       +59.2
Worst hold slack, FF (ps)                 +10.1       +11.5       +10.1       +11.5
Power, SRAMs counted about twice (mW)     122.8       122.7       125.6       125.5
Static drop, worst rail                   1.06%       1.06%       1.08%       1.08%
SLVT share of the cells                   12.6%       10.9%       12.6%       10.9%
Cells placed                              73,562      72,713      73,562      72,713
Cell area (um2)                           14,217      14,114      14,217      14,114
Wire length (um)                          958,077     956,794     958,077     956,794
Clock skew (ps)                           48.4        44.6        48.4        44.6
Deck markers of stock rules               53,507      48,278      53,507      48,278
Rules of those markers                    14          13          14          13
Mutants caught, all and control (%)       90.0, 90.0  90.0, 90.0  90.0, 90.0  90.0, 90.0
Coverage, lines and branches (%)          99.8, 98.3  99.8, 98.3  99.8, 98.3  99.8, 98.3
========================================  ==========  ==========  ==========  ==========

The deck markers by rule and shape are given in run record P04. The
V2 markers of the grid's rail stacks fell from 4,813 to none. Setup at
960 MHz fell by 13 ps with the new placement and still meets by
100.8 ps. The drop is unchanged, because its worst point lies at a
block-tag SRAM (``u_lookup.u_btag_1``, 7.4 mV on ``VSS`` in S11), whose
grid did not change.

5. Release Runs
===============

After S11, the release bars were applied to its build, one run at a time
with 8 jobs. ``signoff run signoff/tagcache.toml --release`` took 68
minutes and ended in ``SIGNOFF PASS``, the record check comparing the
figures with the rows that S11 wrote:

::

   PASS  faults       15 of 15 items passed, 860 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tagcache: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/tagcache_1g.toml --release`` took 51 minutes. Under
the release bars nothing may be open, so its ``frozen`` check, open in S11,
failed there, and every other check passed:

::

   ERROR frozen       0 of 1 items passed, 18 s
   PASS  faults       2 of 2 items passed, 12 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tagcache_1g (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

Release 1.1 ships ``tagcache`` signed off and ``tagcache_1g`` from the
same routed database, not signed off, for the reason of section 2.

6. Gaps
=======

- ``tagcache_1g`` is not signed off. The command's ``frozen`` check
  cannot judge a round that changed nothing, and ``eco-frozen`` and
  ``eco-equivalence`` stand in (signoff/pending).
- S10's ``tagcache_1g`` run and own checks did not finish, since S10 was
  stopped once its ``tagcache`` verdict was known.
- The drc check runs the deck on 152 of the die's 760 windows, so the
  marker counts are of those windows.
- ``view-timing`` times the ports only. The paths inside the block are not
  in the models and were not compared, and the ``rst_n`` setup arc is left
  out of its verdict.
- The CI entry point ran on a clean clone of 0df98db, a documents-only
  descendant of the design commit, with an empty home folder (``ci: 6
  passed, 0 failed``, 778 s). It does not run the layout after placement.
- Mutant survivors 4, 7, 11, 95 and 108 stay, with the reasons of run
  record S07.
