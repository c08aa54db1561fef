.. =====================================================================
.. r04_early_signoff.rst: constraints and taps of the placed DEF
.. =====================================================================

==========================
R05 Early Sign-off
==========================

1. Run
======

``make early`` ran the sign-off command's early checks on the placed DEF of
R03, in both modes and at every corner: the lock, the tap rule, the SDC
against the locked limits, the exceptions and check_setup.

2. Result
=========

Every early check passed, as the report's lines show:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 296 s
   PASS  sdc          21 of 21 items passed, 298 s
   figures: timed_endpoints=1.1722e+05 exceptions=10 excepted_endpoints=252
   SIGNOFF PARTIAL tagcache (not signed off): 5 passed

The run took 5 minutes. The 252 excepted endpoints are those of the two
crossing bounds between ``clk`` and ``pclk``.

3. Not checked
==============

An early run judges no slack, no clock latency and no reference pin, so
the port budgets' ``at_mean_arrival`` after the clock tree is still to be
seen in a whole run.
