.. ============================================================================
.. route_engine_11.rst  The route ECO's detailed routing in sessions of its own
.. ============================================================================

==================================================================================
Run route_engine_11: route ECO with its routing in sessions of its own; engine passes
==================================================================================

A trial on the routed database of ``route_engine_10`` (same placement, tree and detailed routing, on
``route_slice_06``'s views), in the same clone, at 8 threads. Only the ECO stage and the finish stage ran again, through
the flow's own targets (``run RUN_SCRIPT=engine_route_eco.tcl``, ``do-6_report``, the copy of the ECO's constraints
as ``6_final.sdc``, ``do-gds``), then ``make engine-bumps`` and ``signoff run signoff/acl_engine.toml -j 8`` without
``--record``, then the engine's project checks.

Cause and fix
=============

In ``route_engine_10`` the ECO's detailed routing stopped on a pin without access point::

    [ERROR DRT-1231] Pin u_tag_relay/relay_data\[22\]$_DFFE_PP_/SE does not have access point

and the retry that the stage then made, in the same session, began with the stopped run's violations and routed every
net of the design (11,241 violations after its first pass), ending at 208. The log of the 8 ps trial shows the same:
its retry's first pass counted 131 violations at 10%, the count at which the stopped run had ended. So a second
``detailed_route`` in a session whose first one stopped does not start from the database.

Fix (commit 50127e5): the ECO session writes its repaired database (``eco/eco_repaired.odb``, wires taken off the
changed nets, global routing done) and its constraints, and detailed routing, antenna repair and filler run in
sessions of their own (``engine_eco_route.tcl``), each from that database. An attempt that stops on DRT-1231 writes
the pin's name; the next attempt takes that pin's net's wire off before routing (the net keeps its global route),
and the same pin named twice stops the stage (``FLW-0977``).

Result
======

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
ECO, before repair (extracted)                   setup -50.53 ps (8 endpoints), hold +6.77 ps
ECO, after repair (extracted, changed estimated) setup +23.38 ps, hold +15.00 ps; 26 cells resized, 9 slew and
                                                 209 hold buffers, 485 nets to route again (267 had wires)
attempt 1                                        stopped on DRT-1231, ``u_tag_relay/relay_data[22]`` SE
                                                 (``FLW-0982``), about 5 minutes in
attempt 2 (wire off ``net8876``)                 violations by pass 918, 203, 190, 8, 0; antennas 0
ECO stage, whole                                 07:27 to 08:05 UTC (38 min, extraction and repair included)
finish report, worst setup (slow and fast)       +22.73 ps, no negative slack
routed leaves against their targets              within 43.3 ps (``FLW-0966``)
================================================ ==================================================

Sign-off (``signoff run signoff/acl_engine.toml -j 8``, no ``--record``): 29 checks passed, ``record`` failed, the
rest not applicable::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 3409.7, recorded as 3332.5 (within 66.7)
    SIGNOFF FAIL acl_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded row was ``route_engine_08``'s, whose ECO added 22 hold buffers; this one added 209, and the cell area
is 2.3% above it. Every other check passed:

================================================ ==================================================
Figure (sign-off)                                Value
================================================ ==================================================
setup, SS ``func``                               +23.49 ps, ``u_spine/broadcast_data[263]`` to
                                                 ``u_spine/g_pair[3].data[263]``
hold, FF ``func``                                +14.28 ps, ``u_key_queue/entries[1][116]`` to
                                                 ``u_key_queue/pass_tags[44]``
``clk`` port skew, SS / TT / FF                  45.1 / 29.9 / 22.1 ps (at most 50)
clock slew, TT                                   47.2 ps (at most 60)
IR drop                                          1.310% VDD (9.17 mV), 1.412% VSS (9.89 mV), both at
                                                 ``u_slice7``; p99 0.483% and 0.406%
power, virus                                     327.45 mW
drc                                              3 of 3, 322 of 1,610 windows (2,197 s)
================================================ ==================================================

Project checks on this run (same clone): ``checks-engine`` pass; ``scan-flush-engine`` pass (19 chains, 57,796
scan flip-flops, 79 s); ``ir-map-engine`` and ``ir-hotspots-engine`` pass; ``flat-timing`` pass in all four sessions
(SS ``func`` setup +6.8 ps, FF hold +5.8 ps and +8.8 ps into the slices, skew over the slices' flip-flops 92.3 ps at SS
and 57.6 ps at FF); ``handoff`` wrote every view and ``handoff-readback`` passed (pclk reference 2.50 ps off).

So the ECO routes clean with the retry in a new session, and the engine of the present design passes every check but
``record`` on this database. The release run from an empty folder builds it again and records it.

Commits
=======

The ECO and its routing sessions at 50127e5, run on ``route_engine_10``'s ``5_route.odb`` (from 96f44c7's placement;
f533ba0 stitches the same chains).
