.. =====================================================================
.. s01_signoff.rst: whole sign-off runs of the routed layout
.. =====================================================================

==================================
S01 to S03 Sign-off of the Layout
==================================

1. Runs
=======

Three runs of the sign-off command judged the routed layout. S01 read the
twelve-entry layout of the backend's 06:10 build with the groups logic,
timing, layout, decks and project only. S02 was a whole run
(``signoff run signoff/tagcache.toml -j 8 --record``) on a clean checkout
of d9d66f1 rebuilt with ``make gds``, which is the layout of B03. S03 is the
same whole run on 9614d43, whose grid keeps the M6 and M7 via pads within
the kit's widths. No run had the locked limits beside it, so the lock check
printed N/A in all three. CI compares the lock on every landing.

2. Failures in S01
==================

S01 failed six checks. The report's lines were:

::

   FAIL  structure    fail unread_input: 25 unread inputs not listed under [[allow]]
   FAIL  lvs          fail gds/cells: 82487 cells differ between the GDS and the database
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: psel
   FAIL  slack        fail setup/func/SS: -0.067152 ns, fill_tag[0] to
                      u_slice_3.g_buffer[13].u_gate.u_icg/ENA; 106 of 49268 endpoints miss
   ERROR power        the workload fails on the final netlist: ERROR scan_out ffff in
                      functional operation
   FAIL  drc          rule/M6.W.2: 89, rule/V7.M7.EN.1: 2; stock blocks have none

The unread inputs are the byte offset of a request, the APB byte address,
the APB write data above bit 15 and ``penable``. They are now listed with
their reasons. The GDS came from an earlier build than the DEF beside it,
because a make rule had no recipe, and the repair had removed the buffer of
``psel``. Both were fixed in the backend (b0ac69f). The setup miss came from
the fill port feeding the pair-buffer clock gates directly, and the fill
port is now registered (34d5dc4). The bench judged ``scan_out``, which the
stitched chains drive, and no longer does (8d23c2b).

3. Failures in S02
==================

S02 passed 25 checks and failed two:

::

   FAIL  drc          rule/M6.W.2: 94 of 'Max. vertical width of M6 : 640nm'
                      rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7'
   FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught

Every DRC marker lies on a via stack from the M5 straps to the 1.6 um M8
straps. The stack's M6 pad takes the strap's height. With four rows of cuts
a stack, the pads stay under 640 nm, and a run of drc, lvs, routing and grid
on the rebuilt layout passed with no marker beyond those of stock blocks.
The surviving mutants are listed in signoff/pending and answered by tests.

4. S03
======

The log of S03 was lost when its machine stopped, after the run had ended
and written its record, runs/signoff.csv, but before its last lines were
read. The lines read before then showed drc passing, with no marker beyond
those of stock blocks, and mutants failing as in S02, with 22 of 30 caught.
The verdict line was not read. The figures of the record are in the table
below.

5. Results
==========

The main figures of the three runs are given in the following table. For
S03 only the figures of its record are known.

=============================  ==============  =============  =============
Figure                         S01             S02            S03
=============================  ==============  =============  =============
Setup slack, func SS (ps)      -67.2           +94.4          +88.2
Hold slack, func FF (ps)       +0.9            +8.8           +11.1
Router markers                 0               0              n/a
DRC markers beyond stock       91              108            0
Synthesized cells              56,209          57,224         57,224
Placed cells                   n/a             71,960         n/a
Die area (um2)                 n/a             71,994.6       71,994.6
Utilization (%)                n/a             54.2           n/a
Power, workload (mW)           not run         122.1          122.4
Static drop (%)                not run         2.23           n/a
Lines, branches covered (%)    not run         99.8, 99.1     n/a
Mutants caught, all (%)        not run         73.3           73.3
Mutants caught, control (%)    not run         80.0           n/a
=============================  ==============  =============  =============

The power counts 108.6 mW in the 20 SRAMs: the command adds the locked 3.0
and 1.5 mW per macro to the fakeram Liberty's own internal power. Power, the
drop and every path through an SRAM rest on the SRAMs' typical-only views
and are estimates.

6. Not checked
==============

The DRC deck ran on 152 of the die's 760 windows in each run. The SRAMs are
black boxes in the GDS. The drop of 2.23% is within the locked 3% but over
the block's share of 1.7%, which checks/spec_figures.py holds.
