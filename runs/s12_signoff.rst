.. =====================================================================
.. s12_signoff.rst: whole sign-off run of release 1.2
.. =====================================================================

===============================
S12 Sign-off Run of Release 1.2
===============================

1. Run
======

Release 1.2 is a new layout from a new RTL freeze (commit 59ea65c). The
tracker sends the start credits of the fill link at the two edges after
``dram_link_up`` rises, fetches and installs waiting entries in turn, and
drops a fill taken at or before the edge at which its tag's new fetch is
first seen. The views write their ``shift`` constraints for each corner,
and the flow reads the constraints again on the extracted routes before
its last hold repair (run record P05).

S12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
331a3ff. The layout, ECO round E01, the views and the worst-path tables
were first built in that clone by ``make gds views worst-paths eco-gds
eco-views eco-worst-paths``, the prerequisites of ``make signoff``, so
that ``make signoff`` found them current and ran the two levels with 8
jobs each and the own checks. That second call took 117 minutes, and its
log was read to its end.

2. Verdicts
===========

Level ``tagcache_1g`` ended in ``SIGNOFF PASS`` with 30 checks passed,
the ``frozen`` check among them. Level ``tagcache`` ended in
``SIGNOFF FAIL`` on one planted fault that could not be judged. Excerpts:

::

   PASS  slack        36 of 36 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 2803 s
   ERROR faults       14 of 15 items passed, 763 s
           error sram_tap_at_root: the command fails without the fault: make[2]: *** [flow/backend.mk:169: clock-tree] Error 1
   SIGNOFF FAIL tagcache (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  frozen       10 of 10 items passed, 222 s
   PASS  faults       2 of 2 items passed, 18 s
   SIGNOFF PASS tagcache_1g: 30 passed; not applicable: antenna, rebuilt, levels, record

The fault ``sram_tap_at_root`` is judged by the own ``clock-tree`` check,
which failed on the clean layout too, so the command could not tell the
fault's failure from the layout's.

3. Own Checks
=============

Thirteen of the fifteen own checks passed. ``clock-tree`` and
``eco-clock-tree`` failed on the register skew of the shared tree:

::

   clock_tree registers          23879     298.6     322.1     381.2      82.6
   clock_tree FAIL: register skew 82.6 ps over 80.0
   eco_frozen changed 30 of 74756 logic instances, 0.04% (limit 3.0%)
   vt_share: PASS, SLVT share 9.0% within 35.0%
   view_timing: PASS, 4 sessions, every group within 7 ps, rst_n setup exempt
   ci: 13 passed, 2 failed

The latest registers are those of replay slots 14 to 16
(``u_replay.g_slot[14].request_q`` at 381 ps), the earliest those of slice
0's install data (``u_slice_0.install_data`` at 299 ps), at SS. Both the
tree builder's skew bound of 40 ps and the gated branches were left as in
release 1.1. The layout picture shows the replay queue's cells in two places, the north band's
east end and the south band's middle. A timing report of one late
register, read after the run, shows where its arrival comes from:

::

   3   4.9  106.1  272.6 ^ clkbuf_4_10_0_clk/Y (BUFx12_ASAP7_75t_L)
   ...
  16  11.2   40.4  381.4 ^ clkbuf_leaf_213_clk/Y (BUFx8_ASAP7_75t_L)
   (u_replay.g_slot[14].request_q[27] at x 286.0, y 159.8 um)

One stage of the tree, ``clkbuf_4_10_0_clk`` with 4.9 fF of pins, takes
106 ps at SS where its neighbours take 30 to 45 ps, so a long unbuffered
wire leads to the replay slots in the north band's east end. Buffering
that branch, or keeping the replay queue in one band, is the next step.

Port registers lie within 41.7 ps of the mean (limit 52.1), and the SRAM leads within 54.4 to
65.5 ps. The sign-off command's own skew figure is 83.3 ps and has no
limit. All three items stand in signoff/pending.

4. ECO Round E01
================

At 1.000 ns the flow timed 17 failing setup endpoints, the worst -24.75 ps:
15 at ``u_coalescer.candidate_index`` and two in the lookup
(``u_lookup.rsp_dirty`` and ``u_lookup.s3_respond``). The
round resized 30 cells and routed 90 nets again, with nothing added,
removed or moved. The sign-off command's ``frozen`` check judged the
round against the 960 MHz layout and passed its 10 items, so the
``tool:`` row of earlier runs, which came from rounds that changed
nothing, is gone.

5. Figures
==========

The figures of S12 are set against those of S11 (release 1.1) in the
following table.

===============================  ================  ================
Figure                           S11               S12
===============================  ================  ================
Setup, 960 MHz, func at SS       +100.8 ps         +33.2 ps
Setup, 1.0 GHz, func at SS       +59.2 ps          +10.9 ps
Hold, FF, 960 MHz / 1.0 GHz      +11.5 / +11.5 ps  +8.2 / +5.3 ps
Synthesized cells                57,702            58,146
Placed cells                     72,713            74,736
Cell area, with the SRAMs        38,131 um2        38,305 um2
SLVT share                       10.9%             9.0%
ECO instances changed            0                 30 (0.04%)
Power, workload                  122.7 / 125.5 mW  122.6 / 125.4 mW
Static drop, worst rail          1.06% / 1.08%     1.06% / 1.08%
Deck markers in stock rules      48,278            49,482 / 49,512
Mutants caught, all / control    90.0 / 90.0%      90.0 / 90.0%
Coverage, lines / branches       99.8 / 98.3%      99.8 / 98.3%
Register skew, clock-tree check  under 80 ps       82.6 ps
===============================  ================  ================

Power counts the SRAMs about twice and is an estimate, as are the drop
and every path into or out of a macro. Deck markers lie in 13 stock rules,
as in S11, and are not judged. They were not sorted by rule and shape in
this run. The mutant survivors are 4, 7,
11, 95 and 107, where 107 is S07's survivor 108 (the reset of S1's replay
flag) under a new number.

6. Not Done
===========

No release run (``--release``) was made on S12's build. The worst setup
path moved into the coalescer, whose RTL did not change, and its loss
from +100.8 to +33.2 ps was not studied.
