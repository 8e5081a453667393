.. ============================================================================
.. route_engine_03.rst  Engine at RTL freeze, on the frozen slice
.. ============================================================================

===================================================
Run route_engine_03: the engine at RTL freeze
===================================================

``make engine-final BUILD=build/flow3`` took the engine to GDS on the views of ``route_slice_03`` (commit 4f6365e for
the flow; the RTL is that of 678ff34). Two starts stopped early and were mended: detailed placement
left 24 merge cells outside their region, whose west edge lay 0.042 um off the site grid (DPL-0033), and after
global routing the legalizer could not reach two long-wire buffers that repair had put over a slice (DPL-0036). The
last start ran from placement to GDS in 51 minutes on 8 threads beside other runs. ``signoff run
signoff/acl_engine.toml -D flow=build/flow3`` then ran whole.

Flow
====

The clk port stands at x 346.96 um on the south edge, in the channel between slices 2 and 4, and two repeaters feed
the trunk's root. The balance put the eight leaves within -5 to +21 ps of their targets (slice pins plus the
slices' 271.7 ps of register latency). Hold repair inserted 763 buffers after the tree and 172 after global routing,
against 1,622 and 70 in ``route_engine_01``. Global routing ended with no overflow (16% of the tracks used), and
detailed routing went from 10,432 violations after its first pass to 0. ``make checks-engine`` passes all 51 items
on the routed engine: outline, slice places and orientation, channels, pin sides, the keep-out and the SLVT share.

Sign-off
========

Sign-off passed 25 checks, DRC (0 violations), LVS, routing, IR, power, crossings, structure, gate-level
simulation, equivalence, the RTL comparison, coverage and mutants among them. It failed ``slack``, ``electrical``,
``clocks``, ``levels`` and ``record``:

============================ ==================================================
Figure                       Value
============================ ==================================================
setup slack, func SS         -91.5 ps, 59 of 11,292 endpoints, -1.756 ns in all
setup slack, shift SS        +762.2 ps
hold slack                   +3.4 ps at FF (SS +37.2)
clock latency, skew          681 ps, 246 ps over the top's own registers
port skew                    46 ps (limit 50)
IR drop                      0.60% (VSS), without the slices' power
slew                         68 pins over 320 ps at SS, worst 1.02 ns
clock slew                   75.1 ps at TT on 12 APB clock pins (limit 60)
cells                        18,425 synthesized, 17,054 logic, 22,864 placed
============================ ==================================================

``levels`` found no run of the slice on the slice GDS that the engine merged: ``make slice-final`` merges the
slice's GDS again at each call, and the new file is not the one that the slice's sign-off judged. Without that
match sign-off gave the slices no power in the engine's IR run (``macro_power_mw`` 0, against 336 mW in
``route_engine_01``), so the 0.60% leaves them out and does not judge the new grid.

The setup miss is the broadcast to the east pairs. At SS the trunk's west first-level buffer came out 207 ps after
its input against 123 ps for the east one, so the broadcast registers (west leaf) are clocked 146 ps after pair 3's
registers (east leaf), and the broadcast's 730 ps of buffered wire to pair 3 misses by 91 ps. At placement the two
branches were balanced; the difference comes from the routed wire of the west branch. The slew misses are long
nets of the result merge, whose repair buffers do not reach the 320 ps limit with routed parasitics. The clock
slew miss is on 12 APB clock pins behind the stage clock gates, at 75 ps against 60 at TT.

Flat timing
===========

``make flat-timing`` timed both levels' final netlists together, with each slice's parasitics read by path, in
four sessions (SS and FF, ``func`` and ``shift``), in 6 minutes:

========================= =========== =========== =========== ===========
Figure                    SS func     SS shift    FF func     FF shift
========================= =========== =========== =========== ===========
setup worst slack (ps)    -91.5       +762.2      +179.2      +860.8
hold worst slack (ps)     +30.1       +30.1       -4.1        -4.1
skew, all slice flops     89.9        89.9        58.7        58.7
========================= =========== =========== =========== ===========

The skew across the 53,480 flip-flops of the eight slices is within 100 ps at both corners. The hold miss at FF is
``u_spine/cmd_write_sel`` into each slice's ``cmd_write_sel_q``, 4.1 ps short in flat timing, where the engine's run
on the slice's views has it met.

Scan flush
==========

``make scan-flush-engine`` on sign-off's final netlists of both levels shifted a pattern through all 19 chains
(57,796 scan flip-flops) and passed.

.. image:: img/engine_route.png

The IR maps of VDD and VSS, drawn by ``scripts/ir_map.py`` from sign-off's voltage files:

.. image:: img/ir_engine_VDD.png

.. image:: img/ir_engine_VSS.png
