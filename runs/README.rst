.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

====================
Sunrose-ACL Runs
====================

Each run that decided something has a record in this folder. The table lists them in order. Slack is at the SS
corner with 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty: after placement from the flow's report,
after routing from sign-off (worst setup of every mode and corner, hold at the worst corner). Overflow is that of
global routing, DRC the count of sign-off's deck. Areas are standard-cell areas without the SRAMs.

``signoff.csv`` holds the main figures of the last recorded sign-off run of each level. It is written by
``signoff run --record``, and sign-off's ``record`` check compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth_slice_01
     - slice
     - synthesis, 2 and 3 keys
     -
     -
     -
     -
     -
     - 2,616 and 3,686
   * - place_slice_01
     - slice
     - detailed placement
     - +150.5
     - 0
     -
     - GP 0.84% of tiles
     -
     - 4,310
   * - place_engine_01
     - engine
     - detailed placement
     - +16.3
     - 0
     -
     - GP 52% of tiles
     -
     - 3,211
   * - route_slice_01
     - slice
     - GDS, whole sign-off
     - +44.6
     - 0
     - +4.0
     - 0
     - 0
     - 4,596
   * - route_engine_01
     - engine
     - GDS, whole sign-off
     - -110.1
     - -452
     - +11.1
     - 0
     - 0
     - 3,235
   * - route_slice_02
     - slice
     - GDS, whole sign-off
     - +43.7
     - 0
     - +10.2
     - 0
     - 0
     - 4,656
   * - route_engine_02
     - engine
     - stopped in global placement
     -
     -
     -
     -
     -
     -
   * - route_slice_03
     - slice
     - GDS, whole sign-off
     - +79.0
     - 0
     - +5.1
     - 0
     - 0
     - 4,605
   * - route_engine_03
     - engine
     - GDS, whole sign-off
     - -91.5
     - -1,756
     - +3.4
     - 0
     - 0
     - 3,311
   * - determinism_01
     - slice
     - tree stage, repeated
     -
     -
     -
     -
     -
     - hold buffers 1,093 / 1,876 / 1,195
   * - mutants_01
     - both
     - bench and mutants, three draws
     -
     -
     -
     -
     -
     -
   * - route_slice_04a
     - slice
     - GDS, whole sign-off
     - +70.9
     - 0
     - +10.7
     - 0
     - 0
     - 4,624
   * - route_slice_04
     - slice
     - GDS, SIGNOFF PASS
     - +71.6
     - 0
     - +10.8
     - 0
     - 0
     - 4,625
   * - route_engine_04
     - engine
     - four trials, each stopped once its reports showed a cause
     - +0.9 (GRT, trial c)
     -
     -
     - 0
     - 1,262 (DRT, stopped)
     -
   * - route_engine_05
     - engine
     - stopped in detailed routing (pass 3)
     - -25.2 (GRT)
     - -262 (GRT)
     -
     - 0
     - 16,491 (DRT pass 3)
     -
   * - route_engine_06
     - engine
     - stopped in detailed routing (pass 10)
     - +13.7 (GRT)
     - 0 (GRT)
     -
     - 0
     - 79 (DRT pass 10)
     -
   * - route_engine_07
     - engine
     - GDS, whole sign-off
     - -29.9
     - -118.9
     - +11.0
     - 0
     - 4 (M6.W.3)
     - 3,330
   * - route_engine_08
     - engine
     - GDS with route ECO, whole sign-off, SIGNOFF PASS
     - +20.7
     - 0
     - +15.1
     - 0
     - 0
     - 3,333
   * - route_slice_05
     - slice
     - trial: column buffers on straps, whole sign-off
     - +74.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,626
   * - route_slice_06
     - slice
     - GDS from an empty folder, whole sign-off, SIGNOFF PASS
     - +74.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,626
   * - route_engine_09
     - engine
     - detailed routing, stopped (scan chain 17 end)
     - -116.4 (global routing)
     -
     -
     - 0
     -
     -
   * - route_engine_10
     - engine
     - routed clean; ECO's routing ended at 208 violations, no GDS
     - +20.6 (global routing)
     -
     -
     - 0
     - 208 (router, after ECO)
     -
   * - route_engine_11
     - engine
     - ECO again on route_engine_10's routed database, routing in sessions of its own; GDS, whole sign-off, all
       but ``record`` passed
     - +23.5
     - 0
     - +14.3
     - 0
     - 0
     - 3,410
   * - route_slice_07 (release 1.0)
     - slice
     - GDS from an empty folder in one ``make signoff``, whole sign-off, SIGNOFF PASS; ``--release`` PASS
     - +74.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,626
   * - route_engine_12 (release 1.0)
     - engine
     - GDS from an empty folder in the same ``make signoff``, ECO, whole sign-off, SIGNOFF PASS
     - +23.5
     - 0
     - +14.3
     - 0
     - 0
     - 3,410
   * - route_slice_08
     - slice
     - GDS from an empty folder in one ``make signoff`` on commit ac0096b, whole sign-off, SIGNOFF PASS (figures
       equal to route_slice_07's)
     - +74.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,626
   * - route_engine_13
     - engine
     - M7 pairs every 1.35 um over the slices; GDS from an empty folder in the same ``make signoff``, whole sign-off,
       SIGNOFF FAIL on ``slack`` only; IR 1.090% VDD, 1.125% VSS
     - -5.2
     - -5.2
     - +14.8
     - 0
     - 0
     - 3,409
   * - route_engine_14
     - engine
     - trial: second route ECO round on route_engine_13's routed database; GDS, whole sign-off, SIGNOFF PASS (30
       checks with ``record``)
     - +21.3
     - 0
     - +15.2
     - 0
     - 0
     - 3,409
   * - route_slice_09 (release 1.1)
     - slice
     - GDS from an empty folder in one ``make signoff`` on commit a179ee3, whole sign-off, SIGNOFF PASS (figures
       equal to route_slice_07's); ``--release`` PASS
     - +74.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,626
   * - route_engine_15 (release 1.1)
     - engine
     - GDS from an empty folder in the same ``make signoff``, two ECO rounds, whole sign-off, SIGNOFF PASS; IR
       1.090% VDD, 1.125% VSS; ``--release`` PASS
     - +21.3
     - 0
     - +15.2
     - 0
     - 0
     - 3,409
   * - route_slice_10 (release 1.1, second run)
     - slice
     - GDS from an empty folder in one ``make signoff`` on commit 74b8ea8, whole sign-off, SIGNOFF PASS (figures
       equal to route_slice_09's); ``--release`` PASS
     - +74.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,626
   * - route_engine_16 (release 1.1, second run)
     - engine
     - GDS from an empty folder in the same ``make signoff``, two ECO rounds, whole sign-off, SIGNOFF PASS (figures
       equal to route_engine_15's); hand-off read-back passed in the run; ``--release`` PASS
     - +21.3
     - 0
     - +15.2
     - 0
     - 0
     - 3,409
   * - eco1_trial_01
     - engine
     - ECO 1 (rule-table lock) copied into a global-routed stand-in of release 1.1's engine and routed globally; 51
       cells added, 21 removed, 109 nets to route; ``equiv`` and ``rtl`` PASS; not routed in detail, not signed off
     - +4,283.7 (pclk, the changed registers)
     -
     - +34.1 (the lock flip-flop)
     -
     -
     -
   * - eco1_route_01
     - engine
     - ECO 1 on a rebuild of release 1.1's routed engine: 51 cells added, 21 removed, 0 moved, 232 nets rerouted;
       routed in detail (two attempts, 0 violations), finish and GDS; sign-off 29 passed, ``frozen``, ``equiv``
       and ``rtl`` among them, FAIL on ``goals`` (232 nets rerouted, goal 220) and ``record`` (no row yet);
       project checks pass (scan flush with chain 18 at 260, flat timing, IR, hand-off read-back)
     - +19.94
     - 0
     - +7.21
     -
     - 0
     - 3,412
