.. ============================================================================
.. route_engine_07.rst  Engine with the trunk's width on M6 and M7 only, routed
.. ============================================================================

==========================================================================
Run route_engine_07: trunk width on M6 and M7 only, routed without violations
==========================================================================

``make signoff`` at 8 threads on commit 5f8ffb2, which restarted the engine at global routing (the placement and
tree of ``route_engine_06`` were kept, since their inputs had not changed). The only change against
``route_engine_06`` is the trunk's wiring rule: double spacing from M4 up, double width on M6 and M7 only.

============================================== ==================================================
Figure                                         Value
============================================== ==================================================
worst setup slack after global routing, SS     +20.86 ps (route_engine_06: +13.67 ps)
global routing overflow                        0
detailed routing, violations by pass           12,033, 1,833, 1,235, 118, 37, 23, 19, 17, 17, 0
============================================== ==================================================

Detailed routing ended with no violation after its tenth pass, against 79 left on the trunk's double-width M4 and
M5 wire in ``route_engine_06``.

Sign-off
========

The finish stage and ``make signoff`` ran again at 8 threads in a later session on the same database (the slice
stages and the engine's stages up to routing were content-skipped). ``signoff run`` on the engine gave::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst output275/A 0.3351 ns (at most 0.32), u_spine/_2812_/B 0.3303 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.02992 ns (at least 0), u_spine/broadcast_data[232]$_SDFF_PN0_/QN to u_spine/g_pair[3].data[232]$_DFF_P_/D; 9 of 11292 endpoints miss, by 0.1189 ns in all
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row acl_engine:clocks: remove the row
    FAIL  drc          3 of 4 items passed
        fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (352.36, 106.64) in acl_engine, (352.20, 106.64) in acl_engine, (228.76, 106.70) in acl_engine and 1 more; stock blocks have none
    FAIL  levels       1 of 2 items passed
        fail pending/*: nothing fails under the pending row acl_engine:levels: remove the row
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL acl_engine (not signed off): 24 passed; failed: drc, clocks, levels; open: slack, electrical, record

The clock slew of the APB gates and the level check (the merged slice GDS is the one the slice's own run judged)
pass, so their pending rows go. The other results of the same ``make signoff``:

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
worst setup, SS, func (sign-off and flow)        -29.92 ps, 9 endpoints, all broadcast to pair 3
worst hold, FF (sign-off)                        +11.0 ps
slew, SS                                         4 pins at 321 to 335 ps against 320 ps
IR drop with the slices' power (sign-off)        VDD 1.310%, VSS 1.413% (limit 1.9%), at slice 7's pins
flat timing, SS func                             setup -29.9 ps (the engine's own miss), hold +33.5 ps
flat timing, FF func and shift                   hold +4.1 ps
skew across all slice flip-flops                 96.3 ps at SS, 63.1 ps at FF (limit 100 ps)
engine scan flush, four-state reset              pass
hand-off read-back, slow view                    3 of 64 output setup checks 11.0 to 13.1 ps off sign-off
                                                 (tolerance 10 ps), and the pclk reference register
                                                 differs; the median offset is +8.8 ps
================================================ ==================================================

Causes
======

Setup. The flow's extraction of the routed database and sign-off agree on the path to the hundredth of a ps. At
global routing it met by +20.86 ps: the buffered wire from ``broadcast_data`` at x 76 um to pair 3 at x 550 um
took 639 ps on estimated parasitics and 732 ps on the routed wire, and the clocks of the two ends, both behind
clock gates, spread by 5% each way over 600 ps of unshared tree. Its buffers are small (BUFx2 and BUFx3 with
100 to 180 ps of slew), so the routed database has room to repair them.

DRC. The trunk's double width on M6 ends in line ends 64 nm wide, which the kit's rule M6.W.3 forbids (M7.W.3 forbids
the same on M7); the router's rules do not hold it. The deck ran on 322 of the die's 1,610 windows, so more such
ends lie outside them.

Fixes, in the next run
======================

- The trunk's width on M6 and M7 is three times the minimum, an odd multiple.
- A timing ECO stage on the routed database (``engine_route_eco.tcl``): the routed design is extracted in a
  session of its own, repaired for slew (10% under the limit), setup (20 ps above zero) and hold (15 ps), new and
  resized cells are legalized with the others held, and the changed nets are routed again. On this run's
  database, in a trial at 6 threads outside the flow, it found the same -29.92 ps and ended its repair at
  +21.67 ps setup and +15.18 ps hold on the extracted parasitics (34 cells moved to LVT, 1 resized, 7 slew and
  26 hold buffers, 129 nets to route again).
