.. =====================================================================
.. e01_eco_round.rst: first timing ECO round of the 1.0 GHz revision
.. =====================================================================

===================================
E01 Timing ECO Round at 1.0 GHz
===================================

1. Run
======

E01 is the first round of ``tagcache_1g``, made by ``make eco eco-gds
eco-views eco-equivalence`` on ea482ac from the routed 960 MHz database that
make rebuilds. The round timed the frozen database in both modes with the
functional period at 1.000 ns, on parasitics extracted once and read for
each corner, with setup at SS and hold at FF. The rebuilt 960 MHz layout
equals the base build byte for byte (placed DEF, final DEF and netlist),
so the period variable of the functional constraints changed nothing there,
and the early sign-off of ``tagcache`` gave the figures of runs/signoff.csv.

2. Failing Endpoints Before the Round
=====================================

No endpoint failed and no net broke a slew, capacitance or fanout limit in
either mode, so the round made no edit and wrote the frozen database again.
The round log gives the timing of the frozen database:

::

   eco e01: func before the round: mode func period_ps 1000.000000 setup_wns_ps 64.27
            setup_tns_ps 0.00 setup_failing 0 hold_wns_ps 10.35 hold_tns_ps 0.00 hold_failing 0
            slew_violations 0 capacitance_violations 0 fanout_violations 0
   eco e01: shift before the round: mode shift period_ps 10000.000000 setup_wns_ps 4635.36
            setup_tns_ps 0.00 setup_failing 0 hold_wns_ps 10.35 ...
   eco e01: no endpoint fails and no net breaks a limit, so the round changes nothing

The worst setup endpoint at 1.000 ns is
``u_coalescer.candidate_index[4]$_DFF_P_/D`` at +64.27 ps, and the worst
hold endpoint in both modes is the scan input of
``u_slice_2.g_buffer[16].data_q[124]$_DFF_P_`` at +10.35 ps.

3. Edits
========

The edits by kind are listed in the following table.

=====================  =========
Kind                   Instances
=====================  =========
Resized                0
Threshold swaps        0
Buffers added          0
Moved                  0
=====================  =========

The round's DEF and netlist equal the frozen ones byte for byte. The
equivalence check with the frozen netlist passed (mode strict, registers
paired, 20 SRAMs compared at their pins), and so did ``eco-frozen``:

::

   eco_frozen macros 20 compared
   eco_frozen special_net_lines 99304 compared
   eco_frozen changed 0 of 73582 logic instances, 0.00% (limit 3.0%)
   eco_frozen: PASS

4. Trials of the Repair
=======================

Since E01 needed no edit, the repair was tried on the same database at
shorter periods, in scratch folders. With the placement's own repair
settings, which the database keeps, 900 ps took setup from -35.7 ps to
-1.7 ps but changed 5,088 instances (6.91%), 1,014 of them sized down, and
``eco-frozen`` failed on it. With the round's repair limits the trials gave
the figures of the following table. Each routed with no router marker.

===========  ===============  ===============  =================  =========
Period       WNS before (ps)  WNS after (ps)   Failing endpoints  Changed
===========  ===============  ===============  =================  =========
930 ps       -5.73            -0.73            2, then 2          7
900 ps       -35.73           -30.06           29, then 29        19
===========  ===============  ===============  =================  =========

At 930 ps a second round from the first (``ECO_ROUNDS="e01 e02"``) found
the two endpoints at -0.73 ps, took its repair back as worse, and changed
nothing. The 930 ps netlist was proved equal to the frozen one and passed
``eco-frozen``. The round's limits therefore suit misses of a few ps, and a
larger miss needs more change than they allow in one round.

5. Figures
==========

The whole sign-off, ``signoff run signoff/tagcache_1g.toml -j 8 --out
build/signoff/tagcache_1g``, ended in ``SIGNOFF FAIL tagcache_1g: 27
passed; failed: frozen, power, ir, record``. Excerpts:

::

   PASS  slack        36 of 36 items passed, 1584 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  drc          3 of 3 items passed, 3171 s
           note: 53507 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  faults       2 of 2 items passed, 16 s
   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself
   FAIL  power        3 of 4 items passed, 2258 s
           fail period/clk: the workload test=workload runs clk at 1.042 ns, and the mode
           func signs it off at 1 ns; pass the bench that period in power.workload
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tagcache_1g: run once with --record

The power workload then got ``+period_ns=1.0`` (99f8e27), and ``--only
power,ir`` into build/signoff/tagcache_1g.power passed both, with 125.6 mW
at 1.0 GHz (122.8 mW at 960 MHz in S05) and a static drop of 1.08% (7.6 mV)
against the block's 1.7%. The
frozen check stops before it compares anything, because the round's DEF
equals its start byte for byte. A scratch copy of the start with one
comment line added passed all 10 frozen items, and signoff/pending lists
the check as open with ``eco-frozen`` and ``eco-equivalence`` standing in
(d71603e). The early run of ``tagcache_1g`` on the placed DEF passed lock,
placement, sdc, constrained and exceptions.

The figures of the frozen database at 1.000 ns and of E01 are given in the
following table. The frozen column is the round's own timing, which is
about 15 ps more pessimistic in setup than sign-off.

======================================  ===================  ===================
Figure                                  Frozen at 1.0 GHz    E01, sign-off
======================================  ===================  ===================
Setup WNS, ``func`` at SS               +64.3 ps             +79.7 ps
Setup WNS, ``shift`` at SS              +4635.4 ps           +4640.2 ps
Setup TNS                               0                    0
Hold WNS, both modes at FF              +10.35 ps            +10.1 ps
Instances added or changed              n/a                  0 of 73,582
SLVT share of the cells                 12.6%                12.6%
Router markers                          0                    0
Kit deck markers beyond a stock block   n/a                  0
======================================  ===================  ===================

Clock skew is 48.4 ps and the clock latency 352.6 ps. The cell area
(14,217 um2), the wire length and the hold slack equal those of S05.

6. Open Items
=============

The following items stay open or unchecked.

- The record check needs a row of ``tagcache_1g`` in runs/signoff.csv,
  which only a run with ``--record`` writes.
- The frozen check is open as described above. It will judge a later round
  that changes any cell.
- The round's repair was tried only on shorter periods, and a second round
  at 930 ps left two endpoints at -0.73 ps.
- The three SPEF files of a revision differ in 141 lines in the last
  digits, because each corner's session extracts anew.

7. Release 1.1
==============

In S11, make ran the round again on the routed database of release 1.1
(design commit 1767366). It again found no failing endpoint and no
broken limit, and its DEF equals the database's byte for byte:

::

   eco e01: func before the round: mode func period_ps 1000.000000 setup_wns_ps 53.46
            setup_tns_ps 0.00 setup_failing 0 hold_wns_ps 12.13 hold_tns_ps 0.00 hold_failing 0
            slew_violations 0 capacitance_violations 0 fanout_violations 0
   eco e01: shift before the round: mode shift period_ps 10000.000000 setup_wns_ps 4633.17 ...
   eco e01: no endpoint fails and no net breaks a limit, so the round changes nothing
   eco_frozen changed 0 of 72733 logic instances, 0.00% (limit 3.0%)

Sign-off of ``tagcache_1g`` in S11 read setup +59.2 ps in ``func`` at SS
and hold +11.5 ps at FF, with an SLVT share of 10.9%. Its ``frozen`` check
stayed open for the reason of section 5.
