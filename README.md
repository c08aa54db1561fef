# icterine-tc tag cache

The tag cache keeps 1,024 recently used 64-byte tag blocks of one HBM3
channel on chip and answers the channel cache controller's tag lookups and
tag updates from them, so that most requests skip a DRAM tag read. It is one
flat ASAP7 block with 20 SRAM macros and a 12-entry read tracker, built for
960 MHz (level `tagcache`). A timing ECO to 1.0 GHz (level `tagcache_1g`)
follows on the routed database.

![Routed layout](runs/layout.png)

Level `tagcache` (960 MHz) got `SIGNOFF PASS` in S05, a whole `make signoff`
on commit 8d464ba, and every own check of that run passed. S06 repeated it
on 364457b with the hand-off views, with the same figures. The block is not
signed off as a whole, because level `tagcache_1g` has no configuration yet.
The table gives the specification's targets against the latest measured
figures, each with the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func | 960 MHz (1.0416 ns) | setup +113.8 ps, hold +10.1 ps, extracted | S05 |
| Setup and hold in every mode and corner | no negative slack | slack passes 36 of 36 items | S05 |
| Hit throughput | 1.0 lookup a cycle | 1.000 | S05, test=workload |
| Mixed throughput (one update in four lookups) | at least 0.8 | 0.800 | S05, test=workload |
| Hit latency | at most 6 cycles | 5 cycles | S02, bench assertion |
| Cells | about 50,000 | 57,702 synthesized at RTL freeze; 73,562 in the routed netlist | S05 |
| TRACKER_DEPTH | 16 planned, 12 to 24 | 12, nearest to 50,000 cells | R01, R09 |
| Outline | 2.2:1, 52% at the start | 397.98 x 180.90 um die, 51.9% at the start, 53.0% placed, 54% routed | S05 |
| Scan | full scan, 15 chains on clk and 1 on pclk | 16 chains flushed by the shift simulation | S05 |
| SLVT share | at most 35% of cells | 12.6% | S05 |
| Static drop | 3% per rail, 1.7% for the block | 1.06% (7.4 mV) on VSS, 0.87% on VDD, estimate and a conservative bound, since the command counts the SRAM power about twice | S05 |
| Power at 960 MHz, workload | none stated | 122.8 mW, estimate, about 54 mW over the block's, since the command adds the specification's macro power to the SRAM Liberty's own | S05 |
| DRC, LVS, routing | no marker beyond a stock block's | no marker; LVS and routing pass | S05 |
| Coverage | 90% of lines and branches | 99.8% and 98.3% | S05 |
| Mutants caught | 85% of all, 70% of control | 86.7% and 90.0% | S05 |
| Equivalence of the placed netlist with the RTL | proved | proved by sign-off's equiv check, and by the placed-netlist check in under a minute | S05 |
| 1.0 GHz ECO (`tagcache_1g`) | passes sign-off, at most 3% of instances changed | not started | |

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
checks, then the flow from synthesis through placement, the equivalence
check of the placed netlist against the RTL, the early sign-off of the
placed DEF and the floorplan and scan check, and ends on a pass and fail
count. On a clean clone of 364457b it passed all five steps in 23 minutes
on 15 cores.

| Target | Result |
|---|---|
| `make synth`, `make place` | netlist and placed database under build/flow |
| `make gds` | clock tree, routing, final DEF, netlist and GDS under build/backend |
| `make views` | hand-off views under build/views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make bench` | the testbench's twelve runs in Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | rebuilds to GDS and the views, runs the whole sign-off and the project's own checks |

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

## Open items

Each check that fails stands in signoff/pending with its figure, and the
list is empty for level `tagcache`. The sign-off limit of 100,000 cells is
a ceiling at twice the planned size; checks/spec_figures.py holds the
specification's 75,000. The 1.0 GHz ECO level is described below. runs/runs.rst lists every run.
