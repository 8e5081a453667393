.. ============================================================================
.. route_engine_02.rst  Second engine run, stopped in global placement
.. ============================================================================

=====================================================
Run route_engine_02: tag relay region, no placement
=====================================================

The second engine run (commit 78db03f's parent, on the slice of ``route_slice_02``) stopped in its first global
placement with GPL-0305, a diverged gradient step. The tag relay had a region of its own, 20 x 17 um in the middle
of the spine. The placer counts the area of every fixed instance, 910 um2 of tap cells here, into each region, so
that region showed -6% utilization. The relay is now moved to the middle of the spine before legalizing instead,
and the run after it reached placement with 392 relay cells there.
