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
| 1.2 | 331a3ff | S12 | not signed off: `SIGNOFF FAIL` on one fault that the failing own `clock-tree` check leaves unjudged, no release run | not signed off: `SIGNOFF PASS`, own `eco-clock-tree` check failing, no release run |
| 1.3 | 31062e2 | S14 | signed off: `SIGNOFF PASS`, release run `SIGNOFF PASS` | not signed off: `SIGNOFF OPEN` on `frozen` alone, no release run |

## Release 1.3

Release 1.3 has the RTL of release 1.2 and one change to the layout
scripts. Release 1.2 mended three defects of the RTL and one of the
views, from a new RTL freeze (commit 59ea65c). The tracker sends the two
start credits of the fill link at the two edges after `dram_link_up`
rises, fetches and installs waiting entries in turn, so that every request
is answered within the bound of the Tag Cache Interface, section 4.2, and
drops a fill taken at or before the edge at which the fetch of its tag is
first seen. The testbench has a directed test of each, which fails on
release 1.1's RTL. The views hold `shift` constraints written for each
corner, which load with the open tools alone. The flow reads the
constraints again on the extracted routes before its last hold repair, so
that its port delays count from the register that sign-off takes (run
record P05).

Release 1.2's layout missed the own `clock-tree` check's register skew
limit of 80 ps by 2.6 ps (run S12). The cause was four SRAM clock taps
hung on one tree net, whose wires delayed the replay queue's registers
under that net by about 60 ps. Release 1.3 chooses each tap's tree net
with the delay that the net's taps add to its other loads counted in,
against the tree without taps (commit 2def7d1), and its register skew is
34.8 ps (run record P06). No functional ECO was made, so no ECO script or
patch is left over. Round E01 of the 1.0 GHz revision runs on the new
database and changes nothing, because no endpoint fails at 1.000 ns.

S14 is `make signoff` on commit 31062e2 beside the locked limits. Level
`tagcache` is signed off: `SIGNOFF PASS` with 29 checks passed, all 15
planted faults caught. Level `tagcache_1g` gave `SIGNOFF OPEN` with 29
checks passed and only the `frozen` check open: round E01 finds no
failing endpoint at 1.000 ns and changes nothing, and the check refuses a
start that equals the final layout (see Open items). All 15 own checks
passed, the register skew of both revisions among them. The table gives
the specification's targets against the measured figures, all from S14.
Run record S14 holds the excerpts and the figures of release 1.2 beside
them. The release run of `tagcache` on S14's build (`--release`, S14R)
gave `SIGNOFF PASS` with 30 checks passed, the record check among them. S13, the same command on commit 2def7d1, failed `tagcache` only on
a pending row that the new layout had made stale, and was stopped in
`tagcache_1g`.

| Target | Specification | `tagcache`, 960 MHz | `tagcache_1g`, 1.0 GHz |
|---|---|---|---|
| Core clock, func | 1.0416 ns, then 1.000 ns | setup +108.8 ps, extracted | setup +67.2 ps, extracted |
| Hold, every mode at FF | no negative slack | +10.9 ps | +10.9 ps |
| Setup TNS | 0 | 0 | 0 |
| Every mode and corner | no negative slack | slack passes 36 of 36 items | slack passes 36 of 36 items |
| SLVT share | at most 35% of cells | 10.8% | 10.8% |
| ECO instances changed | at most 3% | n/a, the frozen layout | none (E01 finds no failing endpoint) |
| Static drop, worst rail | 1.7% for the block | 1.06% (7.4 mV), SRAMs counted about twice | 1.08% (7.6 mV), SRAMs counted about twice |
| Power, workload | none stated | 122.6 mW, SRAMs counted about twice | 125.4 mW, SRAMs counted about twice |
| Cells | about 50,000 | 58,146 synthesized at RTL freeze, 72,703 placed | the same |
| Die area | frozen at 71,995 um2 | 71,994.6 um2, 397.98 x 180.90 um | the same |
| Hit throughput | 1.0 lookup a cycle | 1.000 | 1.000 |
| Mixed throughput (one update in four lookups) | at least 0.8 | 0.800 | 0.800 |
| Hit latency | at most 6 cycles | 5 cycles, bench assertion | 5 cycles |
| Outline | 2.2:1, 52% at the start | 52.0% at the start, 54.3% routed | the same |
| Scan | 15 chains on clk and 1 on pclk | 16 chains flushed by the shift simulation | 16 chains flushed |
| Register skew at SS | at most 80 ps, the `clock-tree` check's limit | 34.8 ps | 34.8 ps |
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
CI entry point, with an empty home folder, on a clean clone of 31062e2
(release 1.3) it passed all six steps in 12.8 minutes.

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

The RTL is frozen at commit 59ea65c, with `TRACKER_DEPTH` at 12. Its
synthesis has 58,146 cells without the SRAMs, which fill 661.97 of the
662 rows of the outline frozen at the first freeze (commit 5484e30,
57,702 cells): a core of 393.23 x 178.74 um (70,285.6 um2) and a die of
397.98 x 180.90 um, whose area the sign-off command reports as
`die_area_um2` 71,994.6. Placement starts at 52.0%. The sign-off
configuration holds both areas as goals. A later RTL change needs a reason from a sign-off report, a review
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
wiring to the frozen ones. On the database of release 1.3, round E01 finds
no failing endpoint at 1.000 ns (setup +59.0 ps and hold +12.1 ps in the
flow's own timing) and changes nothing. The sign-off command's `frozen`
check refuses a start that equals the final layout, so it cannot judge
this round; the own `eco-frozen` and `eco-equivalence` checks stand in
(see Open items). On release 1.2's database the same round resized 30
cells (run record S12).

## Open items

Level `tagcache_1g` is not signed off. The sign-off command's `frozen`
check stops on "frozen.start is the final layout itself", because round
E01 changes nothing on release 1.3's database. The item stands in
signoff/pending with a reason that starts with 'tool:'; the own
`eco-frozen` check (0 instances changed) and `eco-equivalence` check
stand in for it. Nothing else is pending. The sign-off limit of 100,000
cells is a ceiling at twice the planned size, and checks/spec_figures.py
holds the specification's 75,000.

The deck marks 48,732 shapes in 13 rules that stock blocks break too, in
the 152 of 760 windows that it samples. They lie on the V4 cuts of the
grid's stacks, the cuts of the stacks from M5 to M8, the router's V5 cuts
and pads, and inside the kit's cells, which a stock grid and stock cells
carry as well (run records P02 and P04, on release 1.1's layout; the
markers of S12 and S14 were not sorted by shape). The
timing model's setup arc from `rst_n` to `pclk` reads 67 ps optimistic and
is left out of the `view-timing` verdict, since the block's own run holds
that crossing (Tag Cache Integration Notes, section 10.2). Five mutants
survive, each with the reason given in run record S07 (S07's survivor 108
is S14's 107). runs/runs.rst lists
every run.
