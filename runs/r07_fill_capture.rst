.. =====================================================================
.. r07_fill_capture.rst: fill inputs captured at the port
.. =====================================================================

========================
R08 Fill Capture
========================

1. Cause
========

From R03 on, the worst paths ran from the input ports ``fill_tag``,
``fill_valid`` and ``fill_half``, which arrive at 45% of the period, through
about 16 gates of tag decode into ``u_tracker.entry_buffered``. In R07 the
flow met timing on them with 5.5 ps to spare, and a preview at
``TRACKER_DEPTH`` 12 missed by 23 ps.

2. Fix
======

The RTL now takes the fill inputs into a register at the port and updates
the tracker entry a cycle later. The flow and its settings are as in R07.

3. Result
=========

The figures before and after are given in the following table.

===========================  ==========  ==========
Figure                       R07         R08
===========================  ==========  ==========
cells after synthesis        65,655      64,369
registers                    27,725      27,748
worst setup slack (ps)       +5.5        +56.5
total negative slack (ns)    0           0
placed area (um2)            39,115      39,170
equivalence                  passed      passed
floorplan check              14 of 14    14 of 14
===========================  ==========  ==========

The worst paths are now inside the units, for example:

::

   Startpoint: u_tracker.entry_valid[0]$_DFFE_PP_
   Endpoint: u_replay.candidate_slot[1]$_DFF_P_
            56.55   slack (MET)

4. Not checked
==============

As before, timing is under ideal clocks and placement wire estimates, and
``TRACKER_DEPTH`` is still 16 in this run.
