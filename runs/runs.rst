.. =====================================================================
.. runs.rst: table of the decisive runs
.. =====================================================================

====
Runs
====

Each run that decided something has a record beside this file. The runs are
listed in the following table. Timing is at the slow corner in the
functional mode with 5% OCV, 10% on the SRAMs and 30 ps uncertainty, under
ideal clocks with wires estimated from the placement. Overflow is the global
placer's density overflow. The global route of R10, the first in this
table, ended without overflow.
Area is the cell area with the SRAMs.

=====  ==============================  ==========  =========  =========  ========  ========  =====  ==========
Run    Record                          Stage       WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Area (um2)
=====  ==============================  ==========  =========  =========  ========  ========  =====  ==========
R01    r01_synthesis_cells.rst         synthesis   n/a        n/a        n/a       n/a       n/a    35,802
R02    r02_first_placement.rst         placement   -374.8     -134.3     +1.8      0.098     n/a    39,649
R03    r02_first_placement.rst         placement   -68.7      -1.55      -6.7      0.099     n/a    39,335
R04    r03_equivalence.rst             formal      n/a        n/a        n/a       n/a       n/a    n/a
R05    r04_early_signoff.rst           placement   n/a        n/a        n/a       n/a       n/a    39,335
R06    r05_band_split.rst              placement   +19.9      0          -7.0      0.100     n/a    39,252
R07    r06_outline.rst                 placement   +5.5       0          -3.5      0.100     n/a    39,115
R08    r07_fill_capture.rst            placement   +56.5      0          -4.9      0.099     n/a    39,170
R09    r08_depth12.rst                 placement   -23.2      -0.057     +2.6      0.100     n/a    36,913
R10    r09_btag_pairs.rst              placement   -94.4      -0.735     +0.7      0.099     n/a    36,935
B02    backend_01_first_route.rst      route       +21.5      0          +5.1      0         0      40,258
B03    backend_02_twelve_entries.rst   route       +88.8      0          +10.1     0         0      38,072
S01    s01_signoff.rst                 sign-off    -67.2      n/a        +0.9      0         91     n/a
S02    s01_signoff.rst                 sign-off    +94.4      0          +8.8      0         108    37,970
S03    s01_signoff.rst                 sign-off    +88.2      n/a        +11.1     n/a       0      n/a
S04    s04_signoff.rst                 sign-off    +109.5     n/a        +9.0      0         0      n/a
P01    p01_power_grid.rst              sign-off    +113.8     n/a        +10.1     0         0      n/a
S05    s05_signoff.rst                 sign-off    +113.8     0          +10.1     0         0      38,234
S06    s05_signoff.rst                 sign-off    +113.8     0          +10.1     0         0      38,234
P02    p02_grid_drc.rst                sign-off    n/a        n/a        n/a       n/a       n/a    n/a
P03    p03_scan_reorder.rst            formal      n/a        n/a        n/a       n/a       n/a    n/a
E01    e01_eco_round.rst               sign-off    +79.7      0          +10.1     0         0      38,234
S07    s07_signoff.rst                 sign-off    +113.8     0          +10.1     0         0      38,234
S07E   s07_signoff.rst                 sign-off    +79.7      0          +10.1     0         0      38,234
S07R   s07_signoff.rst                 release     +113.8     0          +10.1     0         0      38,234
S09    s09_signoff.rst                 sign-off    +113.8     0          +10.1     0         0      38,234
S09E   s09_signoff.rst                 sign-off    +79.7      0          +10.1     0         0      38,234
S09R   s09_signoff.rst                 release     +113.8     0          +10.1     0         0      38,234
S09R1  s09_signoff.rst                 release     +79.7      0          +10.1     0         0      38,234
P04    p04_grid_hold.rst               route       +65.4      0          +12.1     0         0      38,131
S10    s11_signoff.rst                 sign-off    +100.8     0          +11.5     0         0      38,131
S11    s11_signoff.rst                 sign-off    +100.8     0          +11.5     0         0      38,131
S11E   s11_signoff.rst                 sign-off    +59.2      0          +11.5     0         0      38,131
S11R   s11_signoff.rst                 release     +100.8     0          +11.5     0         0      38,131
S11R1  s11_signoff.rst                 release     +59.2      0          +11.5     0         0      38,131
P05    p05_port_reference.rst          sign-off    +33.2      n/a        +8.2      n/a       n/a    n/a
S12    s12_signoff.rst                 sign-off    +33.2      0          +8.2      0         0      38,305
S12E   s12_signoff.rst                 sign-off    +10.9      0          +5.3      0         0      38,305
P06    p06_sram_tap_load.rst           sign-off    +108.8     n/a        +10.9     n/a       n/a    n/a
S13    s14_signoff.rst                 sign-off    +108.8     0          +10.9     0         0      38,080
S14    s14_signoff.rst                 sign-off    +108.8     0          +10.9     0         0      38,080
S14E   s14_signoff.rst                 sign-off    +67.2      0          +10.9     0         0      38,080
S14R   s14_signoff.rst                 release     +108.8     0          +10.9     0         0      38,080
=====  ==============================  ==========  =========  =========  ========  ========  =====  ==========

Hold under ideal clocks is not repaired before the clock tree and is given
for reference only. From B02 on, timing is extracted (setup at SS, hold at
FF), overflow is that of global routing, the DRC column counts router
markers for B runs and the kit deck's markers beyond those of stock blocks
for S, P and E runs, and area is the cell area with the SRAMs. A P run is a
sign-off probe with some checks only. An E run is a timing ECO round of the
1.0 GHz revision, timed at 1.000 ns. S07E and S09E are the 1.0 GHz
revision's sign-off within runs S07 and S09, S07R the release run of
``tagcache`` on S07's build, and S09R and S09R1 the release runs of
``tagcache`` and ``tagcache_1g`` on S09's build. P04 gives the flow's own
extracted timing of the release 1.1 layout. S10 failed on a planted fault
that its plant could not apply, and S11 is the whole run of release 1.1,
with S11E its 1.0 GHz revision and S11R and S11R1 the release runs of
``tagcache`` and ``tagcache_1g`` on its build. P05 is a probe of the ``slack``
check alone on the mended tracker's layout, and S12 the whole run of
release 1.2, with S12E its 1.0 GHz revision. P06 rebuilds S12's placement
from the clock tree stage with the SRAM taps priced by the delay they add
to the tree, and runs the clock-tree check and the ``slack`` check alone.
S13 is a whole run of that change, stopped in its 1.0 GHz level after its
``tagcache`` level failed on a stale pending row, and S14 the whole run
of release 1.3, with S14E its 1.0 GHz revision and S14R the release run
of ``tagcache`` on its build.
