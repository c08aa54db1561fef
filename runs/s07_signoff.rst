.. =====================================================================
.. s07_signoff.rst: whole sign-off of both revisions beside the lock
.. =====================================================================

==========================================
S07 Sign-off of Both Revisions with Faults
==========================================

1. Run
======

S07 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
31eb5d3, placed beside the working checkout so that the locked limits
resolve and the lock check is judged. It rebuilt the 960 MHz layout from
synthesis to GDS, ECO round E01 on it, the views of both revisions and the
worst-path tables, then ran the whole sign-off of ``tagcache`` and of
``tagcache_1g`` in turn with 8 jobs each, and the project's own checks of
both. The log was read to its end. The layout is the one of S05, rebuilt:
the final DEF of the 960 MHz revision equals that of the build from which
E01 was recorded byte for byte, and E01's DEF equals it too.

2. Sign-off of ``tagcache``
===========================

The command ended in ``SIGNOFF PASS`` with the lock, the die-area goal and
the planted faults judged. Excerpts:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  slack        36 of 36 items passed, 764 s
   PASS  power        4 of 4 items passed, 1812 s
   PASS  ir           2 of 2 items passed, 2027 s
   PASS  drc          3 of 3 items passed, 2331 s
           note: 53507 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2420 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 734 s
   SIGNOFF PASS tagcache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The five checks that did not apply give their reasons in the report: the
configuration freezes nothing, the kit has no antenna rules, no view is
listed as rebuilt, no macro is a hardened block, and the record check
wrote its 15 figures to runs/signoff.csv instead of comparing them. Every
other check passed (placement, size, structure, design, grid, crossings,
lvs, parasitics, electrical, corners, rtl, macros, bench, coverage,
routing, gatesim, exceptions, constrained, clocks, sdc).

3. Sign-off of ``tagcache_1g``
==============================

The command ended in ``SIGNOFF OPEN``: 29 checks passed and the
``frozen`` check is open, as signoff/pending lists it. Excerpts:

::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 13 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  power        4 of 4 items passed, 1527 s
   PASS  slack        36 of 36 items passed, 1573 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  drc          3 of 3 items passed, 2252 s
   PASS  mutants      2 of 2 items passed, 2343 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 13 s
   SIGNOFF OPEN tagcache_1g (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

The ``frozen`` check stops with "frozen.start is the final layout
itself", because round E01 changed nothing and its DEF equals the routed
960 MHz DEF byte for byte. It compares nothing in that case. The own
checks ``eco-frozen`` (changed instances, macros and supply wiring) and
``eco-equivalence`` (the E01 netlist against the frozen one) stand in,
and both passed. The power workload ran the bench at 1.0 ns and gave
125.6 mW, and the drop was 1.08% (7.6 mV). Every other check passed as for
``tagcache``.

4. Own Checks
=============

The project's own checks of both revisions ended as follows.

::

   eco_frozen changed 0 of 73582 logic instances, 0.00% (limit 3.0%)
   vt_share: PASS, SLVT share 12.6% within 35.0%
   clock_tree port registers within 26.8 ps of the register mean (limit 52.1)
   clock_tree port registers within 26.8 ps of the register mean (limit 50.0)
   SCAN SHIFT PASS
   ci: 14 passed, 0 failed

The 14 are check-floorplan, clock-tree, vt-share, m7-stripes, scan-shift
and reset_check of the 960 MHz revision, eco-frozen, eco-equivalence,
eco-vt-share, eco-m7-stripes, eco-clock-tree and eco-scan-shift of the
1.0 GHz one, and the specification figures of each sign-off report. The
SRAM clock pins lead the register mean by 53.2 to 68.2 ps in both, as in
S05.

5. Worst Endpoints
==================

The tables come from ``make worst-paths`` in the run, one session for each
mode and corner with that corner's parasitics. The 10 worst setup endpoints of func at SS (clk period 1041.6 ps) are given in the following table.

==  ==========  ==========================  =================================  =====  ====  =========  ============================
#   Slack (ps)  Start point                 End point                          Depth  Wire  Skew (ps)  Limited by
==  ==========  ==========================  =================================  =====  ====  =========  ============================
1   +105.9      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[4]/D   25     4%    -71.5      logic depth, 679 ps of gates
2   +110.3      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_way/D        25     4%    -71.5      logic depth, 683 ps of gates
3   +112.9      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[7]/D   25     4%    -69.5      logic depth, 685 ps of gates
4   +117.5      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[17]/D  26     4%    -70.1      logic depth, 674 ps of gates
5   +117.8      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[10]/D  26     4%    -67.8      logic depth, 678 ps of gates
6   +118.0      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[15]/D  25     4%    -70.1      logic depth, 669 ps of gates
7   +118.1      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[6]/D   25     4%    -65.3      logic depth, 684 ps of gates
8   +119.4      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[9]/D   24     4%    -67.8      logic depth, 663 ps of gates
9   +120.3      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[18]/D  26     4%    -67.6      logic depth, 667 ps of gates
10  +121.1      u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[12]/D  25     4%    -67.7      logic depth, 670 ps of gates
==  ==========  ==========================  =================================  =====  ====  =========  ============================

Every one of these paths starts at the head pointer of slice 2's write
queue and ends in the coalescer's candidate search, 24 to 26 cells deep
with 4% of wire delay. The capture clock arrives about 70 ps before the
launch clock. The same paths are the ten worst at 1.000 ns, each with 41.6 ps less
slack, as given in the following table.

The 10 worst setup endpoints of func at SS (clk period 1000.0 ps) are given in the following table.

==  ==========  ==========================  =================================  =====  ====  =========  ============================
#   Slack (ps)  Start point                 End point                          Depth  Wire  Skew (ps)  Limited by
==  ==========  ==========================  =================================  =====  ====  =========  ============================
1   +64.3       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[4]/D   25     4%    -71.5      logic depth, 679 ps of gates
2   +68.7       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_way/D        25     4%    -71.5      logic depth, 683 ps of gates
3   +71.3       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[7]/D   25     4%    -69.5      logic depth, 685 ps of gates
4   +75.9       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[17]/D  26     4%    -70.1      logic depth, 674 ps of gates
5   +76.2       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[10]/D  26     4%    -67.8      logic depth, 678 ps of gates
6   +76.4       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[15]/D  25     4%    -70.1      logic depth, 669 ps of gates
7   +76.5       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[6]/D   25     4%    -65.3      logic depth, 684 ps of gates
8   +77.8       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[9]/D   24     4%    -67.8      logic depth, 663 ps of gates
9   +78.7       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[18]/D  26     4%    -67.6      logic depth, 667 ps of gates
10  +79.5       u_slice_2.queue_head[2]/QN  u_coalescer.candidate_index[12]/D  25     4%    -67.7      logic depth, 670 ps of gates
==  ==========  ==========================  =================================  =====  ====  =========  ============================

The 5 worst hold endpoints of func at FF (clk period 1041.6 ps) are given in the following table.

=  ==========  =====================================  =====================================  =====  ====  =========  ==============================================
#  Slack (ps)  Start point                            End point                              Depth  Wire  Skew (ps)  Limited by
=  ==========  =====================================  =====================================  =====  ====  =========  ==============================================
1  +10.3       u_slice_2.g_buffer[12].data_q[124]/QN  u_slice_2.g_buffer[16].data_q[124]/SI  0      0%    +33.4      scan hop without a gate, 40 ps clock to output
2  +11.5       u_slice_2.g_buffer[23].data_q[57]/QN   u_slice_2.g_buffer[7].data_q[49]/SI    0      0%    +30.3      scan hop without a gate, 38 ps clock to output
3  +11.7       u_slice_2.g_buffer[20].data_q[27]/QN   u_slice_2.g_buffer[16].data_q[115]/SI  0      1%    +34.4      scan hop without a gate, 41 ps clock to output
4  +11.8       u_slice_3.g_buffer[23].data_q[67]/QN   u_slice_3.g_buffer[18].data_q[3]/SI    0      0%    +30.0      scan hop without a gate, 37 ps clock to output
5  +11.9       u_slice_0.g_buffer[16].data_q[113]/QN  u_slice_0.g_buffer[15].data_q[113]/SI  0      0%    +29.3      scan hop without a gate, 37 ps clock to output
=  ==========  =====================================  =====================================  =====  ====  =========  ==============================================

The five worst hold endpoints of ``shift`` at FF are the same scan hops
with the same slack, and those of both modes at 1.000 ns are the same
again. Each is a scan output wired straight to the next flop's scan input,
limited by the flop's clock-to-output against up to 34 ps of skew. Sign-off
reads the worst setup path elsewhere, the bound on ``rst_n`` into the
core's reset synchronizer (+113.8 ps), and its worst hold endpoint is the
first one here. The worst path of each port group against its budget is
given in the Tag Cache Integration Notes, section 10.1.

6. Planted Faults
=================

Every own check and each step of CI's placement flow has a planted fault,
given in the following table. Each patch or script in tests/faults begins
by saying that its bug is deliberate. The ``faults`` check plants each in a
copy of the project and its build, and requires the named command to pass
on a clean copy and to fail on the copy with the message given.

=========================  ============================================  ===================
Fault                      What it plants                                Check that fails
=========================  ============================================  ===================
macro_turned               a data SRAM turned from FN to N               check-floorplan
pin_wrong_side             ``req_valid`` moved to the south edge         check-floorplan
cell_in_keepout            a buffer moved into the SRAM row              check-floorplan
outline_underfilled        start utilization cut to 50.4%                check-floorplan
btag_over_core_edge        block-tag SRAMs lifted over the core's top    placement flow
flop_supply_open           a flop's VDD pin taken off its net            placement flow
pslverr_unconstrained      ``pslverr`` left with no output delay         CI's early run
scan_enable_misspelt       an exception on a port that does not exist    CI's early run
m7_wire_in_stripe          an M7 wire copied into a reserved stripe      m7-stripes
scan_chain_cut             a flop's scan input tied to its own output    scan-shift
scan_flops_swapped         two flops of one chain trade scan inputs      scan-shift
slvt_everywhere            every RVT cell renamed SLVT (86.5%)           vt-share
sram_tap_at_root           one SRAM clock pin moved to the ``clk`` net   clock-tree
link_up_reset              the reset of the link-up register removed     reset_check
cells_over_hold            logic cells of a report raised to 75,500      spec_figures.py
eco_moved_macro            an SRAM moved in the ECO round's DEF          eco-frozen
eco_too_many_changes       flavor swaps on over 3% of the instances      eco-frozen
=========================  ============================================  ===================

None of CI's four flow steps caught an unconnected supply pin before this
run, because the placed DEF names each supply pin with a wildcard. The
placement stage now stops on a supply pin that is off its net. An illegal
macro (outside the core or overlapping another) is refused by the
floorplan stage, and a macro off the manufacturing grid cannot be placed,
because macros are snapped to the tracks.

7. Mutant Survivors
===================

A soft-error case at the start of the ``test=errors`` run flips one stored
bit of a block tag and one of a tag entry through a hook in the SRAM
models, and checks error 3 five cycles later, the ERROR bit, and that
ERROR_INDEX keeps the first block's index through a later error. It
catches mutant 6, the block-tag parity bit of ERROR_INDEX held at 0. The
five survivors that stay are given in the following table, each with the
reason that no port can show it.

=====  ============================================  =====================================================
No.    Change                                        Why no port shows it
=====  ============================================  =====================================================
4      reset of the tracker's fill event lost        it can differ only at the first edge of a core reset,
                                                     and its only load, the FILLS counter, is held at zero
                                                     through the reset
7      ``tc_init`` leaves reset through QUIESCE      two idle cycles move INIT_DONE from edge 131 to 133,
                                                     inside the 129 to 140 that the interface allows
11     pair-buffer row 11 of slice 0 clocked on      the row takes fill data at mid-cycle, but that data
       the falling edge                              changes only at rising edges and no install reads
                                                     the row before the write; only a timing check of
                                                     that gate could show it
95     APB reset leaves the crossing's pclk side     an access in flight completes instead of being
                                                     dropped, which the interface allows for a write in
                                                     flight, and registers end the same
108    reset of S1's replay flag lost                the flag can hold its value for one cycle, and every
                                                     use is gated by a stage valid bit that the reset
                                                     clears
=====  ============================================  =====================================================

8. Deck Markers
===============

The drc check left 53,507 markers of the 14 rules that stock blocks break
unjudged, as in S05. Run record P02 breaks them down by rule and by the
shape they lie on. Most of the rise over the first grid lies on the grid's
via stacks, where the deck marks every V4, V5 and V7 cut of a supply via,
as it does in the kit's own grid. The V2 marker of each stack from the
rails is not needed, but the grid change that removes it gave a layout
whose final netlist failed equivalence, so it did not land.

9. Release Run of ``tagcache``
==============================

After S07, ``signoff run signoff/tagcache.toml --release -j 8`` ran on the
same build (commit 31eb5d3) in 52 minutes and applied the release bars, in
which nothing may be open. It ended in ``SIGNOFF PASS``, with the record
check now comparing the figures with the rows that S07 wrote:

::

   PASS  faults       15 of 15 items passed, 682 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tagcache: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run of ``tagcache_1g`` was not made. With its ``frozen`` check
open it cannot pass the release bars.

10. Figures
===========

The figures of both revisions are given in the following table, against
S05.

==========================================  ==============  ==============  ==============
Figure                                      S05             S07, 960 MHz    S07, 1.0 GHz
==========================================  ==============  ==============  ==============
Verdict                                     PASS            PASS            OPEN (frozen)
Checks passed                               27              29              29
Setup WNS, all modes and corners            +113.8 ps       +113.8 ps       +79.7 ps
Hold WNS, all modes and corners             +10.1 ps        +10.1 ps        +10.1 ps
Setup TNS                                   0               0               0
Global route overflow                       0               0               0
Router markers, deck markers beyond stock   0, 0            0, 0            0, 0
Stock-rule markers, not judged              53,507          53,507          53,507
Cell area                                   14,217 um2      14,217 um2      14,217 um2
Instances changed by the ECO                n/a             n/a             0 of 73,582
Power, workload                             122.8 mW        122.8 mW        125.6 mW
Static drop, worst rail                     1.06%           1.06%           1.08%
Mutants caught, all and control             86.7%, 90.0%    90.0%, 90.0%    90.0%, 90.0%
Coverage, lines and branches                99.8%, 98.3%    99.8%, 98.3%    99.8%, 98.3%
Planted faults caught                       none planted    15 of 15        2 of 2
==========================================  ==============  ==============  ==============

The whole run took 107 minutes, with the two sign-off runs one after the
other. The power and drop count
the SRAM power about twice (Tag Cache Specification, section 9.6) and are
estimates. CI on a clean clone of 31eb5d3, run while S07 was building,
passed all six steps in 10.5 minutes.

11. Open Items
==============

The following items stay open or were not run.

- ``tagcache_1g`` is not signed off while the ``frozen`` check refuses a
  round that changes nothing. It will judge any round that changes a cell.
- The release run of ``tagcache_1g`` was not made (section 9), so
  release 1.0 is not declared.
- The grid change that removes the V2 markers (P02) gave a final netlist
  that failed equivalence, and the stage that breaks it was not found.
- Survivors 4, 7, 11, 95 and 108 stay, with the reasons of section 7.
  Survivor 11 needs a timing check of one clock gate, which zero-delay
  simulation cannot give.
