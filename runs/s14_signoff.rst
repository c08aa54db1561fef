.. =====================================================================
.. s14_signoff.rst: whole sign-off runs S13 and S14 of release 1.3
.. =====================================================================

========================================
S13 and S14 Sign-off Runs of Release 1.3
========================================

1. Runs
=======

Release 1.3 has release 1.2's RTL freeze (commit 59ea65c) and one change
to the layout scripts: each SRAM clock tap's tree net is chosen with the
delay that the net's taps add to its other loads counted in, against the
tree without taps (commit 2def7d1, run record P06).

S13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
2def7d1 beside the locked limits. ``make signoff`` built the layout, ECO
round E01, the views and the worst-path tables in that clone first, as
its prerequisites, and then ran the levels with 8 jobs each. Level
``tagcache`` ended in ``SIGNOFF FAIL`` with 28 checks passed, failed only
by its own pending list:

::

   FAIL  faults       15 of 16 items passed, 781 s
           fail pending/*: nothing fails under the pending row tagcache:faults: remove the row
   SIGNOFF FAIL tagcache (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

All 15 planted faults were caught, ``sram_tap_at_root`` among them, so the
row that release 1.2 had for that fault, and its two rows of the
clock-tree checks, were stale. Level ``tagcache_1g`` then stopped on the
``frozen`` check:

::

   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself

Round E01 had found no failing endpoint at 1.000 ns and changed nothing,
so its final DEF equals the 960 MHz one byte for byte. S13 was stopped
there, during level ``tagcache_1g``, and its own checks did not run.
Commit 31062e2 removed the three stale rows and put the ``tool:`` row of
the ``frozen`` check back.

S14 is the same command on a clean clone of 31062e2. It built the
layout, the ECO round, the views and the tables in the clone and then ran
both levels and the own checks in one call of 128 minutes, whose log was
read to its end. Its final DEF is byte-identical to S13's and to P06's.

2. Verdicts
===========

::

   PASS  slack        36 of 36 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 3056 s
   PASS  faults       15 of 15 items passed, 685 s
   SIGNOFF PASS tagcache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   OPEN  frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        36 of 36 items passed, 991 s
   PASS  faults       2 of 2 items passed, 19 s
   SIGNOFF OPEN tagcache_1g (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

Level ``tagcache`` is signed off. Level ``tagcache_1g`` is not: every
check passed but ``frozen``, which is open on the pending list with the
reason given in section 4.

3. Own Checks
=============

All 15 own checks passed:

::

   clock_tree registers          23879     306.5     324.3     341.3      34.8
   clock_tree port registers within 15.3 ps of the register mean (limit 52.1)
   vt_share: PASS, SLVT share 10.8% within 35.0%
   eco_frozen changed 0 of 72723 logic instances, 0.00% (limit 3.0%)
   view_timing: PASS, 4 sessions, every group within 7 ps, rst_n setup exempt
   ci: 15 passed, 0 failed

The register skew is 34.8 ps at SS against the check's 80 ps (82.6 ps in
S12), with the registers between 306.5 and 341.3 ps around a mean of
324.3 ps. The SRAM leads lie within 50.2 to 64.9 ps, inside 40 to 80 ps.
``eco-clock-tree`` gives the same figures on the 1.0 GHz database, whose
port registers it holds to 50.0 ps. The sign-off command's own skew
figure is 42.1 ps (83.3 ps in S12) and has no limit.

4. ECO Round E01
================

At 1.000 ns the flow timed setup +59.0 ps and hold +12.1 ps before the
round, with no failing endpoint and no net over a limit, so the round
changed nothing:

::

   eco e01: no endpoint fails and no net breaks a limit, so the round changes nothing

The sign-off command's ``frozen`` check refuses a start that equals the
final layout, as it did on releases 1.0 and 1.1, whose rounds also
changed nothing. The pending row ``tagcache_1g:frozen`` gives the
reason, which starts with ``tool:``. The own checks ``eco-frozen`` and
``eco-equivalence`` stand in for it.

5. Worst Paths
==============

The worst setup path at 960 MHz is in the replay queue's list choice,
from ``u_replay.candidate_select[23]`` to ``u_replay.list_second[22][3]``
(19 cells, 675 ps of gates), +108.8 ps in sign-off and +100.6 ps in the
worst-path tables, which time one corner a session. The coalescer's
candidate search follows at +105.7 ps in those tables. Sign-off's worst
hold is a scan hop inside slice 1,
``u_slice_1.g_buffer[18].data_q[28]`` to
``u_slice_1.g_buffer[17].data_q[28]``, at +10.9 ps at FF, where the
tables read +12.3 ps. Sign-off reports five hold paths a clock at FF: on
``clk`` five such hops down to +12.0 ps, on ``pclk`` APB inputs from
+17.7 ps (``pwdata[11]``). Its hold at the other inputs was not read. The
tables' worst hold at each input group is +41.6 ps (front end), +24.7 ps
(DRAM side) and +18.8 ps (APB), so release 1.2's front-end input hold of
+8.2 ps, and the gap of about 5 ps by which the flow read it above
sign-off, no longer set the block's worst hold. The cause of that gap was
not found.

6. Figures
==========

The figures of S14 are set against those of S12 (release 1.2) in the
following table.

===============================  ================  ================
Figure                           S12               S14
===============================  ================  ================
Setup, 960 MHz, func at SS       +33.2 ps          +108.8 ps
Setup, 1.0 GHz, func at SS       +10.9 ps          +67.2 ps
Hold, FF, 960 MHz / 1.0 GHz      +8.2 / +5.3 ps    +10.9 / +10.9 ps
Register skew, clock-tree check  82.6 ps           34.8 ps
Sign-off's clock skew figure     83.3 ps           42.1 ps
Synthesized cells                58,146            58,146
Placed cells                     74,736            72,703
Cell area, with the SRAMs        38,305 um2        38,080 um2
SLVT share                       9.0%              10.8%
ECO instances changed            30 (0.04%)        0
Power, workload                  122.6 / 125.4 mW  122.6 / 125.4 mW
Static drop, worst rail          1.06% / 1.08%     1.06% / 1.08%
Deck markers in stock rules      49,482 / 49,512   48,732 / 48,732
Mutants caught, all / control    90.0 / 90.0%      90.0 / 90.0%
Coverage, lines / branches       99.8 / 98.3%      99.8 / 98.3%
===============================  ================  ================

Power counts the SRAMs about twice and is an estimate, as are the drop
and every path into or out of a macro. Deck markers lie in 13 stock
rules, in the 152 of 760 windows that the deck samples, and are not
judged; they were not sorted by rule and shape in this run. The mutant
survivors are 4, 7, 11, 95 and 107, as in S12.

7. Release Run S14R
===================

S14R is ``signoff run signoff/tagcache.toml --release -j 8`` on S14's
build, after S14, with runs/signoff.csv as S14 wrote it. It took 66
minutes:

::

   PASS  faults       15 of 15 items passed, 689 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tagcache: 30 passed; not applicable: frozen, antenna, rebuilt, levels

8. Not Done
===========

- No release run (``--release``) of ``tagcache_1g`` was made. Under the
  release bars nothing may be open, so its open ``frozen`` item fails it,
  as in S09R1 and S11R1.
- The deck's stock markers were not sorted by rule and shape, and the
  deck ran on 152 of the 760 windows.
- Sign-off's hold at the front-end and DRAM-side inputs was not read,
  since its report gives five paths a clock.
- Which registers the new tree moved on the coalescer's and the replay
  queue's worst paths, against S12, was not read.
