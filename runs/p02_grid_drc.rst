.. =====================================================================
.. p02_grid_drc.rst: deck markers on the power grid's via stacks
.. =====================================================================

==================================
P02 Deck Markers of the Power Grid
==================================

1. Cause
========

The drc check runs the kit's KLayout deck on one thread, untiled and flat,
on 152 of the die's 760 windows. The windows are a 40 x 19 grid of 9.95 x
9.52 um cells, each read with 0.6 um of halo. The command's list of
markers equals, to 13 in 53,507, the markers whose centre lies in the
window itself, and the counts below are taken the same way. The markers of
the 14 rules that stock blocks break too are noted and not judged. Their
number rose from 43,084 with the grid of 69147d0 to 53,507 with that of
8d464ba.

Nearly all of the rise lies on via cuts of the grid. The deck wants each
V2 exactly as wide as its M3, and each V4 exactly as wide as its M5, and
it reads V5 and V7 across their metal's length, so that every V5 and V7 is
marked, the router's V5s among them. At each crossing of a rail and an M5
strap, pdngen draws a stack of three V2, two V3 and two V4 cuts. The three
V2 cuts share an M3 pad 90 nm wide, and the deck marks the middle one.
Both V4 cuts sit in the 0.12 um strap and are marked. Each stack from the
rails therefore carries three markers, and each stack from M5 to M8
carries eight (four V5, four V7). The grid of 8d464ba has 13,776 stacks
from the rails (6,540 before) and 2,509 from M5 to M8 (979 before).

2. Markers by Rule and Shape
============================

Each marker was matched to the grid shape that it touches in the DEF.
The grid of 69147d0 was rebuilt on the present main (its pdn.tcl only)
through make gds. The figures for it, for 8d464ba and for the fix come
from 24 of the command's 152 windows (18 in the south band, 3 in the
north band and 3 over the data SRAMs), run with the same deck and scaled
to 152 windows stratum by stratum. The column "8d464ba, all" is the
command's own list of 53,507 markers. On the same layout the 24 windows
give 52,606, 1.7% under. The SRAM rows rest on three windows and are the
least sure. The following table gives the counts.

=============================  ===============  ========  ========  ============  =======
Rule                           Shape            69147d0   8d464ba   8d464ba, all  Fix
=============================  ===============  ========  ========  ============  =======
V2.M3.AUX.2                    stack M2 to M5   1,844     4,719     4,813         0
V4.M5.AUX.2                    stack M2 to M5   3,689     9,438     9,626         9,438
V4.M5.AUX.2                    SRAM M4 to M5    3,928     3,928     3,427         3,928
V5.M6.AUX.2, V7.M8.AUX.2       stack M5 to M8   380       3,416     3,058         3,416
V5.M6.AUX.2                    signal vias      8,172     9,264     9,983         10,106
M4.S.3 to S.5, M5.S.5          signal wires     2,153     2,592     2,614         2,725
Cell rules (6)                 cells            19,247    19,249    19,986        19,229
Total                                           39,413    52,606    53,507        48,842
=============================  ===============  ========  ========  ============  =======

The cell rules are GATE.S.1, GATE.ACTIVE.S.4, LIG.S.4-5, LIG.LISD.S.7,
M1.S.2 and V0.S.1, all inside the kit's cells and at their abutment. The
rise of about 13,200 over the rebuilt 69147d0 is 8,600 on the stacks from
the rails, 3,000 on the stacks from M5 to M8, and 1,500 on signal vias
and wires, which move with the routing. The 10,423 of the sign-off runs
compare two layouts that also differ in placement.

3. Stock Grid
=============

The platform's own grid settings (M1 and M2 rails, M5 and M6 straps, the
rails joined to M5) were run on the flow's small example block through
the grid stage, in a scratch folder, and its GDS was given to the same
deck. Its stacks from the rails are the same three V2, two V3 and two V4
cuts. The following table gives the markers per via there and in the 152
windows of 8d464ba.

==================================  =============  ============  ================
Via                                 Rule           Stock grid    8d464ba
==================================  =============  ============  ================
Stack from the rails to M5          V2.M3.AUX.2    56 on 56      4,813 on 4,828
Stack from the rails to M5          V4.M5.AUX.2    112 on 56     9,626 on 4,828
SRAM pin to M5 strap (two cuts)     V4.M5.AUX.2                  3,427 on 1,666
M5 to M6 (two cuts)                 V5.M6.AUX.2    16 on 8
Stack from M5 to M8 (four cuts)     V5.M6.AUX.2                  1,527 on 381
Stack from M5 to M8 (four cuts)     V7.M8.AUX.2                  1,531 on 381
==================================  =============  ============  ================

Every V4, V5 and V7 cut of a supply via is marked, in the stock grid as
in this one. These markers come with the kit's via shapes and can only be
made fewer by having fewer cuts. The V2 marker is the one that the stacks
need not carry.

4. Probed Change
================

The probe keeps the M3 of the stacks from the rails to M5 at the minimum
width, with this connection in flow/pdn.tcl:

::

   add_pdn_connect -grid core -layers {M2 M5} -min_width_layers {M3}

pdngen then draws
one V2 cut in an M3 pad 18 nm wide, as the router does for a signal via,
one V3 cut and the same two V4 cuts. The V2 markers are gone, and each
stack carries two markers. Strap widths, pitches and offsets are
unchanged, so the reserved M7 stripes stay free, and the failed-via report
still lists 759 stacks left out over the SRAMs.

Two other settings were tried on the grid stage. One cut a layer
(``-max_columns 1``) would also halve the V4 markers of the stacks, about
4,700 fewer, and was built through make gds. The SRAM grids then no longer
share the stacks' via, and pdngen gives their M4 to M5 vias an M4 pad of
120 x 96 nm, which breaks M4.W.3, a judged rule. The 24 windows held 890
such markers, all over the data SRAMs. The SRAM vias of 8d464ba have the
24 nm M4 pad of the stacks' via only because both vias have the same name.
The kit's fixed vias (``-fixed_vias {VIA23 VIA34 VIA45}``) left the stacks
as they were. Two rows of cuts instead of four in the stacks from M5 to M8
(``-max_rows 2``) would halve their 3,400 markers, but would double the
resistance of the stacks that feed the logic. It was not built.

5. Probe
========

The fix was built through make gds. The router ended with no violation,
and the 24 windows give an estimated 48,842 markers, against 52,606 for
8d464ba in the same windows (section 2). The V2 markers are gone, and the
signal rows rose by about 1,000 with the new routing. P02 then ran
``signoff run signoff/tagcache.toml --only grid,ir,routing,lvs`` with 4
jobs (build/signoff/grid_probe2). Excerpts:

::

   PASS  grid         7 of 7 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 154 s
   PASS  routing      6 of 6 items passed, 638 s
   ERROR ir           0 of 1 items passed, 646 s
           error run: the workload test=workload fails on the final netlist:
           BENCH FAIL, after: [4054432] ERROR request 1131 ... error 3,
           expected hit 1 way 3 ...
   figures: wire_length_um=9.5793e+05

The drop was therefore not measured. The final netlist of this build is
not equal to the synthesized one: ``--only equiv`` failed on one register.
The rebuilt layout of 69147d0, built the same way, passed it.

::

   FAIL  equiv        5 of 6 items passed, 87 s
           fail registers: 1 of 23904 registers' next states differ from
           the synthesised netlist: u_slice_0.install_data[32]

The grid stage changes no logic, so the fault arises in a later stage of
this build, which placed and repaired differently. The grid of 8d464ba,
rebuilt the same way on four threads, passed equiv in 42 s, so the fault
follows the fix's layout and not the thread count. A second build of the
fix with the main build's eight threads gave the same layout (the same
wire length) and the same equiv failure on ``u_slice_0.install_data[32]``,
while the project's equivalence check proved its placed netlist equal to
the RTL. The fault therefore arises in the clock tree, routing or
finishing stage. The same checker on the final netlist stopped
inconclusive after its 485 s budget, pointing at the data input of
``u_csr.cmd_flush``. The cause was not found in P02. Run record P03
traced it to the scan reorder of the clock tree stage, which was then
fixed. In place of the ir check, the router's own drop analysis was run on the three
layouts with one script (slow Liberty, default activity, M8 and M9 at the
extraction rules' resistance). It reads higher than sign-off, and its
figures are given in the following table only to compare the grids.

==================  ==========  ==========  ==========
Drop (router)       69147d0     8d464ba     Fix
==================  ==========  ==========  ==========
``VDD``             5.45%       1.75%       1.89%
``VSS``             6.92%       2.56%       2.37%
==================  ==========  ==========  ==========

The fix reads 0.14 points more on VDD and 0.19 points less on VSS than
8d464ba, changes of both signs that follow the new placement more than the
stacks. Sign-off found the worst points at the block-tag SRAMs (P01),
whose grid is unchanged. Routing read 957,927 um of wire and 893,829 vias
with no violation.

6. Estimates and Gaps
=====================

The change is not landed. Its layout failed equiv and the workload, as
section 5 gives, and its static drop was not measured by sign-off. With the
reorder fixed (P03), its final netlist is equivalent, but sign-off was not
run on it. Both
must pass on a fresh build before the grid takes it. The drc check was not
run on the fixed layout, because it takes 22 minutes at four jobs. Its
counts in section 2 come from the 24 windows only, and in those windows no
judged rule had a marker inside a window. The deck marked a few M2.A.1,
M3.A.1 and V1.M2.EN.2 in the halos, where the windows cut wires short, on
the layout of 8d464ba as well. The layout of 69147d0 is a rebuild of the
present main with that grid, not the layout of S04. The placement stages
of both rebuilt layouts and of the fix ran on four threads instead of
eight, so their placement and routing differ slightly from the main build,
which moves the signal and cell rows of the table by a few hundred. Slack,
power and the other checks were not run on the fix.

7. Probe with the Reorder Fix
=============================

Once the scan reorder was fixed (P03), the same grid change was applied
to 2038afd and built through make gds, and ``signoff run
signoff/tagcache.toml --only equiv,slack,ir,grid,lvs,routing,electrical``
ran with 4 jobs. All seven checks passed. The figures are given in the
following table, against S09.

=========================  ==============  ==============
Figure                     S09             Grid change
=========================  ==============  ==============
Worst setup slack, SS      +113.8 ps       +100.8 ps
Worst hold slack, FF       +10.1 ps        +2.8 ps
Static drop, worst rail    1.06% (7.4 mV)  1.06% (7.4 mV)
Wire length                958,077 um      956,792 um
Router markers             0               0
=========================  ==============  ==============

The worst hold path is a scan link (``SI`` of ``u_lookup.err_kind[1]``)
in both modes at FF. The new placement leaves 2.8 ps of hold, under
the 4 to 6 ps that flat timing at a top can take from a block, so the
change would cost the chip's hold margin for about 4,800 markers that
sign-off does not judge. It stays out of release 1.0. The drc, power and
the remaining checks were not run on this layout.

Release 1.1 takes the change, with hold repaired again on the extracted
routes (run record P04).
