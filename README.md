# icterine-tc tag cache

The tag cache keeps 1,024 recently used 64-byte tag blocks of one HBM3
channel on chip and answers the channel cache controller's tag lookups and
tag updates from them, so that most requests skip a DRAM tag read. It is one
flat ASAP7 block with 20 SRAM macros and a 12-entry read tracker, built for
960 MHz (level `tagcache`). A timing ECO to 1.0 GHz (level `tagcache_1g`)
follows on the routed database.

![Routed layout](runs/layout.png)

## Releases

Each release is named by the design commit that builds it and the whole
sign-off run that judged it. No git tag marks a release. The releases are
listed in the following table.

| Release | Design commit | Whole run | `tagcache`, 960 MHz | `tagcache_1g`, 1.0 GHz |
|---|---|---|---|---|
| 1.0 | 2038afd | S09 | signed off: `SIGNOFF PASS`, release run `SIGNOFF PASS` | not signed off: `SIGNOFF OPEN` on `frozen` alone, release run `SIGNOFF FAIL` on it |
| 1.1 | 1767366 | S11 | signed off: `SIGNOFF PASS`, release run `SIGNOFF PASS` | not signed off: `SIGNOFF OPEN` on `frozen` alone, release run `SIGNOFF FAIL` on it |

## Release 1.1

Release 1.1 keeps the frozen RTL and changes the layout scripts of
release 1.0. The grid's via stacks from the rails to M5 draw one V2 cut
instead of three, which removes the 4,813 deck markers of their middle
cut, and the route stage repairs hold a second time on the extracted
routes, which keeps the worst hold at +11.5 ps at FF (run record P04). The
views' constraints are written after extraction, so that their port
delays count from the register that sign-off takes, and `make signoff`
times each revision's timing models against its flat netlist
(`view-timing`, Tag Cache Integration Notes, section 10.2).

S11 is `make signoff` on commit 1767366 beside the locked limits. Level
`tagcache` is signed off. S11 gave `SIGNOFF PASS` with 29 checks, the
lock, the die-area goal and the planted faults judged, and the release run
on its build gave `SIGNOFF PASS` with 30 checks, the record check comparing
the figures with those that S11 wrote. Level `tagcache_1g`
is released from the same routed database but is not signed off. S11 gave
`SIGNOFF OPEN`, with 29 checks passed and only the `frozen` check open,
because the command refuses a start database equal to the final one (see
Open items). Its release run, in which nothing may be open, ended in
`SIGNOFF FAIL` on that check alone, with 30 checks passed. ECO round E01 found no failing endpoint at 1.000 ns and
changed no cell, so both revisions share one layout. Every own check of
both passed. The table gives the specification's targets against the
measured figures, all from S11. Run record S11 holds the excerpts and the
figures of release 1.0 beside them.

| Target | Specification | `tagcache`, 960 MHz | `tagcache_1g`, 1.0 GHz |
|---|---|---|---|
| Core clock, func | 1.0416 ns, then 1.000 ns | setup +100.8 ps, extracted | setup +59.2 ps, extracted |
| Hold, every mode at FF | no negative slack | +11.5 ps | +11.5 ps |
| Setup TNS | 0 | 0 | 0 |
| Every mode and corner | no negative slack | slack passes 36 of 36 items | slack passes 36 of 36 items |
| SLVT share | at most 35% of cells | 10.9% | 10.9% |
| ECO instances changed | at most 3% | n/a, the frozen layout | 0 of 72,733 (E01) |
| Static drop, worst rail | 1.7% for the block | 1.06% (7.4 mV), SRAMs counted about twice | 1.08% (7.6 mV), SRAMs counted about twice |
| Power, workload | none stated | 122.7 mW, SRAMs counted about twice | 125.5 mW, SRAMs counted about twice |
| Cells | about 50,000 | 57,702 synthesized at RTL freeze, 72,713 placed | the same |
| Die area | frozen at 71,995 um2 | 71,994.6 um2, 397.98 x 180.90 um | the same |
| Hit throughput | 1.0 lookup a cycle | 1.000 | 1.000 |
| Mixed throughput (one update in four lookups) | at least 0.8 | 0.800 | 0.800 |
| Hit latency | at most 6 cycles | 5 cycles, bench assertion | 5 cycles |
| Outline | 2.2:1, 52% at the start | 51.9% at the start, 54.3% routed | the same |
| Scan | 15 chains on clk and 1 on pclk | 16 chains flushed by the shift simulation | 16 chains flushed |
| DRC, LVS, routing | no marker beyond a stock block's | no marker; LVS and routing pass | the same |
| Coverage | 90% of lines and branches | 99.8% and 98.3% | 99.8% and 98.3% |
| Mutants caught | 85% of all, 70% of control | 90.0% and 90.0% | 90.0% and 90.0% |
| Equivalence | proved | with the RTL, in sign-off | with the frozen netlist, and in sign-off |

The power and drop figures are estimates. The sign-off command adds the
specification's macro power to the power that the SRAM Liberty already
gives, so it counts the SRAMs about twice. The drop is therefore a
conservative bound, and the power overstates the block by about 54 mW.

Figures that rest on the SRAMs' typical-only Liberty (every path into or out
of a macro, and the macro power) are estimates.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | Tag Cache Specification: function, pipeline, ordering rules, memories, clocks, floorplan, grid and budgets |
| doc/interface.rst | Tag Cache Interface: ports, protocols, registers, resets and every case where requests meet |
| doc/integration.rst | Tag Cache Integration Notes |
| doc/design_review.rst | Tag Cache Design Review: failing cases, fixes and the tests that cover them |
| runs/runs.rst | Table of the decisive runs, with a record of each |

## Tools

The sign-off command `signoff` is needed: only its SIGNOFF PASS signs the
block off. The tools that synthesize, lay out, simulate and check
equivalence, their versions and the step each runs are listed in
tools/README.rst. Verilator runs the testbench, OpenROAD draws the pictures,
KLayout merges the GDS, and `rumur` (a Debian package) builds the Murphi
models.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on 11 cores and, beside them, the flow from synthesis through
placement, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed DEF at 960 MHz and at 1.0 GHz, and the
floorplan and scan check. It ends on a pass and fail count. Through the
CI entry point, with an empty home folder, on a clean clone of 0df98db
(release 1.1) it passed all six steps in 13.0 minutes.

| Target | Result |
|---|---|
| `make synth`, `make place` | netlist and placed database under build/flow |
| `make gds` | clock tree, routing, final DEF, netlist and GDS under build/backend |
| `make views` | hand-off views of `tagcache` under build/views: GDS, LEF, Liberty and SPEF by corner, netlist, SDC by mode |
| `make eco`, `make eco-gds` | the ECO rounds of `tagcache_1g` on the routed database, under build/eco |
| `make eco-views` | the same views of `tagcache_1g` under build/views_1g |
| `make worst-paths` | the worst setup and hold endpoints and the worst path of each port group |
| `make view-timing` | each revision's timing models timed against its flat netlist, by port group, under build/view_timing |
| `make drc-markers` | the sign-off deck's markers counted by rule and by the layout shape they lie on |
| `make bench` | the testbench's twelve runs in Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | rebuilds both revisions, runs the whole sign-off of each and the project's own checks |

The design is flat, so the sign-off check of flat timing across levels does
not apply.

## RTL freeze

The RTL is frozen at commit 5484e30, with `TRACKER_DEPTH` at 12. Its
synthesis has 57,702 cells without the SRAMs. At 52% utilization this gives
the frozen outline: a core of 393.23 x 178.74 um (70,285.6 um2) and a die
of 397.98 x 180.90 um, whose area the sign-off command reports as
`die_area_um2` 71,994.6 (S03). The sign-off configuration holds both areas
as goals. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test (Tag Cache Specification, section 10.6).

## Timing ECO to 1.0 GHz

The 1.0 GHz revision is made by ECO rounds on the routed 960 MHz database,
which make rebuilds from the frozen RTL and scripts. Both revisions read the
same constraint files, the core period being a variable of the `func` mode.
Each round (flow/eco.mk) times both modes at 1.000 ns with extracted
parasitics and repairs only failing endpoints and nets, by sizing, flavor
swaps, buffers and local moves, with the other cells locked. Its netlist is
proved equal to the frozen one, and checks/eco_frozen.py holds the changed
instances to 3% (fill, decaps and taps left out) and the macros and supply
wiring to the frozen ones. On the database of release 1.1, round E01 found
setup +53.5 ps and hold +12.1 ps in the flow's own timing and changed
nothing (run record E01).

## Open items

The sign-off command's `frozen` check stops on a start database equal to
the final one, which a round that changes nothing gives, and it cannot
read the routed database that the round starts from, whose schema is
newer than its own. It therefore stands open for `tagcache_1g` in
signoff/pending with a reason that begins with `tool:`, and the 1.0 GHz
revision is not signed off. The project's own `eco-frozen` check
(changed instances, macros and supply wiring against the frozen layout)
and `eco-equivalence` check (the ECO netlist against the frozen one) stand
in for it and passed in S11. Nothing else is pending. The sign-off limit
of 100,000 cells is a ceiling at twice the planned size, and
checks/spec_figures.py holds the specification's 75,000.

The deck marks 48,278 shapes in 13 rules that stock blocks break too. They
lie on the V4 cuts of the grid's stacks, the cuts of the stacks from M5
to M8, the router's V5 cuts and pads, and inside the kit's cells, which a
stock grid and stock cells carry as well (run records P02 and P04). The
timing model's setup arc from `rst_n` to `pclk` reads 55 ps optimistic and
is left out of the `view-timing` verdict, since the block's own run holds
that crossing (Tag Cache Integration Notes, section 10.2). Five mutants
survive, each with the reason given in run record S07. runs/runs.rst lists
every run.
