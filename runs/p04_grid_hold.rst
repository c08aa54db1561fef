.. =====================================================================
.. p04_grid_hold.rst: grid via stacks and hold on the extracted routes
.. =====================================================================

====================================================
P04 Grid Via Stacks and Hold on the Extracted Routes
====================================================

1. Grid Change
==============

Run record P02 found that the one deck marker which the grid's own via
stacks need not carry is the middle V2 cut of each stack from the M2 rails
to the M5 straps. The connection of those stacks in flow/pdn.tcl now keeps
their M3 at the minimum width:

::

   add_pdn_connect -grid core -layers {M2 M5} -min_width_layers {M3}

pdngen then draws one V2 cut in an 18 nm M3 pad, one V3 cut and the same
two V4 cuts. Strap widths, pitches and offsets, the SRAM grids and the
reserved M7 stripes are unchanged (commit d5b8ac7).

2. Hold Lost on a Scan Hop
==========================

Built on 2038afd, the grid change ended with sign-off hold at +2.8 ps on
the scan input of ``u_lookup.err_kind[1]`` in both modes at FF (P02,
section 7). The hop runs from ``u_coalescer.slot_deadline[4][1]``, whose
output pin is 0.5 ps of wire from the scan input, so its hold rests on the
clock skew alone. The two flops hang on leaves under different halves of
the tree below ``clkbuf_1_0_0_clk``. The same path was timed at FF on the
route stage's database after hold repair (global routes) and on the final
one (extracted) with the flow's own scripts:

=============================================  ==============  ==============
Point at FF                                    Global routes   Extracted
=============================================  ==============  ==============
Launch clock at ``slot_deadline[4][1]/CLK``    249.3 ps        204.2 ps
Capture clock at ``err_kind[1]/CLK``           266.1 ps        240.2 ps
Delay of ``clkbuf_4_1_0_clk`` (launch side)    51.0 ps         32.1 ps
Hold slack                                     +23.2 ps        +2.4 ps
=============================================  ==============  ==============

The global routes price the launch branch about 19 ps slower than
extraction, most of it at one buffer, so hold repair, which runs on the
global routes with a 5 ps margin, saw +23.2 ps and left the hop alone.
Sign-off read +2.8 ps, within half a picosecond of the flow's extracted
figure, so the loss is not between the flow and sign-off. The placement
of the two flops and the reorder's choice of hop were not at fault either.
The reorder links the flops leaf by leaf and crosses between leaves at
every group, and any such crossing takes whatever skew the tree leaves
between the two leaves.

The gap is general. Across all 74,942 hold endpoints of the grid change's
layout, the change from global routes to extraction has a median of
-0.8 ps, but 19,310 endpoints lose more than 5 ps and 1% lose more than
19.7 ps. On S09's layout 14,010 lose more than 5 ps and 1% more than
14.9 ps. S09 kept +10.1 ps only because the endpoints that lost most had
slack to spare.

3. Hold Fix
===========

The route stage now repairs hold a second time after detailed routing and
the tap trim, on the extracted routes, with a 12 ps margin and only at the
endpoints under it (commit 1f03210). It legalizes the new cells with every
other cell locked, routes the nets of the changed cells again and puts
the fillers back. The bookkeeping is shared with the ECO round
(flow/routed_repair.tcl). On the grid change the stage log gives:

::

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   2.392 |   0.000 | u_lookup.err_kind\[1\]$_DFF_P_/SI
       final |       0 |       4 |            0 |    +0.0% |  12.133 |   0.000 | u_slice_2.g_buffer\[18\].data_q\[126\]$_DFF_P_/SI
   route: hold on the extracted routes changed 4 cells and 8 nets

The router finished the eight nets with no violation. The endpoint before
and after the fix is given in the following table.

===========================================  ==============  ==============
``u_lookup.err_kind[1]`` scan input, FF      Before          After
===========================================  ==============  ==============
Data path                                    flop only       flop and one BUFx4 (23.6 ps)
Hold slack, flow, extracted                  +2.4 ps         +22.1 ps
Worst hold slack of the layout, flow         +2.4 ps         +12.1 ps
Worst hold slack of the layout, sign-off     +2.8 ps         +11.5 ps (S11)
===========================================  ==============  ==============

The fix costs four buffers of the 2,333 that hold repair placed on the
global routes.

4. Markers
==========

The drc check of the whole run S11 marked 48,278 shapes in 13 rules that
stock blocks break too, against 53,507 in 14 rules in S09, and no judged
rule. S10 gave the same list. ``make drc-markers`` matched each marker of both runs to the layout
shape that it touches in the run's final DEF, and left none unmatched. The
counts by rule and shape are given in the following table.

=================  ====================  =======  =======
Rule               Shape                 S09      S11
=================  ====================  =======  =======
V2.M3.AUX.2        rail stack to M5      4,813    0
V4.M5.AUX.2        rail stack to M5      9,626    9,632
M4.S.3 to S.5      rail stack to M5      28       41
V4.M5.AUX.2        SRAM pin to M5 strap  3,427    3,427
V5.M6.AUX.2        stack M5 to M8        1,527    1,531
V7.M8.AUX.2        stack M5 to M8        1,531    1,535
V5.M6.AUX.2        signal vias           9,983    9,491
M4.S, M5.S         signal vias           1,756    1,760
M4.S.5, M5.S.5     signal wires          830      760
Cell rules (6)     cells                 19,986   20,101
Total                                    53,507   48,278
=================  ====================  =======  =======

The V2 markers of the rail stacks are gone, 4,813 of the 5,229 fewer
markers. The rest follow the new routing and placement, with changes of
both signs. A metal spacing marker where a via pad meets its wire touches
both and is counted under the via (990 markers in S11, 912 in S09). Every
V4 of the rail stacks and every cut of the stacks from M5 to M8 stays
marked, as in the kit's stock grid (P02, section 3).

5. Gaps
=======

The figures of section 2 come from the flow's own timing scripts on the
databases of the probe build, not from sign-off, except the +2.8 ps. The
distribution of the gap between global routes and extraction was measured
on two layouts only. The fix repairs hold on the flow's extraction, which
read within 0.6 ps of sign-off on the worst endpoint (+12.1 against
+11.5 ps). A layout whose flow and sign-off extraction part by more than
the 12 ps margin less the promised 10.1 ps would again fall short, and
nothing but the whole run checks that. The table's rule and shape classes
are those of ``make drc-markers``, which takes a marker on a via pad
touching its wire as a via marker. Its check that the classes add up to
the number of markers has never been seen to fail, since no input can
make it.
