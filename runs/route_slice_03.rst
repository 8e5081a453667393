.. ============================================================================
.. route_slice_03.rst  Third routed slice, at RTL freeze
.. ============================================================================

=============================================
Run route_slice_03: the slice at RTL freeze
=============================================

``make slice-views BUILD=build/flow3`` at commit 9d3433a built the slice on its frozen outline: a die of
150.228 x 100.98 um and a core of 149.688 x 100.44 um (2,772 sites by 372 rows), with M5 straps every 2.7 um. The
flow to GDS took 38 minutes on 8 threads beside another run, and ``signoff run signoff/acl_slice.toml`` ran whole in
14 minutes.

The tree's registers have a mean arrival of 356 ps at SS in the placement estimate, and the four SRAM clock pins
259 to 263 ps, 93 ps ahead. Hold repair inserted 1,093 buffers after the tree and 67 after global routing. Global
routing ended with no overflow (32% of the tracks used), and detailed routing went from 10,582 violations after its
first pass to 0.

``make checks-slice`` passes all 37 items on the routed slice, utilization among them at 52.7% (4,643 um2 over
15,035 - 6,224 um2).

Sign-off passed 26 checks, IR drop, DRC, LVS, gate-level simulation and mutants (28 of 30, 17 of 20) among them:

============================ ==================================================
Figure                       Value
============================ ==================================================
setup slack, func SS         +79.0 ps (TT +195.3, FF +245.3)
hold slack, func             +5.1 ps at FF (SS +21.1, TT +9.7)
clock latency, skew          312 ps, 38.9 ps
port skew                    13.6 ps
power (power virus)          42.0 mW, of which 21.9 mW in the four SRAMs
IR drop                      0.39% VDD, 0.42% VSS (2.93 mV, limit 0.5%)
DRC, LVS, routing            0 violations, pass, pass
cell area                    4,605 um2 (sign-off's count, without taps)
wire length                  231,570 um
============================ ==================================================

It failed two checks. ``clocks`` found one register clock pin, ``u_cmp_b1/read_data[59]``, at 61.5 ps of slew at TT
against 60 ps: the tree builder hung it straight on a branch net of eight sinks spanning 110 um. ``record`` found no
row in ``runs/signoff.csv``, which a run with ``--record`` then wrote (26 passed, ``clocks`` failed as before).

A scripted ECO that put a buffer beside that pin and routed the changed nets again was stopped: the detailed router,
started on the routed database in a fresh session, counted 464,809 violations at half its first pass.

.. image:: img/slice_route.png

The IR maps of VDD and VSS, drawn by ``scripts/ir_map.py`` from sign-off's voltage files of the next layout,
``route_slice_04``, whose worst drops equal this run's (0.39% and 0.42%):

.. image:: img/ir_slice_04_VDD.png

.. image:: img/ir_slice_04_VSS.png
