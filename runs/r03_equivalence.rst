.. =====================================================================
.. r03_equivalence.rst: placed netlist against the RTL
.. =====================================================================

=========================
R04 Equivalence Check
=========================

1. Run
======

The placed netlist, after the scan swap, stitching, design repair and setup
repair, was compared with the RTL (``make equivalence``). The scan outputs are
taken off both sides and ``scan_en`` is held at 0. The reference and the
netlist come from the same RTL.

2. Cause and fix
================

The first job named no reset. The checker then found no relation between
the registers and gave up after 16 minutes:

::

   diagnosis: no trace: runs made paired registers differ, but no port
   showed it; 11498 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
   registers was found; name the reset, if there is one

With both resets held low at the start (``rst_n`` and ``presetn``, 8
cycles) the registers pair and the proof closes:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0; the run starts from a reset

3. Result
=========

The two jobs compare as follows.

=====================  ===============  ===============
Figure                 without reset    with reset
=====================  ===============  ===============
verdict                no answer (2)    equivalent (0)
wall time              16 min 25 s      under 1 min
=====================  ===============  ===============

The whole of ``make equivalence`` on a fresh build, synthesis and layout
included, took 1 min 25 s.

4. Not checked
==============

With two clocks the control rule is off, so glitches on clocks and resets
and the crossings between ``clk`` and ``pclk`` are not judged here.
Equivalence under ``scan_en`` high (the shift function) is not claimed.
