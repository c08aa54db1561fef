.. =====================================================================
.. p03_scan_reorder.rst: logic changed by the scan reorder
.. =====================================================================

=====================================
P03 Logic Changed by the Scan Reorder
=====================================

1. Cause
========

The grid probe of P02 gave a final netlist in which one register,
``u_slice_0.install_data[32]``, differed from synthesis. P03 wrote a
netlist from each checkpoint of that build, in the same way as the
finishing stage (taps, fillers and decaps left out), and proved each
against the synthesized netlist with the project's equivalence job. Only
the reference was changed, to the synthesized netlist, and the job ran on
four threads. The placed netlist served as a control. The verdicts are
given in the following table.

==================  ================  ======  =========================================
Checkpoint          Verdict           Time    First point that differs
==================  ================  ======  =========================================
6_placed            EQUIVALENT        95 s
7_cts_tree          NOT EQUIVALENT    140 s   ``u_slice_0.u_data_0.u_ram.wd_in[32]``
7_cts               NOT EQUIVALENT    161 s   the same
8_route_global      NOT EQUIVALENT    153 s   the same
8_route             NOT EQUIVALENT    151 s   the same
9_final             NOT EQUIVALENT    163 s   the same
==================  ================  ======  =========================================

Every proof reached a verdict. The logic changes in the clock tree stage,
before the tree is built, where the scan chains are reordered by leaf.

Setup repair in the placement stage had split the output net of
``u_slice_0.g_buffer[17].data_q[32]``, the last flop of chain 8. The
``scan_out[8]`` port and the functional gate ``_074824_`` stayed together
on the old net, behind the new buffer ``rebuffer18795``. When chain 8 got
its new last flop, the reorder walked back from the port through that
buffer and moved the buffer's input to the new last flop
(``g_buffer[6].data_q[119]``). The gate moved with it, so that an install
from buffer entry 17 wrote bit 119 of entry 6 into SRAM bit 32. The walk
never asked whether a net on its way fed anything but the port.

The grid change is not the cause. It only moved the placement, and with it
the place where repair put that buffer.

2. Fix
======

The walk from a scan-out port now stops at the first net that feeds more
than the next cell towards the port. Only the cells between that net and
the port move to the new last flop, or the port alone where its own net
carries logic. With the fix, the clock tree, routing and finishing stages
of the grid probe were run again from the same placed database. The clock
tree netlist then differed from the old one in two connections only:
``rebuffer18795`` keeps its input, and ``scan_out[8]`` moves to the new
last flop. The results are given in the following table.

======================================  ==================================
Check, grid probe with the fix          Result
======================================  ==================================
Equivalence, 7_cts_tree                 EQUIVALENT, 92 s
Equivalence, 7_cts                      EQUIVALENT, 83 s
Equivalence, final netlist              EQUIVALENT, 90 s
Scan shift of the final netlist         SCAN SHIFT PASS, 16 chains
Router markers after finishing          0
Flow timing, setup and hold             +65.4 ps and +2.4 ps
======================================  ==================================

Hold in the flow's timing fell from +10.6 ps to +2.4 ps in that layout,
which differs from the landed one in its grid and placement. On the landed
placement no chain has a functional load between its last flop and the
port. The clock tree, routing and finishing stages were run again there
with the fix, and the final DEF and netlist equal those without it byte for
byte.

3. Gaps
=======

Only the case where the port alone moves occurred. The case where the walk
stops at a buffer's net between the flop and the port arose in no build.
Sign-off was not run on the grid probe with the fix. The checkpoints of the
layout stages were proved against the synthesized netlist and not against
the RTL. The flow itself proves only the placed netlist, so a fault of this
kind in a later stage is found by sign-off's equiv check alone.
