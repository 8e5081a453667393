.. ============================================================================
.. route_engine_13.rst  The engine's power-virus hot spots and the M7 straps over the slices
.. ============================================================================

==========================================================================================
Run route_engine_13: M7 straps over the slices at twice the density; IR before and after
==========================================================================================

``SIGNOFF_FLAGS=--record make signoff`` in a fresh clone of commit ac0096b with an empty ``build/`` (a link to an
empty cache folder), at 8 threads, from 15:16:01 to 18:34:49 UTC on 2026-12-23 (3 h 18 min 48 s). The commit's only
change from release 1.0 (runs ``route_slice_07`` and ``route_engine_12``) is the engine's power grid over the slices
(``engine_pdn.tcl``). Its slice is called run ``route_slice_08`` and its engine run ``route_engine_13``. This record
gives where the engine's power-virus hot spots of ``route_engine_12`` were, what the analysis showed of their cause,
the change, the drops before and after, and why the run is not a release: the engine missed setup by 5.20 ps.

Hot spots of route_engine_12
============================

Read from sign-off's voltage files of ``route_engine_12`` (the virus run ``+test=workload``, typical corner, 0.7 V,
each slice at the 40.23 mW of its own sign-off) with ``scripts/ir_hotspots.py``:

================== ============================== ==============================
Figure             VDD                            VSS
================== ============================== ==============================
worst drop         9.17 mV (1.310%)               9.89 mV (1.412%)
99th percentile    0.483%                         0.406%
worst point        over slice 7, x 597.35 um      over slice 7, x 597.35 um
================== ============================== ==============================

Every region above 80% of the worst lies over a slice; no cell of the engine's own (clock buffer, spine repeater or
register) lies in one. The next worst points lie over slices 1, 3 and 5 at the same height (7.5 to 9.3 mV); the
south slices' points drop 3.8 to 6.8 mV.

Cause
=====

Sign-off's IR analysis models each slice as one current sink, the slice's supply pin, with a node at the average of
its pin shapes (the slice's middle) tied by 1 mOhm connections to one node on each of its M6 supply pin shapes (19 or
20 horizontal shapes a rail, 0.288 x 149.7 um, 5.4 um apart), at that shape's middle. So the whole of a slice's
current enters the engine's grid at the middle of each M6 pin, along one vertical line through the slice's middle.
In ``route_engine_12``'s current file, 33 to 47 mA of a slice's 57.5 mA go up the M6-M7 vias within 2 um of that
line, that is through the two M7 straps nearest to it (57 to 82%).

The north and south slices differ in where that line falls against the bump columns. The south slices' middles
(x 115.63, 269.85, 424.07 and 578.30 um) lie under the 20 um footprints of the bump columns at x 125, 275, 425 and
575 um; the north slices' middles (x 102.62, 256.84, 443.13 and 597.35 um) fall between footprints, so their
current crosses 12 to 18 um of M8 to reach a bump. The worst south point, slice 0, is the one whose middle lies at a
footprint's edge. The earlier records put the difference down to fewer bump points over the north slices (52 to 58
a rail against 66); that count is true too, and no estimate here separates the two effects.

What can change: the M7 straps over the slices (every 2.7 um, 0.544 um wide, as over the core). M8 and M9 are already
at their greatest width (2 um, with 1 um spaces for that width), so they cannot carry more. Moving the north slices
under bump columns is a floorplan change and was not made. ``route_engine_12`` had 17 um of signal wire on M7 over
the slices, so M7 there is free for power.

Estimates on the floorplan's grid
=================================

An own estimate (OpenROAD's static IR analysis on the engine's database after the power grid, each slice at its
sign-off power, sources at sign-off's bump points, sign-off's layer resistances; not committed, since sign-off is
the judge) reproduced ``route_engine_12`` within 0.01 mV (9.88 mV VSS, 9.165 mV VDD against 9.887 and 9.17). On it:

========================================================= =============== ===============
Grid over the slices                                      VSS worst (mV)  VDD worst (mV)
========================================================= =============== ===============
as in ``route_engine_12`` (control)                       9.88            9.17
M7 in the slices' own grid, as dense as the core's        9.95            9.37
M7 pairs every 1.35 um in the slices' grid (adopted)      7.87            7.61
the same and M8 at 0.48 um every 1.04 um (not adopted)    6.94            6.33
========================================================= =============== ===============

The last variant fills M8 to 92%, which the deck's density and spacing rules were not expected to pass, so it was
left out. A window check of the kit's DRC deck on the M6 to M9 shapes of the adopted grid found the same rule
categories as on the old grid (via-count rules that scale with the vias, and artifacts of the conversion that the
old grid shows too), none new; the sign-off DRC of the run below is the judge.

Change
======

Commit ac0096b: the slices' macro grid in ``engine_pdn.tcl`` gets its own M7 straps, pairs every 1.35 um at the
full width of 0.544 um and 0.131 um apart, with M6-M7 vias at the spread cut pitch and M7-M8 vias. The straps are
placed by the grid's ``-cells acl_slice`` query, over every slice in either orientation, with no instance named.

Result
======

The log's steps, as ``scripts/signoff.sh`` listed them::

    PASS  slice-flow  2253 s
    PASS  slice-views  100 s
    PASS  slice-signoff  931 s
    PASS  slice-checks  2 s
    PASS  slice-scan-flush  36 s
    PASS  scan-flush-rejects  81 s
    PASS  slice-ir-map  1 s
    PASS  slice-ir-hotspots  3 s
    PASS  ir-hotspots-rejects  11 s
    PASS  engine-flow  6278 s
    PASS  engine-bumps  2 s
    FAIL  engine-signoff  2486 s
    PASS  engine-checks  6 s
    PASS  layout-checks-reject  109 s
    PASS  engine-scan-flush  84 s
    PASS  engine-ir-map  1 s
    PASS  engine-ir-hotspots  6 s
    FAIL  flat-timing  366 s
    PASS  reset-fourstate  16 s
    PASS  handoff  162 s
    FAIL  handoff-readback  2 s
    PASS  handoff-rejects  56 s
    signoff: 19 passed, 3 failed (engine-signoff flat-timing handoff-readback )

The sign-off verdicts::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL acl_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  slack        35 of 36 items passed, 243 s
            fail setup/func/SS: -0.005198 ns (at least 0), u_spine/broadcast_op[0]$_SDFF_PN0_/QN to
            u_spine/g_pair[3].u_spine_gate/u_icg/ENA; 1 of 11292 endpoints miss, by 0.005198 ns in all

The slice (``route_slice_08``) gave the same 14 recorded figures as ``route_slice_07`` (setup +74.44 ps, hold
+9.20 ps, 40.228 mW, cell area 4,625.6 um2). Since ``--record`` was given, both rows of ``runs/signoff.csv`` were
written in the clone; they were not committed, and the file keeps release 1.0's rows.

IR drop, before and after
-------------------------

From sign-off's voltage files of each run (``scripts/ir_hotspots.py``, ``make ir-hotspots-engine``):

================ ====================== ====================== ======================= =======================
Figure           VDD, route_engine_12   VDD, route_engine_13   VSS, route_engine_12    VSS, route_engine_13
================ ====================== ====================== ======================= =======================
worst drop       9.17 mV (1.310%)       7.633 mV (1.090%)      9.89 mV (1.412%)        7.876 mV (1.125%)
at               ``u_slice7``           ``u_slice1``           ``u_slice7``            ``u_slice7``
99th percentile  0.483%                 0.381%                 0.406%                  0.331%
================ ====================== ====================== ======================= =======================

The worst drops fell by 17% on VDD and 20% on VSS, as the estimate had given (7.61 and 7.87 mV). The four regions
above 80% of the worst are still the four north slices' feed points (VDD 6.80 to 7.63 mV, VSS 6.74 to 7.88 mV); the
south slices' points drop 3.28 to 4.40 mV (VDD) and 3.85 to 4.33 mV (VSS). Around each hot point the hot-spot report counts, within
6 um, nine M7 straps of the rail (1.35 um pitch), 27 M6-M7 vias with 756 cuts and 18 (VDD) or 27 (VSS) M7-M8 vias. The north
and south rows still differ by the bump alignment above, which the grid change does not address.

IR maps from sign-off's voltage files (``make ir-map-engine``, ``scripts/ir_map.py``; each map scaled to its own
worst point): ``img/ir_engine_12_VDD.png`` and ``img/ir_engine_12_VSS.png`` before (``route_engine_12``),
``img/ir_engine_13_VDD.png`` and ``img/ir_engine_13_VSS.png`` after.

Combined drop at the worst slice, at 1.25 times the virus's power, against 3%: VSS (1.125% + 0.248%) x 1.25 =
1.72%, VDD (1.090% + 0.243%) x 1.25 = 1.67% (slice figures of ``route_slice_08``, equal to ``route_slice_07``'s);
release 1.0 gave 2.08% and 1.94%.

Sign-off's ``drc`` check passed on the new grid (3 of 3 items, 322 of 1,610 windows), as did ``grid``, ``lvs`` and
``ir``.

Setup miss
----------

The worst path is the broadcast to pair 3 that the records follow since ``route_engine_07``, ending at the enable of
the pair's spine clock gate. Global routing met timing with the usual margin (+21.58 ps against the flow's 20), and
detailed routing ended clean (violations by pass 10,870, 1,563, 1,119, 67, 16, 15, 15, 0). Hold repair at global
routing inserted 1,000 hold buffers, against 513 in ``route_engine_12``; the cause was not traced. The route ECO then read, on the extracted routed design, -2.05 ps at that gate
(``FLW-0971``, before repair). Its slew repair found three pins over the limit with the 10% margin (the worst
``u_spine/_2784_/B`` at 387.21 ps against 320) and put three buffers into three nets, one of them
(``u_spine/g_pair[3].u_spine_gate/wire11604``, BUFx2 LVT) into the gate's 134 um enable net; setup repair resized
22 cells to LVT, and hold repair added 44 hold buffers (209 in ``route_engine_12``). With the changed nets estimated
it read +21.02 ps. On the routed result the flow's finish report and sign-off both read -5.20 ps, so the changed
nets timed 26 ps better in the estimate than on their routed wire. The repair's log warns ``EST-0027`` (no
estimated parasitics, wire load models used) before slew and setup repair, so the new nets may have been timed with
little or no wire; that lead was not followed here.

Fix (commit 13fec71): the ECO stage runs a second round on the first round's routed database, which extracts it
again and repairs where an endpoint is still below zero, and passes the database on unchanged where none is. Run
``route_engine_14`` tried it on this run's routed database: the engine then passed sign-off (+21.27 ps).

Other misses of the run
-----------------------

- ``flat-timing``: the same path, -5.2 ps at SS in ``func``; the other three sessions passed (hold +5.9 ps at FF,
  slice-flop skew 93.4 ps at SS and 58.8 ps at FF).
- ``handoff-readback``: two output setup checks of ``pclk`` ports lie just outside the 10 ps tolerance,
  ``apb_prdata[4]`` (4,386.52 ps through the view against 4,376.11 ps in sign-off, 10.41 ps) and ``apb_prdata[9]``
  (10.13 ps); the other 62 output setup and 64 output hold checks passed, and the clock references stood 12.38 ps
  (``clk``) and 2.89 ps (``pclk``) apart. In ``route_engine_12`` the largest output setup difference was 9.15 ps. The
  cause was not traced in this run.
