.. ============================================================================
.. route_engine_14.rst  Second round of the route ECO on route_engine_13's routed database
.. ============================================================================

=====================================================================================
Run route_engine_14: second route ECO round on route_engine_13's routed database
=====================================================================================

A trial of commit 13fec71's second ECO round, in a clone of that commit holding a copy of ``route_engine_13``'s
build folder (same placement, tree, detailed routing and first ECO round, on ``route_slice_08``'s views), at 8
threads. The first round's result (``6_1_fill.odb``) was kept as ``eco/round_1.odb``, and only the second round ran,
by the flow's own target (``run RUN_SCRIPT=engine_route_eco.tcl ROUTE_ECO_ROUND=2 ROUTE_ECO_IN=eco/round_1.odb``, log
``5_5_route_eco_2.log``), as ``make engine-final`` now runs it after the first. The stage's checksum was then written
as the recipe writes it, and ``make engine-final`` ran the finish stage and the GDS merge; then ``make
engine-bumps``, ``signoff run signoff/acl_engine.toml -j 12`` without ``--record`` (so its ``record`` check compares
with release 1.0's row), and the engine's project checks. This is not a run from an empty folder.

Second round
============

From ``5_5_route_eco_2.log``:

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
before repair (extracted)                        setup -5.20 ps (1 endpoint, the enable of pair 3's spine
                                                 clock gate), hold +14.84 ps
repair                                           no slew repair needed; 3 cells swapped to LVT on the
                                                 broadcast path, 2 hold buffers; 5 cells, 10 nets to route
                                                 again
after repair (extracted, changed nets estimated) setup +20.83 ps, hold +15.01 ps
detailed routing                                 one attempt; violations by pass 116, 112, 4, 0
second round, whole                              18:40 to 19:17 UTC (37 min, extraction included)
================================================ ==================================================

The log counts none of the 10 nets as having had a wire when the wires came off, although three of the five cells
were only swapped to another threshold voltage in place; why was not traced. Sign-off's ``routing`` and ``lvs``
checks below judge the routed result.

The branch that passes a database on unchanged was tried once, in a folder of its own, on this round's routed
database (round 3, log ``5_6_route_eco_3.log``): extracted, it read setup +21.27 ps and hold +15.17 ps, no endpoint
below zero, and the round wrote its input as ``6_1_fill.odb`` (``FLW-0986``) without repairing.

Sign-off
========

``signoff run signoff/acl_engine.toml -j 12``, 19:21 to 19:52 UTC (31 min)::

    SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 17 of 17 items against release 1.0's row of ``runs/signoff.csv`` (``route_engine_12``).

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
setup / hold, ``func``                           +21.27 ps at SS / +15.17 ps at FF
setup, ``shift``                                 +773.6 ps at SS
IR drop, slices at 40.23 mW                      1.090% VDD (7.633 mV, ``u_slice1``), 1.125% VSS (7.876 mV,
                                                 ``u_slice7``); p99 0.381% VDD
combined drop at the worst slice, x 1.25         (1.125% + 0.248%) x 1.25 = 1.72% on VSS (limit 3%)
power (virus)                                    327.45 mW
``clk`` insertion (mean port register arrival)   593.7 / 440.8 / 353.3 ps at SS / TT / FF; port skew 48.9 ps
                                                 at SS (limit 50)
``pclk`` insertion at SS                         258.1 ps
skew of the top's ``clk`` registers, clock slew  236.0 ps; 42.0 ps at TT (limit 60)
cell area (own cells), placed cells              3,409.4 um2; 24,083
DRC, router violations                           0, 0 (322 of 1,610 windows)
================================================ ==================================================

The flow's finish report gave the same setup slack (+21.27 ps).

Project checks
==============

Each by its make target in the trial clone, after the sign-off:

================================ ============ =================================================================
Check                            Result       Figures
================================ ============ =================================================================
``make engine-bumps``            pass         the committed bump points equal a fresh drawing
``make checks-engine``           pass         51 passed, 0 failed, 1 reported (on ``6_final.odb``)
``make scan-flush-engine``       pass         19 chains, 57,796 scan flip-flops
``make flat-timing``             pass         SS ``func`` setup +7.7 ps, FF hold +5.9 ps; skew over the 53,480
                                              slice flip-flops 93.4 ps at SS, 58.8 ps at FF (limit 100)
``make handoff``                 pass         every view written
``make handoff-readback``        FAIL         ``apb_prdata[4]`` output setup 4,387.23 ps through the view against
                                              4,376.81 ps in sign-off (10.42 ps), ``apb_prdata[9]`` 10.14 ps,
                                              against 10 ps; the other 62 output setup and 64 output hold checks
                                              passed; ``clk`` reference 583.72 against 596.10 ps, ``pclk`` 255.67
                                              against 258.56 ps
``make ir-map-engine``,          pass         maps and report equal in their figures to ``route_engine_13``'s
``make ir-hotspots-engine``
================================ ============ =================================================================

The read-back misses are the same two ports, within 0.01 ps, as in ``route_engine_13``, so they do not come from
the second round; they stay a listed miss, and their cause was not traced. The slice's checks were not run again
(its database is ``route_slice_08``'s, whose checks passed in ``route_engine_13``'s run), nor were the four-state
reset simulation and the planted-fault runs.

What this trial does not show: a ``make signoff`` from an empty folder on commit 13fec71. The trial reused
``route_engine_13``'s stages up to the first ECO round, which commit 13fec71 leaves unchanged in content.
