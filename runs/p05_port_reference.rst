.. =====================================================================
.. p05_port_reference.rst: port reference register on the extracted routes
.. =====================================================================

===================================================
P05 Port Reference Register on the Extracted Routes
===================================================

1. Run
======

The mended tracker (commit 59ea65c) was built to GDS on the layout
scripts of release 1.1 in a scratch clone, and only the sign-off
command's ``slack`` check was run on it
(``signoff run signoff/tagcache.toml --only slack``). No other check was
run on this build.

::

   PASS  slack        36 of 36 items passed, 282 s
   figures: period_ns=1.0416 setup_slack_ns=0.033237 hold_slack_ns=0.001986

The worst hold was +1.99 ps at FF from ``scan_in[12]`` to the first flop
of its chain, ``u_slice_0.g_queue[0].data_q[54]/SI``, where the route
stage had reported +12.1 ps after its hold repair on the extracted
routes.

2. Cause
========

Each port delay of the constraints counts from the register whose clock
arrival is nearest the mean, found when the constraints are read. The
route stage, the final reports and the ECO round read them when the stage
starts, before routing or before extraction, so they kept a register
picked on estimated wires. The same path, timed in one session on the
final database, gave:

======================================  =================  ===============
Constraints read                        Reference arrival  Hold slack, FF
======================================  =================  ===============
Before extraction (final stage)         181.24 ps          -0.41 ps
Again after extraction                  184.20 ps          +2.55 ps
Sign-off                                n/a                +1.99 ps
======================================  =================  ===============

The hold repair of the route stage had met its 12 ps margin against a
register that sign-off does not take.

3. Fix and Result
=================

The route stage reads the constraints again after extraction and before
its last hold repair, and so do the final reports, the ECO round and its
measurements (commit 11d732d). The same build, redone from the clock tree
database, and its ECO round E01 at 1.000 ns:

=======================  ==============  ===============  =================
Figure, sign-off slack   Before the fix  After, 960 MHz   After, 1.0 GHz
=======================  ==============  ===============  =================
Setup, func at SS        +33.2 ps        +33.2 ps         +10.9 ps
Hold, FF                 +1.99 ps        +8.15 ps         +5.33 ps
Route stage hold cells   38              64               n/a
=======================  ==============  ===============  =================

The worst hold at 960 MHz moved to ``req_addr[16]`` to
``u_frontend.s1_request[23]/D``, +8.15 ps against +12.1 ps in the flow.
Sign-off counts that input from ``u_csr.error_index[7]``, arriving at
190.3 ps at FF. The flow loads the slow and the fast corner together, and
sign-off one corner a run, but the worst-path tables of S12, timed one
corner a session, also read +13.2 ps on the front-end inputs, so the
corners alone do not explain the gap of about 5 ps. Its cause was not
found, and the gap is not closed. Round E01 found 17 failing
setup endpoints at 1.000 ns (-24.75 ps in the flow) and mended them with
30 cells changed and 90 nets routed again.

The worst setup path at 960 MHz is inside the coalescer
(``u_coalescer.slot_valid[1]`` to ``u_coalescer.candidate_index[8]``, 22
cells). Release 1.1 had +100.8 ps of setup slack at its worst path. The
coalescer RTL is unchanged, so the loss comes from the new synthesis and
placement. It was not studied further.
