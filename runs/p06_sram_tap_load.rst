.. =====================================================================
.. p06_sram_tap_load.rst: register skew from the SRAM taps' tree load
.. =====================================================================

=================================================
P06 Register Skew from the SRAM Taps' Tree Load
=================================================

1. Run
======

Release 1.2's placement (S12, commit 331a3ff) was built again from the
clock tree stage in scratch clones, with the layout scripts changed as
below and everything before the clock tree kept. On each build the
project's ``clock-tree`` check was run, and on the last one also the
sign-off command's ``slack`` check alone
(``signoff run signoff/tagcache.toml --only slack``). No other check was
run on these builds. The change landed as commit 2def7d1.

2. Cause
========

In S12 the clock-tree check found a register skew of 82.6 ps at SS, over
its 80 ps limit, with the replay queue's registers in the north band
clocked latest (381 ps). The clock tree stage's database already had the
fault: the same check on it, with wires estimated from the placement,
read 109.6 ps right after the SRAM taps were hung on the tree and 92.9 ps
after the stage's repairs.

The replay branch hangs from ``clkbuf_4_10_0_clk``, which stands 105 um
north of its driver ``clkbuf_3_5__f_clk``. After the tree was built, the
stage hung four SRAM taps on the same net (block tags 2 and 3, slice 2's
data 1, slice 3's data 3), all in the north band. On S12's final
database that net has 36.0 fF of wire against 6.8 to 9.1 fF of pins, and
a slew of 165 ps at ``clkbuf_4_10_0_clk/A`` against 46 ps at its loads
beside the driver. In a timer session on S12's clock tree database, with
those four taps taken off the net:

=============================  ===========  ==============
Pin, arrival at SS             With taps    Without taps
=============================  ===========  ==============
``clkbuf_4_10_0_clk/A``        241.8 ps     198.1 ps
``clkbuf_4_10_0_clk/Y``        294.9 ps     235.3 ps
=============================  ===========  ==============

The tap tuning did price the delay that a tap adds to its net, but only
at the net's point nearest the SRAM and only against the net with the
other taps already on it, so each of the four added a small share and
passed.

3. Tried and Dropped
====================

Each was tried on the clock tree stage alone and judged by the tree
builder's messages and the clock-tree check there:

- ``clock_tree_synthesis -distance_between_buffers 60``: the tree builder
  did not keep it (cells up to 96 um apart), its latency rose from
  342-370 ps to 382-421 ps, and its timer spread from 81.3 to 97.1 ps.
- ``repair_clock_tree -no_timing`` after the tree: one round changed 50
  clock cells; the check read 89.2 ps after the stage, against 92.9 ps.
- ``repair_clock_nets -max_wire_length 50`` after the tree: 99 buffers
  on 53 nets and a mean register arrival of 535.5 ps, against 347.7 ps.
  The run was stopped there.

None touches the cause, which is the load that the taps put on the tree
after it is built.

4. Fix and Result
=================

The tap tuning now measures the tree without taps once, when it starts:
every tap is moved to a spare net, the arrivals at all loads of the tree
nets are taken, and the taps go back. The cost of a tap's choice counts
the most that the taps on its net delay the net's other loads against
that bare tree. A tap on a net delayed by more than a load limit is tuned
again, like one outside the lead window. The tuning runs at the clock
tree stage on estimated wires and at the route stage on the global
routes. The trimmed report after detailed routing gives no such delay,
since its bare tree was measured on the global routes.

A first build counted the load against the lead window of 5 ps. Every
tap then stayed open for tuning in each of the three passes, and one SRAM
came out of the route stage with a lead of 27.2 ps (slice 0's data 0,
limit 40 to 80 ps), which the clock-tree check failed; its register skew
was 45.3 ps. The landed limit is 15 ps, above the 8 to 12 ps that one or
two taps add to a net.

====================================  ===============  ===============
Figure                                S12              P06
====================================  ===============  ===============
Register skew, clock tree stage       92.9 ps          50.9 ps
Register skew, final, check           82.6 ps          34.8 ps
Port registers from the mean          41.7 ps          15.3 ps
SRAM leads, final (limit 40 to 80)    54.4 to 65.5 ps  50.2 to 64.9 ps
Setup, flow, final                    +16.9 ps         +74.4 ps
Hold, flow, final                     +12.1 ps         +12.1 ps
Setup, sign-off ``slack``, func SS    +33.2 ps         +108.8 ps
Hold, sign-off ``slack``, FF          +8.15 ps         +10.9 ps
====================================  ===============  ===============

::

   PASS  slack        36 of 36 items passed, 300 s
   figures: period_ns=1.0416 setup_slack_ns=0.10883 hold_slack_ns=0.010886

The setup loss of S12 on the coalescer path (+100.8 ps in release 1.1,
+33.2 ps in S12) is gone on the same RTL, synthesis and placement, so it
came from the clock tree, not from the new netlist. Which registers the
skew moved on that path was not read.
