.. ============================================================================
.. route_slice_02.rst  Second routed slice, on a narrower core
.. ============================================================================

==============================================
Run route_slice_02: narrower core, dropped IR
==============================================

``make signoff`` at commit 64d3092 rebuilt the slice on a core of 148.878 x 100.44 um (2,757 sites), with the scan
chains after the tree ordered by nearest leaf. The flow to GDS took 38 minutes on 8 threads, and sign-off ran whole
in 12 minutes.

The tree came out 20 ps later than in ``route_slice_01`` (mean 381 against 360 ps at placement), the shift links
left 620 hold endpoints below zero against 334, and hold repair inserted 1,876 buffers against 989. The routed slice
held 4,694 um2 of cells, 53.8% of the free core, over the 53% target by more than half a point.

Sign-off passed 26 checks, gate-level simulation and the slice's own mutants (28 of 30, 17 of 20) among them, with
setup slack +43.7 ps and hold +10.2 ps. It failed ``ir`` and ``record``:

- VDD dropped 0.60% (4.19 mV) and VSS 0.64% (4.48 mV), against the 0.5% share, at clock buffers at the row ends
  beside lane B (x 112.4 um), whose current ran along the M1 and M2 rails up to 5 um to the next M5 strap.
- ``runs/signoff.csv`` held no row yet.

The third run doubles the M5 straps and sets the core to 2,772 sites, where the first two runs' cell areas stand at
52.6% and 53.3%.
