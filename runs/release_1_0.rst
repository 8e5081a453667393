.. ============================================================================
.. release_1_0.rst  Release 1.0: one make signoff from a clean checkout
.. ============================================================================

=====================================================================
Release 1.0: route_slice_07 and route_engine_12, from an empty folder
=====================================================================

Release 1.1 (``runs/release_1_1.rst``) supersedes this release; this record is kept as it was made, but for this
note and the names of the IR maps below.

``SIGNOFF_FLAGS=--record make signoff`` in a fresh clone of commit 50127e5 with an empty ``build/`` (a link to an
empty cache folder), at 8 threads, from 07:47:11 to 10:57:50 UTC: 3 h 10 min 39 s (11,439 s). The slice of this run
is called ``route_slice_07`` and its engine ``route_engine_12`` in the other records. The log's steps, as
``scripts/signoff.sh`` listed them::

    PASS  slice-flow  2477 s
    PASS  slice-views  82 s
    PASS  slice-signoff  1060 s
    PASS  slice-checks  2 s
    PASS  slice-scan-flush  38 s
    PASS  scan-flush-rejects  82 s
    PASS  slice-ir-map  1 s
    PASS  slice-ir-hotspots  3 s
    PASS  ir-hotspots-rejects  11 s
    PASS  engine-flow  6477 s
    PASS  engine-bumps  1 s
    PASS  engine-signoff  1814 s
    PASS  engine-checks  4 s
    PASS  layout-checks-reject  76 s
    PASS  engine-scan-flush  63 s
    PASS  engine-ir-map  1 s
    PASS  engine-ir-hotspots  5 s
    PASS  flat-timing  274 s
    PASS  reset-fourstate  12 s
    PASS  handoff  109 s
    PASS  handoff-readback  0 s
    PASS  handoff-rejects  44 s
    signoff: 22 passed, 0 failed

The slice's sign-off and checks ran beside the engine's flow. The sign-off verdicts::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures to ``runs/signoff.csv`` (committed from this
run). The slice's row came out equal to the one committed from ``route_slice_06``; the engine's row replaces
``route_engine_08``'s.

Release bars
============

After the run, ``signoff run --release`` at each level, each with its own ``--out`` (``build/signoff-release/``),
on the same build and the recorded ``runs/signoff.csv``:

- ``acl_slice`` (``-j 6``, 904 s): ``SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``, ``record`` 16 of 16 items passed.
- ``acl_engine`` (``-j 12``, 11:37 to 11:58 UTC): ``SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults``, ``record`` 17 of 17 items passed, ``drc`` 3 of 3 (1,244 s).

Repeatability
=============

The slice's netlist of this run equals ``route_slice_06``'s once the checkout path, which Yosys writes into some
wire names, is taken out; its IR maps are the same files byte for byte. The engine repeated ``route_engine_10``'s
scan chain ends (``FLW-0923``), its 513 hold buffers at global routing, its detailed routing (11,079, 1,486, 1,073,
97, 16, 9, 9, 0 violations by pass) and, in the ECO, ``route_engine_11``'s figures; all 94 figures of the engine's
sign-off report equal ``route_engine_11``'s but the bench's simulation time.

Figures
=======

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
slice, setup / hold                              +74.4 ps at SS / +9.2 ps at FF
slice, IR drop                                   0.243% VDD (1.70 mV), 0.248% VSS (1.74 mV)
slice, power (virus)                             40.23 mW
slice, clock                                     insertion 313.0 / 221.8 / 170.4 ps (SS/TT/FF), port skew
                                                 33.7 ps at SS, skew 56.6 ps, slew 20.5 ps at TT
engine, ECO                                      before repair setup -50.53 ps, hold +6.77 ps; 26 resized,
                                                 9 slew and 209 hold buffers; attempt 1 stopped on DRT-1231
                                                 (``u_tag_relay/relay_data[22]`` SE), attempt 2 routed:
                                                 918, 203, 190, 8, 0
engine, setup / hold                             +23.49 ps at SS (broadcast to pair 3) / +14.28 ps at FF
engine, IR drop, slices at 40.23 mW              1.310% VDD (9.17 mV), 1.412% VSS (9.89 mV), both at
                                                 ``u_slice7``; p99 0.483% and 0.406%
combined drop at the worst slice, x 1.25         (1.412% + 0.248%) x 1.25 = 2.08% on VSS (limit 3%)
engine, power (virus)                            327.45 mW
engine, clock                                    ``clk`` insertion 599.6 / 445.8 / 357.8 ps, port skew 45.1 /
                                                 29.9 / 22.1 ps (limit 50); ``pclk`` 257.5 / 182.3 / 141.6 ps;
                                                 skew of the top's ``clk`` registers 226.2 ps; slew 47.2 ps
engine, cell area (own cells)                    3,409.7 um2; 24,067 placed cells
flat timing, SS ``func``                         setup +6.8 ps (``res_ready`` into the result queue); skew over
                                                 the 53,480 slice flip-flops 92.3 ps
flat timing, FF ``func``                         hold +5.8 ps (inside slice 3), +8.8 ps into the slices; skew
                                                 57.6 ps
scan flush                                       slice 2 chains; engine 19 chains, 57,796 scan flip-flops
hand-off read-back (slow)                        ``clk`` reference 587.3 against 599.9 ps, ``pclk`` 256.2
                                                 against 258.6 ps; output setup within 9.15 ps
all levels' cells (sign-off ``levels``)          209,278
================================================ ==================================================

Layout pictures ``runs/img/slice_route.png``, ``engine_route.png`` and ``engine_route_small.png`` (``make images``)
and IR maps ``runs/img/ir_slice_*.png`` and ``ir_engine_*.png`` (``make ir-map-slice``, ``make ir-map-engine``) came
from this run. Release 1.1 (``runs/release_1_1.rst``) has since replaced the engine's pictures and IR maps; this
run's engine IR maps are kept as ``runs/img/ir_engine_12_VDD.png`` and ``ir_engine_12_VSS.png``.

Open at release
===============

``signoff/pending`` is empty: no check of sign-off fails. Still open, outside sign-off's checks:

- The engine's IR hot spots are the slices' own feed points, worst over the north slices (7.5 to 9.9 mV against
  3.8 to 6.8 mV over the south ones). The grids over both rows are alike; the bump map puts fewer source points over
  a north slice (52 to 58 per rail against 66), since the row at y = 125 um stands partly over the spine and no row
  covers the north slices' outer 37 um. No grid change was tried; the M8 and M9 straps over the slices are already
  2 um wide with 1 um spaces for both rails.
- The hand-off read-back is made at the slow corner only.
