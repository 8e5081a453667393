.. ============================================================================
.. route_engine_08.rst  Engine with the routed-design ECO and the odd trunk width
.. ============================================================================

=====================================================================
Run route_engine_08: timing ECO on the routed engine, trunk width x3
=====================================================================

``make engine-final`` at 8 threads from global routing (placement and tree of ``route_engine_06`` kept, since their
inputs had not changed), with two changes against ``route_engine_07``: the clock trunk's width on M6 and M7 is
three times the minimum, and the new ECO stage (``engine_route_eco.tcl``) repairs the routed design on its
extracted parasitics before the finish stage.

First pass (commit 4cea3b7)
===========================

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
worst setup after global routing, SS             +20.86 ps, no overflow
detailed routing, violations by pass             12,031, 1,829, 1,198, 69, 8, 8, 1, 0
ECO, before repair (extracted)                   setup -30.24 ps (9 endpoints), hold -7.03 ps
ECO, after repair (extracted, changed estimated) setup +21.36 ps, hold +15.02 ps
ECO changes                                      34 cells to LVT, 1 resized, 7 slew and 26 hold buffers,
                                                 129 nets routed again, routing clean
finish stage, SS                                 setup +19.46 ps, no negative slack
================================================ ==================================================

Sign-off gave::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.010006 ns (at least 0), res_ready to u_result_queue/result_at_most[0]$_SDFF_PN1_/D; 7 of 11292 endpoints miss, by 0.01999 ns in all

Cause: the port budgets count from the register at the mean clock arrival, which the constraints pick when they
are read. The flow picked it once, after the tree, on estimated wire (``u_key_queue/entries[7][32]``), and every
later stage read the written constraints with that pick. Sign-off reads the constraints on the routed design and
picked ``u_spine/g_pair[3].index[5]``, 30 ps later at SS. The ECO's hold repair, on the flow's pick, put a BUFx2
(``hold10648``, 42 ps) on ``res_ready``, which sign-off then found 10 ps short for setup.

Fix: the ECO stage reads the constraints again on the extracted parasitics, as sign-off does, repairs against
them and writes them for the finish stage.

Second pass (this commit)
=========================

``make engine-final`` at 8 threads again: only the ECO stage and the finish stage ran, on the same routed
database (``5_route.odb``). The ECO script of this commit differs from the one that ran only in comments.

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
ECO, before repair (extracted, constraints read  setup -30.24 ps (9 endpoints), hold +11.03 ps
again)
ECO changes                                      34 cells to LVT, 2 upsized, 1 resized for slew,
                                                 7 slew and 22 hold buffers, 126 nets routed again
ECO detailed routing, violations by pass         769, 207, 205, 0
finish stage, SS                                 setup +20.71 ps, no negative slack
================================================ ==================================================

``signoff run signoff/acl_engine.toml -j 8 --record``::

    SIGNOFF PASS acl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3332.5 wire_length_um=4.6334e+05 power_mw=327.45 period_ns=1 setup_slack_ns=0.02071 hold_slack_ns=0.01509 timed_endpoints=22756 ...

It wrote the engine's row of ``signoff.csv``. The deck ran on 322 of the die's 1,610 windows; the rule M6.W.3 of
``route_engine_07`` is gone with the triple width, and no judged rule has a marker.

================================================ ======================== ========================
Figure                                           route_engine_07          route_engine_08
================================================ ======================== ========================
worst setup, SS, func (sign-off)                 -29.92 ps, 9 endpoints   +20.71 ps
worst setup, TT and FF, func                     not recorded             +145.8 ps, +198.9 ps
worst setup, SS, shift                           +732.1 ps                +732.0 ps
worst hold, FF                                   +11.0 ps                 +15.09 ps
slew over the limit, SS                          4 pins (335 ps)          none
clock slew, worst register pin (sign-off)        not recorded             51.2 ps (limit 60 ps)
DRC, judged rules                                4 x M6.W.3               none
IR drop with the slices' power                   1.310% VDD, 1.413% VSS   1.310% VDD, 1.413% VSS
skew over the engine's clk registers             not recorded             216.3 ps (sign-off)
port skew (sign-off figure)                      not recorded             47.6 ps (limit 50 ps)
power, virus                                     327.45 mW                327.45 mW
================================================ ======================== ========================

The project's own checks on the same layouts (``route_slice_04`` and this run), each by its make target:

====================================== ================================================================
Check                                  Result
====================================== ================================================================
``checks-engine``, ``checks-negative`` pass; the planted faults fail as they should
``scan-flush-engine``                  pass, every chain of the engine and its slices
``flat-timing``                        pass at SS and FF in both modes: setup +2.1 ps at SS func, hold
                                       +4.2 ps at FF (into the slices), skew over all 53,480 slice
                                       flip-flops 93.5 ps at SS and 59.5 ps at FF (limit 100 ps)
``reset-fourstate``                    pass
``ir-map-engine``, ``ir-hotspots``     worst points at the slices' pins of the north row (slice 7 at
                                       x 597 um); no cell of the engine's own in any region above 80%
``handoff``                            every view, netlist, SPEF, SDC and the manifest written
``handoff-readback``                   fail, one miss: the pclk reference register of the view differs
                                       from sign-off's (arrival 6.13 ps apart, within the tolerance);
                                       every judged port within 10 ps (output setup at most 8.78 ps)
``handoff-readback-negative``          pass, after a fix to its planted fault: with ACL_TIMING_VIEW set
                                       the engine's constraints dropped the clock driver themselves,
                                       so the "driven" view equalled the good one and was accepted;
                                       the fault now leaves it unset and the read-back rejects the
                                       view (clk 633.67 ps through the view against 609.13 ps)
====================================== ================================================================

These steps ran one by one after the sign-off, as ``make signoff`` runs them; this run is not one ``make signoff``
from an empty build folder, since the engine restarted at global routing on the placement and tree kept from
``route_engine_06``.

Weaknesses
==========

- The flow's ``6_final.sdc`` is still the routing stage's copy, with the tree stage's reference register; the
  finish report and the ECO time against the constraints read again (``6_1_fill.sdc``).
- Flat timing's setup at SS in ``func`` is +2.1 ps, and the slice skew 93.5 ps against 100 ps: little room for a
  later trunk.
- The ECO's picks of the reference register need not equal sign-off's (two corners loaded against one).
