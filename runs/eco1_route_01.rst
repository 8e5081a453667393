.. ============================================================================
.. eco1_route_01.rst  ECO 1 on the routed engine, routed and signed off
.. ============================================================================

====================================================
eco1_route_01: ECO 1 routed on release 1.1's engine
====================================================

ECO 1 of release 1.2 adds the rule-table lock (LOCK at offset 0x30; Sunrose-ACL Engine Interface document, sections
4.5 and 4.6). This run made it on a routed release 1.1 engine, routed it in detail, ran the finish stage and GDS,
and ran ``signoff run signoff/acl_engine_eco1.toml -j 12`` and ``make checks-eco`` on the result. It is not the
release run: the start database came from a rebuild of release 1.1 from an empty folder at commit f2959a9 (slice
at 8 threads, engine at 14). ``make signoff-engine SIGNOFF_JOBS=14`` on that start (49 min 9 s) gave ``SIGNOFF PASS
acl_engine: 30 passed``, its ``record`` check 17 of 17 against release 1.1's row of ``runs/signoff.csv`` (setup
+21.27 ps, hold +15.17 ps, cell area 3,409.4 um2, wire 463,620 um), so the start equals release 1.1's record. That rebuild's detailed routing ran the release
1.1 record's violation counts pass for pass, and its route ECO's rounds started as the record's did
(``runs/eco1_trial_01.rst``). The ECO's scripts are those of the commit that adds this record; the ECO routed at
14 threads, the count that ``make signoff`` pins for it.

It is an all-layer ECO: the base has no spare cells, so the new gates are new instances in filler sites, and their
nets are routed on every layer that the engine's routing uses.

Change
======

The patch changes the next state of ``u_apb_regs.apb_pslverr`` and ``u_apb_regs.apb_prdata[0]`` and adds the
flip-flop ``u_apb_regs.locked``. ``make eco-route`` (``eco/lock_eco.tcl``, log ``5_6_lock_eco.log``) reported::

    [INFO FLW-0991] ECO: new register u_apb_regs/locked$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R).
    [INFO FLW-0995] ECO: 50 cone cells added, 21 dead gates removed.
    [INFO FLW-0996] ECO: new cells placed around (50.92, 99.77) um.
    [INFO FLW-0997] ECO: 142 filler cells taken out in a 12.0 um window, 15.98 um2 free for 4.58 um2 of new cells.
    [INFO FLW-0998] ECO: 46 filler cells removed under new cells, 96 put back, 49 new filler cells in the gaps.
    [INFO FLW-1000] ECO: scan chain 18 holds 259 flip-flops before the change.
    [INFO FLW-1001] ECO: u_apb_regs/locked$_SDFFE_PN0P_ clocked from the pclk leaf clock_reach_4_net.
    [INFO FLW-1002] ECO: u_apb_regs/locked$_SDFFE_PN0P_ joins scan chain 18 between
                    u_apb_regs/g_stage[1].value[27]$_DFF_P_ and u_apb_regs/g_stage[1].value[30]$_DFF_P_ (0.0 um added).
    [INFO FLW-1003] ECO: 109 nets to route again (58 had wires), 137733 cells against 137700 at the start.

The 21 removed gates (``eco/removed_gates.txt`` of the run) are the same 21 that the trial found on the
global-routed stand-in, so the ``[frozen]`` except list read off the trial holds on the routed engine: release
1.1's route ECO left the old cones as they were.

The first run of the script stopped at ``check_placement``: the flow's ``filler_placement`` took the start's own
filler for free space and placed new filler cells over it (DPL-0033). The script now fills only the row spans that
the ECO freed (under the removed filler and the removed gates), less the new cells, with the flow's filler masters,
widest first, under names of its own (``eco1_filler_*``). That path has not yet been seen to fail on a bad input.

Timing of the changed nets on global-route parasitics (``estimate_parasitics -global_routing``), before detailed
routing, at the start's constraints::

    u_apb_regs/apb_prdata[0]$_SDFF_PN0_/D    setup +4286.34 ps (SS)
    u_apb_regs/apb_pslverr$_DFF_P_/D         setup +4277.20 ps (SS)
    u_apb_regs/locked$_SDFFE_PN0P_/D         setup +4295.44 ps (SS)
    apb_psel to u_apb_regs/apb_pslverr       hold  +36.61 ps (FF)

The session's design-wide worst hold on global-route parasitics read -89.30 ps, the same figure as on the
stand-in; it lies outside the change, and sign-off on extracted parasitics reads +7.21 ps (below).

Detailed routing
================

Detailed routing ran in two attempts (``flow/scripts/engine_eco_route.tcl``, 14 threads). The first stopped in its
third pass on DRT-1231 (``u_apb_regs/g_stage[3].value[10]$_DFF_P_/SE`` without an access point: a flip-flop 18 um
from the new cells, on a net that the ECO did not touch); the second routed that net again as well and ended
with 0 violations (passes 1,047, 195, 190, 34, 0). ``make eco-route`` took 118 min 48 s, of which the placement and
global routing about 2 min and each attempt's first two passes 21 to 25 min each. ``make eco-final`` (finish stage
and GDS merge) took 9 min 10 s.

Sign-off
========

``signoff run signoff/acl_engine_eco1.toml -j 12``, 55 min 44 s (``drc`` 3,337 s of it, ``mutants`` 1,946 s)::

    SIGNOFF FAIL acl_engine_eco1 (not signed off): 29 passed; failed: goals, record; not applicable: antenna,
    rebuilt, faults

``frozen``, ``equiv`` and ``rtl`` passed:

============== ==============================================================================================
Check          Result
============== ==============================================================================================
``frozen``     PASS, 7 of 7: ports, pins, pin order and outline 0 changes; placement 0 changes beyond the 21
               listed removed gates; clock tree 0 beyond the 1 listed new sink; no except name unused
``equiv``      PASS, 6 of 6 (against the resynthesized patched RTL), 119 s
``rtl``        PASS, 6 of 6
``lvs``        PASS, 7 of 7; ``routing`` PASS, 6 of 6; ``drc`` PASS, 3 of 3 (322 of 1,610 windows)
``goals``      FAIL, 6 of 7: ``nets_rerouted`` 232, against the goal of at most 220 set before the run
``record``     ERROR: ``runs/signoff.csv`` has no row for ``acl_engine_eco1``; a ``--record`` run writes it
============== ==============================================================================================

``[frozen]`` figures: ``cells_added`` 51, ``cells_removed`` 21, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 232. The goals were 110, 90, 0 and 220. The goal on rerouted nets was twice the 109 nets that
the ECO routes again; detailed routing's repairs also rerouted 123 nets of the base that the ECO did not touch.
The goal is left as it was set before the run, so this miss stands.

Before and after
================

Before: the start's own sign-off, equal to release 1.1's record (``runs/signoff.csv``, run ``route_engine_15``).
After: this run.

================================ ========================= ===============================================
Figure                           Release 1.1               ECO 1 (eco1_route_01)
================================ ========================= ===============================================
setup slack, SS                  +21.27 ps                 +19.94 ps (``u_spine/broadcast_data[311]`` to
                                                           ``u_spine/g_pair[3].data[311]``)
hold slack, FF                   +15.17 ps                 +7.21 ps (``u_apb_regs/locked`` QN to the SI of
                                                           ``u_apb_regs/g_stage[1].value[30]``: the new
                                                           scan link)
static IR drop, VDD / VSS        1.090% / 1.125%           1.0904% / 1.1251% (7.63 / 7.88 mV)
power, virus, slices included    327.45 mW                 327.45 mW
standard-cell area               3,409.43 um2              3,411.95 um2
wire length                      463,624 um                465,446 um
synthesized cells                18,425                    18,337 (patched RTL)
================================ ========================= ===============================================

The ECO's worst hold is its own scan link, from the lock flip-flop to its neighbour in the chain, 7.8 ps under the
flow's 15 ps margin and above zero. Since the start equals the record, the 1.33 ps of setup lost on a spine path
and the 1,822 um of wire come from the ECO's routing; which of the 123 nets that detailed routing rerouted
beside the ECO's own gives them was not traced.

Project checks on the ECO'd engine
==================================

``make checks-eco`` ran beside the sign-off's last checks; the hot-spot check, which reads the sign-off's
report, failed for its absence and passed when run again after the sign-off. Results:

- floorplan checks (``checks-engine``) pass, and their planted faults fail (``checks-negative``);
- scan flush: ``SCAN FLUSH PASS acl_engine 19 chains 57797 scan flip-flops``, chain 18 (``pclk``) 260 long;
- IR maps and hot spots: 7.633 mV (1.090%) VDD at (102.62, 169.77) um, 7.876 mV (1.125%) VSS at (597.35, 169.38) um;
- flat timing with the slices, SS and FF in ``func`` and ``shift``: all pass; SS ``func`` setup +7.2 ps, FF hold
  +5.9 ps (+10.4 ps into the slices), skew over the slices' flip-flops 93.4 ps at SS and 58.8 ps at FF;
- four-state reset of the patched RTL passes (LOCK reads 0 after reset), and its planted fault (the lock's reset
  removed) fails;
- hand-off views written from the ECO'd engine read back at SS, TT and FF; the two planted view faults fail.

Picture
=======

``make images-eco`` drew ``runs/img/engine_eco1.png`` and ``engine_eco1_small.png`` from this run's
``6_final.odb`` with M8, V8, M9 and V7 hidden.

Not done
========

The release run (one ``make signoff`` from an empty ``build/``), ``--record`` and ``--release`` runs of the ECO's
configuration.
