.. =====================================================================
.. backend_01_first_route.rst: clock tree, routing and GDS of the block
.. =====================================================================

==================================
B01 and B02 First Routed Layouts
==================================

1. Runs
=======

B01 took the R02 placement through the clock tree, global and detailed
routing, the final reports and the GDS merge. B02 is the same backend, with
the fixes below, on the R07 placement (block-tag SRAMs 8 rows clear of the
data row). Both runs used 4 threads and took about 3 minutes from the placed
database to the GDS. Timing is read after extraction at the slow corner
(setup) and the fast corner (hold), in the functional mode with 5% OCV, 10%
on the SRAMs and port budgets from the mean register arrival.

2. Hold buffers in B01
======================

B01 needed 17,897 hold buffers at the clock tree, hit the repair's buffer
limit, and ended with 110,173 cells against the ceiling of 100,000. Before
repair 14,312 endpoints missed hold. Two groups made up nearly all of them:

::

   port:fill_data -> D   9,814 endpoints
   register -> SI        4,326 endpoints
   slack -80..-70 ps: 59, -70..-60: 325, -60..-50: 1,055, -50..-40: 2,102

Inputs count from the mean register arrival with no least delay, so every
pair-buffer flop that the tree clocks after the mean misses hold from
``fill_data``. Hold repair mended this at each of the 32 loads of a bit.
B02 puts one delay chain of BUFx2 cells behind each input port that misses
hold, ahead of its fanout (2,259 cells on 569 ports).

All 4,416 shift links that missed hold joined flops on different clock leaf
nets, since the chains were stitched by location before the tree existed.
B02 regroups each chain by leaf net after the tree, in the order in which
the chain first reaches each leaf. The chains keep their flops and lengths,
the links between leaves number 6,060 over all 16 chains, and the shift
links that miss hold after the tree fell from 4,416 to 412.

3. Router markers in B01
========================

Detailed routing of B01 left 9 markers, all on M4 at the data row's north
edge:

::

   violation type: Short
     srcs: net:_028509_ inst:u_lookup.u_btag_1.u_ram
     bbox = (189.2530, 138.3360) - (189.2870, 138.3600) on Layer M4

The block-tag SRAMs abutted the data row, which hemmed in their lowest read
data pin (``rd_out[0]``). The floorplan of R07 stands them 8 rows clear, and
B02 routes with no marker.

4. Result
=========

The two runs are compared in the following table.

=============================  ==========  ==========
Figure                         B01         B02
=============================  ==========  ==========
placement                      R02         R07
worst setup slack (ps)         -221.9      +21.5
total negative slack (ns)      -24.4       0
worst hold slack (ps)          +5.8        +5.1
global route overflow          0           0
router markers                 9           0
cells (no fill or taps)        110,173     83,902
SLVT share of cells            n/a         9.2%
design area (um2)              n/a         40,258
utilization                    n/a         55%
register clock arrival (ps)    347..401    332..390
SRAM lead over the mean (ps)   51..98      35..64
=============================  ==========  ==========

The setup misses of B01 came from the placement, whose paths from
``fill_tag`` to the clock gate enables the RTL has since shortened. B02's
worst setup path still ends on a clock gate enable
(``u_slice_1.g_buffer[27].u_gate.u_icg/ENA``), because gates are clocked
about 80 ps before their registers.

The track occupancy of B02's signal wires in 2 um squares peaked at 81%.
The M7 reservation held: no signal wire or via lies in the 21 stripes. The
pictures beside this record have since been redrawn from B03.

5. Not checked
==============

Sign-off was not run on B02. The clock tree check fails on one SRAM,
``u_lookup.u_btag_3``, which leads the register mean by 35.4 ps against the
least of 40 ps. The typical corner, IR drop, the kit's DRC deck and LVS were
not run. The fakeram macros have no layout in the GDS.
