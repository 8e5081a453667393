.. ============================================================================
.. release_1_1.rst  Release 1.1: one make signoff from a clean checkout
.. ============================================================================

=============================================================================================
Release 1.1: route_slice_09 and route_engine_15, and again route_slice_10 and route_engine_16
=============================================================================================

Release 1.1 carries the engine's denser M7 straps over the slices against the power-virus hot spots of release 1.0
(commit ac0096b) and the second round of the route ECO (commit 13fec71). It supersedes release 1.0
(``runs/release_1_0.rst``).

``SIGNOFF_FLAGS=--record make signoff`` in a fresh clone of commit a179ee3 with an empty ``build/`` (a link to an
empty cache folder), at 8 threads, from 21:03:38 to 01:31:55 UTC: 4 h 28 min 17 s (16,097 s). The slice of this run
is called ``route_slice_09`` and its engine ``route_engine_15`` in the other records. The log's steps, as
``scripts/signoff.sh`` listed them::

    PASS  slice-flow  2820 s
    PASS  slice-views  111 s
    PASS  slice-signoff  1177 s
    PASS  slice-checks  2 s
    PASS  slice-scan-flush  47 s
    PASS  scan-flush-rejects  109 s
    PASS  slice-ir-map  1 s
    PASS  slice-ir-hotspots  5 s
    PASS  ir-hotspots-rejects  14 s
    PASS  engine-flow  10238 s
    PASS  engine-bumps  1 s
    PASS  engine-signoff  2136 s
    PASS  engine-checks  5 s
    PASS  layout-checks-reject  105 s
    PASS  engine-scan-flush  85 s
    PASS  engine-ir-map  2 s
    PASS  engine-ir-hotspots  6 s
    PASS  flat-timing  362 s
    PASS  reset-fourstate  19 s
    PASS  handoff  156 s
    FAIL  handoff-readback  0 s  (log: build/signoff-run/handoff-readback.log)
          miss: apb_prdata[4] setup: 4387.23 ps through the view, 4376.81 ps in sign-off
          miss: apb_prdata[9] setup: 4431.14 ps through the view, 4421.00 ps in sign-off
          HANDOFF READBACK FAIL: 2 misses against sign-off
    PASS  handoff-rejects  51 s
    signoff: 21 passed, 1 failed (handoff-readback )

The slice's sign-off and checks ran beside the engine's flow. The sign-off verdicts::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures to ``runs/signoff.csv`` (committed from this
run). The slice's row came out equal to release 1.0's; the engine's row replaces ``route_engine_12``'s.

The engine flow took 10,238 s against 6,477 s in release 1.0: detailed routing ran 10,870, 1,563, 1,119, 67, 16, 15,
15 and 0 violations by pass, and the route ECO ran two rounds, each with its own detailed routing.

Hand-off read-back
==================

The one failed step is the hand-off read-back, a project check of the engine's timing views. Its cause was found on
this run's databases and mended in commit 9144d05, which changes only ``scripts/handoff_views.tcl``,
``scripts/handoff_readback.tcl`` and the read-back's corner list in ``mk/handoff.mk``; no stage before the hand-off
reads those files. The view's arcs from a clock pin are tables over the output load only, so the view carries
whatever edge its clock port had when it was written, and the views were written with the port undriven, an ideal
edge. Sign-off drives the port with the specification's BUFx2, whose edge at ``pclk`` is 175 ps at SS; the tree's
first stage passes that on slower, and sign-off's path to ``apb_prdata[4]`` read 10.42 ps less slack than the view.
The views are now written with the driver's edge at each clock port (measured in the session that reads the
constraints with the driver, as sign-off does) and without its delay. The same comparison on the slice's sign-off
layout, in diagnostic sessions outside the flow (not committed), put the slice's output arcs 2.4 ps (ideal edge) and
0.24 ps (driver's edge) from sign-off.

With the driver's edge in the view, the wrapper's BUFx2 into the view's lumped pin capacitance arrives later than
sign-off's driver into the port's wire, whose resistance shields part of its load: the ``pclk`` reference came out
16.62 ps later through the view than in sign-off, over the read-back's 10 ps. The reference check now counts a view
as holding a driver where it comes out later by more than half the wrapper's driver delay (or the tolerance, where
that is larger); the planted view with the driver inside is still rejected, on ``clk`` by 24.09 ps against a bound
of 12.04 ps.

On commit 9144d05, on this run's build, after the run (``build/signoff-run-2/``)::

    PASS  handoff  167 s
    PASS  handoff-readback  4 s
    PASS  handoff-readback-negative  58 s

The read-back now runs at all three corners:

====== ======================= ======================= ============================== ===========================
Corner ``clk`` reference (ps)  ``pclk`` reference (ps) Output setup, 64 checks (ps)   Output hold, 64 checks (ps)
====== ======================= ======================= ============================== ===========================
SS     598.82 against 596.10   275.18 against 258.56   median +0.58, at most +2.13    median +15.42, at most
                                                       (``apb_prdata[4]``)            +26.20 (``res_valid``)
TT     442.81 against 440.74   196.91 against 183.10   median -0.83, at most -4.32    median +12.79, at most
                                                       (``apb_prdata[16]``)           +18.10 (``res_valid``)
FF     355.32 against 353.32   153.43 against 142.07   median +0.19, at most -3.95    median +9.70, at most
                                                       (``apb_prdata[20]``)           +13.14 (``res_valid``)
====== ======================= ======================= ============================== ===========================

The view reads hold more optimistically than sign-off, since it has one (latest) arc from each clock; the read-back
judges output hold only against a pessimistic view. Both planted faults were rejected: the fast view handed over as
the slow one (``apb_prdata[0]`` setup 4,557.15 ps through the view against 4,408.78 ps) and the slow view with the
clock driver inside (``clk`` reference 620.19 against 596.10 ps, more than 12.04 ps later). The clock ports'
edges that the views carry, from the reference sessions:

====== ============ =============
Corner ``clk`` (ps) ``pclk`` (ps)
====== ============ =============
SS     58.07        175.37
TT     37.23        110.71
FF     26.12        75.02
====== ============ =============

Release bars
============

After the run, ``signoff run --release`` at each level, each with its own ``--out`` (``build/signoff-release/``),
on the same build and the recorded ``runs/signoff.csv``, both started at 01:32:54 UTC on commit 9144d05:

- ``acl_slice`` (``-j 6``, 01:32:54 to 01:50:07 UTC): ``SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``, ``record`` 16 of 16 items passed, ``drc`` 3 of 3 (776 s).
- ``acl_engine`` (``-j 8``, 01:32:54 to 02:09:46 UTC): ``SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults``, ``record`` 17 of 17 items passed, ``drc`` 3 of 3 (2,209 s).

One make signoff with the mended read-back
==========================================

The read-back of commit 9144d05 had passed only on the release build, after its ``make signoff``. So
``SIGNOFF_FLAGS=--record make signoff`` ran once more, in a fresh clone of commit 74b8ea8 (the code of commit 9144d05,
with this record's first text) with an empty ``build/`` at 8 threads, from 02:51:15 to 07:14:44 UTC (4 h 23 min 29 s,
15,809 s). Its hand-off read-back passed as a step of the run, so no step of the release is left outside one ``make
signoff``. Its slice is called ``route_slice_10`` and its engine ``route_engine_16`` in the other records. The log's steps::

    PASS  slice-flow  2634 s
    PASS  slice-views  98 s
    PASS  slice-signoff  998 s
    PASS  slice-checks  2 s
    PASS  slice-scan-flush  41 s
    PASS  scan-flush-rejects  89 s
    PASS  slice-ir-map  0 s
    PASS  slice-ir-hotspots  3 s
    PASS  ir-hotspots-rejects  12 s
    PASS  engine-flow  9976 s
    PASS  engine-bumps  2 s
    PASS  engine-signoff  2372 s
    PASS  engine-checks  5 s
    PASS  layout-checks-reject  98 s
    PASS  engine-scan-flush  79 s
    PASS  engine-ir-map  2 s
    PASS  engine-ir-hotspots  5 s
    PASS  flat-timing  326 s
    PASS  reset-fourstate  17 s
    PASS  handoff  142 s
    PASS  handoff-readback  2 s
    PASS  handoff-rejects  51 s
    signoff: 22 passed, 0 failed

The verdicts::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` came out unchanged from this run. The netlists and layouts equal those of the first run but for
the checkout's folder, which synthesis writes into some net names; the slice's three timing views and its abstract
came out equal byte for byte. The steps repeated the first run's figures: slice setup +74.44 ps and hold +9.20 ps, 40.228 mW, IR
0.243% and 0.248%; engine detailed routing 10,870, 1,563, 1,119, 67, 16, 15, 15 and 0 violations by pass, the same
ECO rounds (70 cells and 147 nets, then 5 cells and 10 nets), setup +21.27 ps, hold +15.17 ps, 327.45 mW, IR 1.090%
and 1.125%; flat timing +7.7 ps setup at SS and +5.9 ps hold at FF; the read-back's table above at all three
corners, to the hundredth of a ps; both planted views rejected. The IR maps, and the layout pictures that ``make
images`` drew from this build, equal the committed ones byte for byte. The slice's sign-off took 998 s and the
engine's 2,372 s; the engine flow 9,976 s.

``signoff run --release`` on this build, each level with its own ``--out`` (``build/signoff-release/``), on commit
74b8ea8:

- ``acl_slice`` (``-j 6``, 04:06:07 to 04:24:22 UTC, beside the engine's flow): ``SIGNOFF PASS acl_slice: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``, ``record`` 16 of 16 items passed, ``drc`` 3 of 3.
- ``acl_engine`` (``-j 6``, 07:02:43 to 07:52:50 UTC, beside the run's last steps): ``SIGNOFF PASS acl_engine: 30
  passed; not applicable: frozen, antenna, rebuilt, faults``, ``record`` 17 of 17 items passed, ``drc`` 3 of 3.

Repeatability
=============

The slice repeated ``route_slice_07``'s sign-off figures (setup +74.44 ps, hold +9.20 ps, 40.228 mW, IR 0.243% and
0.248%) and its IR maps byte for byte. The engine repeated ``route_engine_13``'s run up to the first ECO round
(10,870 violations in the first pass of detailed routing, 1,000 hold buffers at global routing, the ECO's first
round before repair at -2.05 ps and after at an estimated +21.02 ps, 3 slew and 44 hold buffers and 22 VT swaps) and
``route_engine_14``'s second round (-5.20 ps before repair, 3 VT swaps and 2 hold buffers) and sign-off figures
(setup +21.27 ps, hold +15.17 ps, IR 1.090% and 1.125%). The second round's detailed routing ran 116, 113, 112, 4 and
0 violations.

Figures
=======

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
slice, setup / hold                              +74.4 ps at SS / +9.2 ps at FF
slice, IR drop                                   0.243% VDD (1.70 mV), 0.248% VSS (1.74 mV)
slice, power (virus)                             40.23 mW
engine, ECO round 1                              before repair setup -2.05 ps, hold +10.48 ps; 1 resized, 3
                                                 slew and 44 hold buffers, 22 VT swaps; 147 nets routed again:
                                                 427, 189, 180, 2, 0
engine, ECO round 2                              before repair setup -5.20 ps (broadcast to pair 3), hold
                                                 +14.84 ps; 3 VT swaps, 2 hold buffers; 10 nets: 116, 113, 112,
                                                 4, 0
engine, setup / hold                             +21.27 ps at SS (``broadcast_data[311]`` to pair 3) /
                                                 +15.17 ps at FF
engine, ``shift``                                setup +773.6 ps at SS
engine, IR drop, slices at 40.23 mW              1.090% VDD (7.63 mV, ``u_slice1``), 1.125% VSS (7.88 mV,
                                                 ``u_slice7``)
combined drop at the worst slice, x 1.25         (1.125% + 0.248%) x 1.25 = 1.72% on VSS, (1.090% + 0.243%) x
                                                 1.25 = 1.67% on VDD (limit 3%)
engine, power (virus)                            327.45 mW
engine, clock                                    ``clk`` insertion 593.7 / 440.8 / 353.3 ps, port skew 47.9 /
                                                 32.3 / 24.0 ps (limit 50); ``pclk`` 258.1 / 182.3 / 141.2 ps,
                                                 port skew 48.9 / 39.4 / 32.9 ps (limit 500); skew of the top's
                                                 ``clk`` registers 236.0 ps; slew 42.0 ps at TT
engine, cell area (own cells)                    3,409.4 um2; 24,083 placed cells
flat timing, SS ``func``                         setup +7.7 ps; skew over the 53,480 slice flip-flops 93.4 ps
flat timing, FF ``func``                         hold +5.9 ps, +10.3 ps into the slices; skew 58.8 ps
scan flush                                       slice 2 chains, 6,685 scan flip-flops; engine 19 chains,
                                                 57,796 scan flip-flops
hand-off read-back                               see above; at SS output setup within 2.13 ps
all levels' cells (sign-off ``levels``)          209,278
================================================ ==================================================

Layout pictures ``runs/img/engine_route.png`` and ``engine_route_small.png`` (``make images``; the slice's
``slice_route.png`` came out equal to release 1.0's) and IR maps ``runs/img/ir_engine_VDD.png`` and
``ir_engine_VSS.png`` (``make ir-map-engine``) come from this run; the slice's IR maps are equal to release 1.0's
byte for byte.

Open at release
===============

``signoff/pending`` is empty: no check of sign-off fails, and the second ``make signoff`` (above) passed all 22 of
the project's steps. Still open, outside sign-off's checks:

- The four north slices' feed points remain the engine's worst IR points (6.7 to 7.9 mV against 3.3 to 4.4 mV in the
  south); moving them under bump columns is a floorplan change that was not made.
- The route ECO's first round estimates its changed nets with wire load models (``EST-0027``); in this run it read
  +21.02 ps where the routed result was -5.20 ps, and the second round repaired that. The estimate was not mended.
  Round 2 counted none of its 10 nets as having had a wire, though its input database (``eco/round_1.odb``) has
  a wire on every one of its 24,091 signal nets of two or more pins. A probe session (not committed) ran the
  round's steps on that database and on ``5_route.odb`` with the same parasitics and constraints, counting the wired
  nets after each step. On ``eco/round_1.odb`` every net kept its wire through ``repair_design``; ``repair_timing``'s
  3 VT swaps took the wires off the 6 nets at the swapped cells' pins, and its 2 hold buffers off the 2 nets that
  they split (with the 2 new nets, 10 unwired). On ``5_route.odb`` the first round's 22 VT swaps and 44 hold buffers
  took no wire off: only the 47 new nets were unwired. So the resizer takes the wires off the nets it changes in the
  second round and not in the first; why the two databases differ there was not traced (both hold a routing guide
  on every signal net). The round routes every changed net again either way, and routing and lvs passed.
- Hold repair at global routing inserted 1,000 buffers (513 in release 1.0). Its log (``5_1_grt.log``) found 343
  endpoints below the flow's 15 ps hold margin, the worst at -26.5 ps (the scan input of
  ``u_spine/cmd_write_sel[4]``) and -52.6 ps in all; after 37 buffers the worst stood at -0.51 ps and after 86 every
  endpoint was above zero. The other 914 raised endpoints from there to the margin: of the 36 endpoints that the
  repair's progress table names, 34 are the key queue's ``pass_keys`` and ``pass_tags`` registers. What moved those
  registers' hold between release 1.0 and 1.1 was not traced, since release 1.0's log was not kept.
- The slice's timing views, which the engine's flow and sign-off read, are still written with an ideal edge at the
  slice's ``clk`` pin; flat timing of both levels (above) is the check across that boundary.
