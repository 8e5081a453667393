.. ============================================================================
.. route_engine_01.rst  First routed engine and its sign-off run
.. ============================================================================

==================================================
Run route_engine_01: engine to GDS and sign-off
==================================================

The engine was taken from synthesis to GDS in 47 minutes on 8 threads (commits 5956cc4 to 60117ad), on the views of
the slice of ``route_slice_01``. Its final report then stopped on PSM-0021, since the platform gives M8 and M9 no
resistance; the GDS was merged after a hook set them. ``signoff run signoff/acl_engine.toml`` ran whole in 45
minutes, 40 of them in DRC.

Clock trunk
===========

Two trials of the stock tree, from the placed engine, gave the top's registers 800 to 1,000 ps of insertion at SS.
The clk port stood on the west edge, and the tree fed the registers from a root in the middle of the die over
branches hundreds of microns long, behind eight to sixteen delay buffers that balanced them against the slices'
insertion. After the tree, setup missed by up to 1.96 ns. The trunk that replaced it is described in the
specification (section 8.1). With clk on the south edge below the trunk's root, the slice pins arrive at 627 to
668 ps and the top's registers at their mean of 605 ps, and the leaves came within 44 ps of their targets:

================ ============ ============ ==============
Leaf             Registers    Mean (ps)    Target (ps)
================ ============ ============ ==============
0 (west end)     1,789        639.3        633.5
2                670          658.0        641.4
4                658          684.6        640.8
7 (east end)     679          684.7        667.8
================ ============ ============ ==============

Leaves 2, 4 and 7 came late with no delay buffer of their own, because their own trees are deeper than the slices'
pins plus the slices' 274 ps of register latency. The second run gives each slice pair a buffer that the balance
can delay instead.

Hold repair after the tree inserted 1,622 buffers, and 70 more after global routing. A first global route with the
platform's 25% layer adjustment, on an experimental placement, ended with 63 overflows in the spine; with 15% the
run's global route had none. Detailed routing went from 11,116 violations after its first pass to 0.

Sign-off
========

Routing, DRC (0 violations), LVS, grid, power, bench, gate-level simulation, equivalence and the RTL comparison
passed. The misses, with their causes and what the second run changes:

=============== ================================================================ ===========================================
Check           Miss                                                             Change for the second run
=============== ================================================================ ===========================================
slack           setup -58 ps on 24 pass-tag bits, 650 um from the key queue to   a tag relay register held in the middle of
                the result merge's tag stage in one cycle                        the spine
slack           output setup -110 ps on ``scan_out[16]``: the chain's last        none yet
                flip-flop after the tree's restitch stands far from its pin
electrical      174 pins over the 320 ps slew limit on the merge's long nets     repair margins of 30% slew and 20% cap
electrical      ``scan_in[18]`` meets its first flip-flop with no buffer          a buffer at each unbuffered input
clocks          11 APB clock pins at 68.5 ps of slew at TT (limit 60); one port  50 ps clock-path transition in the flow
                register 51.5 ps after the mean (limit 50)                       SDC; the pair buffers
crossings       the write handshake's synchronizers and the staging registers   listed as synchroniser and qualified
                were not listed
structure       ``apb_paddr[1:0]`` unread                                        listed with the reason
ir              3.06% (VDD) and 3.21% (VSS) against 1.9%, at the middle of the   M8 and M9 straps at 2 um every 6 um, M7
                north slices; the spine's own cells dropped at most 1.3%         every 2.7 um
levels          the slice's run said FAIL, and its RTL list changed since        a new slice run
mutants         the stale pending row                                            row removed
=============== ================================================================ ===========================================

Figures of the run: setup slack -110 ps (func SS), hold +11.1 ps, clock latency 605 ps, skew of the top's own
registers 202 ps, power 341 mW (336 mW in the eight slices), 22,862 placed cells of which 16,809 logic cells.

.. image:: img/engine_route_01.png

The IR map of VDD, drawn by ``scripts/ir_map.py`` from sign-off's voltage file. Each slice stands as one point at
its middle, where the analysis draws its current:

.. image:: img/ir_engine_01_VDD.png
