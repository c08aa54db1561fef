.. =====================================================================
.. s09_signoff.rst: whole sign-off and release runs of release 1.0
.. =====================================================================

=============================================
S09 Sign-off and Release Runs of Release 1.0
=============================================

1. Run
======

S09 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
2038afd, placed beside the working checkout so that the locked limits
resolve and the lock check is judged. It rebuilt the 960 MHz layout from
synthesis to GDS, ECO round E01 on it, the views of both revisions and the
worst-path tables, then ran the whole sign-off of ``tagcache`` and of
``tagcache_1g`` with 8 jobs each, and the project's own checks of both. It
took 114 minutes and its log was read to its end. Commit 2038afd adds the
scan reorder fix of P03 to the commit of S07. The final DEF and netlist
equal those of S07 byte for byte, and so does E01's DEF, because the round
again found no failing endpoint.

2. Verdicts
===========

The sign-off of ``tagcache`` ended in ``SIGNOFF PASS`` and that of
``tagcache_1g`` in ``SIGNOFF OPEN``, with the ``frozen`` check open as
signoff/pending lists it. Excerpts:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 950 s
   PASS  slack        36 of 36 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2741 s
           note: 53507 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2833 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 784 s
   SIGNOFF PASS tagcache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 986 s
   PASS  slack        36 of 36 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 2025 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 13 s
   SIGNOFF OPEN tagcache_1g (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

The checks that did not apply give the same reasons as in S07. The
``frozen`` check compares nothing when the final DEF equals its start, and
it cannot take the routed database itself as the start, because its own
OpenROAD reads an older schema (0.129 against the database's 0.139). The
own checks ``eco-frozen`` and ``eco-equivalence`` stand in for it.

3. Own Checks
=============

All 14 own checks passed (``ci: 14 passed, 0 failed``). Excerpts:

::

   eco_frozen macros 20 compared
   eco_frozen special_net_lines 99304 compared
   eco_frozen changed 0 of 73582 logic instances, 0.00% (limit 3.0%)
   vt_share: PASS, SLVT share 12.6% within 35.0%
   clock_tree port registers within 26.8 ps of the register mean (limit 50.0)
   SCAN SHIFT PASS
   PASS: 0 targets missed

4. Figures
==========

Every figure that both runs report is equal in S07 and S09. The main ones
are given in the following table.

======================================  ==================  ==================
Figure                                  ``tagcache``        ``tagcache_1g``
======================================  ==================  ==================
Worst setup slack, ``func`` at SS       +113.8 ps           +79.7 ps
Worst hold slack, FF                    +10.1 ps            +10.1 ps
Power, workload, estimate               122.8 mW            125.6 mW
Static drop, worst rail                 1.06% (7.4 mV)      1.08% (7.6 mV)
Mutants caught, all and control         90.0% and 90.0%     90.0% and 90.0%
Coverage, lines and branches            99.8% and 98.3%     99.8% and 98.3%
Cells placed, logic cells               73,562 and 57,645   the same
Deck markers of stock classes           53,507              53,507
======================================  ==================  ==================

The worst-path tables of ``make worst-paths`` in S09 equal those of the
S07 record to the last digit.

5. Release Runs
===============

After S09, the release bars were applied to its build, one run at a time
with 8 jobs. ``signoff run signoff/tagcache.toml --release`` took 55
minutes and ended in ``SIGNOFF PASS``, the record check comparing the
figures with the rows that S09 wrote. ``signoff run
signoff/tagcache_1g.toml --release`` took 40 minutes. Under the release
bars nothing may be open, so its ``frozen`` check, open in S09, failed
there, and every other check passed:

::

   PASS  faults       15 of 15 items passed, 574 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tagcache: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   ERROR frozen       0 of 1 items passed, 12 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tagcache_1g (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

Release 1.0 ships ``tagcache`` signed off and ``tagcache_1g`` from the
same routed database, not signed off, for the reason of section 2.

6. Gaps
=======

- The ``frozen`` check of ``tagcache_1g`` stays open as a fault of the
  command (section 2), so the 1.0 GHz revision is not signed off.
- The grid change of P02, which would remove the V2 markers, is not in
  this release.
- Survivors 4, 7, 11, 95 and 108 stay, with the reasons of the S07 record.
