.. ============================================================================
.. integration.rst  Chip integration notes of acl_engine
.. ============================================================================

=================================
Sunrose-ACL Integration Notes
=================================

The Sunrose-ACL engine is delivered as one hard block, ``acl_engine``, which holds eight placed copies of the
hardened slice partition ``acl_slice`` and the engine's own logic in the spine between them. The chip places four
engines. These notes give what the chip needs to place, power, clock, time and test the block. Its function, ports
and registers are given in the Sunrose-ACL Engine Interface document, and its architecture in the Sunrose-ACL
Rule-Match Engine specification.

Every figure names the run that made it (records in ``runs/``). Unless marked, figures come from the release 1.1
run: one ``make signoff`` from a clean checkout with an empty build folder, whose slice is run route_slice_09 and
whose engine is run route_engine_15 (record ``runs/release_1_1.rst``). The slice of that run repeated the sign-off
figures of run route_slice_07, the slice of release 1.0. A second ``make signoff`` from an empty build folder, on
commit 74b8ea8 (the same code as the views' commit 9144d05), repeated those sign-off figures as runs route_slice_10 and
route_engine_16 and passed all its steps, the hand-off read-back among them. The engine's routed database comes from the
flow's route ECO stage, which repairs the routed design on its extracted parasitics against constraints read again
on them, and routes the changed nets again. Section 11 gives the verdicts and lists what is still open.

1 Outline and pins
==================

1.1 Outlines
------------

Both blocks are rectangles with their origin at the lower-left corner, as the following table gives. The die
areas are goals of sign-off at both levels, and both sign-off runs of the release passed them.

=========== ====================== ===================================== ================ ==================
Block       Die (um)               Core (um)                             Die area (um2)   Goal (um2)
=========== ====================== ===================================== ================ ==================
acl_slice   150.228 x 100.98       0.27 to 149.958 x 0.27 to 100.71      15,170           at most 15,250
acl_engine  700 x 222              0.54 to 699.408 x 0.54 to 221.40      155,400          at most 155,400
=========== ====================== ===================================== ================ ==================

The slices stand inside the engine at the places in the following table (lower-left corners of the placed
outlines, run route_engine_15, which kept the outline of 700 x 222 um and the floorplan). The south row is mirrored
about the x axis (MX, written FS in DEF) so that its ports face the spine. Channels between the slices of a row are
3.996 um wide.

======== ======================== =========== ==========================
Slice    Lower-left corner (um)   Orient      Row
======== ======================== =========== ==========================
0        (40.512, 0.576)          MX          south
2        (194.736, 0.576)         MX          south
4        (348.960, 0.576)         MX          south
6        (503.184, 0.576)         MX          south
1        (27.504, 120.000)        R0          north
3        (181.728, 120.000)       R0          north
5        (368.016, 120.000)       R0          north
7        (522.240, 120.000)       R0          north
======== ======================== =========== ==========================

The spine between the rows is 18.444 um high (y 101.556 to 120.000). The space west of the south row holds the APB
registers and the synchronizers.

1.2 Pin sides
-------------

The engine's 277 signal pins stand on three edges, as the following table gives. The spans are pin places from
the routed layout of run route_engine_03 and have not been measured again. The floorplan checks of run
route_engine_15 found every one of the 277 pins on its edge.

=========================================================== ===== ======= ===== ==========================
Pins                                                        Count Edge    Layer Span (um)
=========================================================== ===== ======= ===== ==========================
``key_valid``, ``key_ready``, ``key_data``, ``key_tag``,    123   west    M4    y 103.40 to 186.64
``rst_n``
``res_valid``, ``res_ready``, ``res_tag``, ``res_hit``,     30    east    M4    y 122.03 to 124.81
``res_index``
``apb_*``, ``pclk``, ``presetn``                            83    south   M5    x 0.78 to 39.95
``clk``                                                     1     south   M5    x 346.96
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       40    south   M5    x 40.04 to 692.84
=========================================================== ===== ======= ===== ==========================

The north edge has no pin. The ``clk`` pin stands in the channel between slices 2 and 4, below the root of the
engine's clock trunk. The slice has its 362 signal pins on its south edge in R0 (the edge that faces the spine),
all on M5 between x 33.6 and 102.144 um, with ``clk`` at x 33.6 um.

2 Power pins and layers
=======================

Each block has one supply pair, VDD and VSS, with no power domains or switches. Its supply pins are the straps of
its top power layer, as the following table gives.

=========== ====== ======= ============= ========================== ===================================
Block       Net    Layer   Straps        Width, pitch               Place
=========== ====== ======= ============= ========================== ===================================
acl_slice   VDD    M6      19            0.288 um, 5.4 um           horizontal, x 0.27 to 149.958
acl_slice   VSS    M6      19            0.288 um, 5.4 um           horizontal, x 0.27 to 149.958
acl_engine  VDD    M9      116           2.0 um, 6 um               vertical at x = 4.7 + 6i, y 0.53 to
                                                                    221.41
acl_engine  VSS    M9      117           2.0 um, 6 um               vertical at x = 1.7 + 6i, y 0.53 to
                                                                    221.41
=========== ====== ======= ============= ========================== ===================================

The power layers are used as the following table gives. Signals route on M2 to M6 in the slice and on M2 to M7 in
the engine, and sign-off found no net above those layers (``routing`` check of runs route_slice_09 and
route_engine_15). M8 and M9 carry power only. Their straps, 2 um wide with 1 um between a VDD and a VSS strap,
cover the whole engine, so no chip routing is planned across the block.

====== =============================================== =====================================================
Layer  Slice                                           Engine
====== =============================================== =====================================================
M1, M2 standard-cell rails along the rows              standard-cell rails outside the slices
M4     rails of the SRAMs                              none
M5     straps every 2.7 um                             straps every 5.4 um outside the slices
M6     straps every 5.4 um, supply pins                straps every 5.4 um outside the slices
M7     none                                            straps every 2.7 um over the engine's logic; pairs every
                                                       1.35 um over the slices, down to their M6 pins
M8     none                                            horizontal straps, 2 um every 6 um for each rail
M9     none                                            vertical straps, 2 um every 6 um, supply pins
====== =============================================== =====================================================

3 Bump map
==========

Bumps sit at a 50 um pitch over the whole engine, at x = 25 + 50i um (i = 0 to 13) and y = 25 + 50j um (j = 0 to
3), 56 in all. VDD and VSS alternate in a checkerboard, with VDD where i + j is even, so 28 bumps serve each rail.
The map is given in the following table, north row first.

======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
y \\ x   25    75    125   175   225   275   325   375   425   475   525   575   625   675
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
175      VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
125      VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
75       VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
25       VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Each bump lands on a 20 x 20 um footprint on M9 and covers three or four M9 straps of its own rail. The IR analysis
feeds each rail only there, at points every 4 um along each strap under a footprint, 624 points on VDD and 612 on
VSS. The points are listed in ``signoff/acl_engine.bumps.toml``, which ``scripts/bump_sources.py`` draws from the
routed engine's M9 straps and which ``make engine-bumps`` compares with a fresh drawing. The script stops when a
bump covers no strap of its rail. The east and west bump columns stand 25 um from the die edges, and the north row
47 um from the north edge.

4 Monitor keep-out
==================

The chip's voltage and process monitor takes a keep-out at x 335.0 to 365.0 um and y 120.0 to 150.0 um from the
engine's lower-left corner. It stands in the north row against the spine, between slices 3 and 5, and between the
bumps at (325, 125) (VDD) and (375, 125) (VSS). The engine holds no cell, no placement row and no shape on M1 to M7
inside it. A placement blockage and routing obstructions on M1 to M7 keep it free, and the rows are cut around it.
Only the engine's M8 and M9 power straps cross it. ``make checks-engine`` passes its keep-out items on the routed
engine (run route_engine_15). The monitor itself is placed by the chip.

5 IR drop
=========

The static drop limit is 3% per rail at 1.25 times the power of the power virus, so 2.4% at the virus's own power.
Drops add across the levels, so the limit is shared 0.5% to the slice and 1.9% to the engine (the specification,
section 7.3). Sign-off computes the drop with the power of the bench run ``+test=workload`` at 1.0 GHz and the
typical corner, against a supply of 0.7 V. Its ideal sources are the bump points of section 3 for the engine and
the M6 pin shapes for the slice.

The drops measured so far are given in the following table.

================= ======= ================================= ================== ================== ======================
Level             Share   Power in the analysis             VDD                VSS                Run
================= ======= ================================= ================== ================== ======================
slice             0.5%    40.2 mW, SRAMs with 1.75 mW added 0.243% (1.70 mV)   0.248% (1.74 mV)   route_slice_09
slice, before     0.5%    40.2 mW, SRAMs with 1.75 mW added 0.39% (2.71 mV)    0.42% (2.94 mV)    route_slice_04
engine            1.9%    327.45 mW, slices at 40.23 mW     1.090% (7.63 mV)   1.125% (7.88 mV)   route_engine_15
engine, rel. 1.0  1.9%    327.45 mW, slices at 40.23 mW     1.310% (9.17 mV)   1.412% (9.89 mV)   route_engine_12
engine, before    1.9%    327.45 mW, slices at 40.24 mW     1.310% (9.17 mV)   1.413% (9.89 mV)   route_engine_08
engine, old grid  1.9%    341 mW, slices included           3.06%              3.21%              route_engine_01
================= ======= ================================= ================== ================== ======================

The slice's figures come from its sign-off on the layout of run route_slice_09 (equal to those of runs
route_slice_06 and route_slice_07), with 1.75 mW added to each SRAM.
In run route_slice_04 the worst point on both rails was the clock buffer of the lane B SRAM column
(``sram_clock_buffer_b``, at x 113.2 um, with y 50.8 um on VDD and 50.5 um on VSS), at the end of a row beside the
macro's halo, where the rails are fed from one side. The flow now centres each column buffer on the nearest pair of
M5 supply straps, found by query (``sram_clock_tap.tcl``, ``FLW-0938``), and in runs route_slice_06 and 07 the worst point
is a cluster of read-clock leaf buffers beside the comparator ``u_cmp_a1`` at x 48.1 um, y 74.0 um, with the 99th
percentile unchanged at 0.117%. The layout of run route_slice_03 with 2.2 mW added drew 42.0 mW and dropped the
same 0.39% and 0.42% as route_slice_04, so the SRAMs' own current does not set the slice's drop.

The sign-off of run route_engine_15 counted each slice at the 40.23 mW of its own run and gave the engine 327.45 mW.
Its worst point on VDD lies over slice 1 (``u_slice1``, at x 102.62 um, y 169.77 um) at 1.090% (7.63 mV), and on
VSS over slice 7 (``u_slice7``, at x 597.35 um, y 169.38 um) at 1.125% (7.88 mV), within the engine's share of
1.9%. The hot-spot report of the same run puts the next worst VSS points at the same height over slices 3, 1 and 5,
at 7.16, 7.09 and 6.74 mV, and no cell of the engine's own in any region above 80% of the worst. Each slice appears
in sign-off's voltage file as one point, near its centre, so the map shows nothing else of the area over a slice.

Sign-off's analysis takes each slice's current in at the middle of each of the slice's M6 supply pins, that is
along one line through the slice's middle, and in run route_engine_12 (release 1.0) 57 to 82% of a slice's 57.5 mA
went up the two M7 straps nearest that line (sign-off's current file), for a worst of 1.310% (9.17 mV) on VDD and
1.412% (9.89 mV) on VSS, over slice 7, and a 99th percentile over every pin of 0.483% and 0.406%. The south slices'
middles (x 115.63 to 578.30 um) lie under the footprints of bump columns, and the north slices' middles (x 102.62 to
597.35 um) between them, so the north slices' current crosses 12 to 18 um of M8 to a bump. The bump map also puts
fewer source points over a north slice, 52 to 58 of each rail against 66 over a south slice, since the footprints
of the row at y = 125 um stand partly over the spine and no row covers the north slices' outer 37 um (read from
sign-off's source list). The grids over both rows are alike: each slice had 1,045 (VDD) or 1,064 (VSS) via stacks
from M7 down to its M6 pins (counted on run route_engine_08's database).

Release 1.1 gives the slices' own part of the engine grid M7 strap pairs every 1.35 um (0.544 um wide, 0.131 um
apart), twice the core's density, found by the grid's query of the slice instances (commit ac0096b). The drops
before and after are given in the following table.

================= =============================== ================== ================== ======================
Level             Power in the analysis           VDD                VSS                Run
================= =============================== ================== ================== ======================
engine, new grid  327.45 mW, slices at 40.23 mW   1.090% (7.63 mV)   1.125% (7.88 mV)   route_engine_15
engine, new grid  327.45 mW, slices at 40.23 mW   1.090% (7.63 mV)   1.125% (7.88 mV)   route_engine_13
engine, old grid  327.45 mW, slices at 40.23 mW   1.310% (9.17 mV)   1.412% (9.89 mV)   route_engine_12
================= =============================== ================== ================== ======================

The 99th percentile with the new grid is 0.381% on VDD and 0.331% on VSS (run route_engine_13, whose grid and drops
equal route_engine_15's). The four north slices' points remain the worst (6.7 to 7.9 mV, against 3.3 to 4.4 mV in
the south). Moving the north slices under bump columns would change the floorplan and was not done.
Run route_engine_01 had the slices' power on a grid with M8 and M9 straps every 10 um and M7 straps every 5.4 um,
and its worst points were at the middle of the north slices. The present grid has those straps every 6 um and
2.7 um over the engine's own logic.

The drops of the two levels add at the worst slice. On VSS, the worse rail, the engine's 1.125% (route_engine_15)
and the slice's own 0.248% (route_slice_09) come to (1.125% + 0.248%) x 1.25 = 1.72% at 1.25 times the virus's
power, against the limit of 3%. VDD comes to (1.090% + 0.243%) x 1.25 = 1.67% in the same way. Release 1.0's grid
came to 2.08% on VSS and 1.94% on VDD. The worst points of the two levels are added as if they coincided, so the
figures err high.

The IR maps in ``runs/img/`` are those of the layout of run route_slice_09 (``ir_slice_VDD.png`` and
``ir_slice_VSS.png``, equal byte for byte to route_slice_07's), of run route_slice_04 before the column-buffer change
(``ir_slice_04_VDD.png`` and ``ir_slice_04_VSS.png``), of the trial run route_slice_05 (``ir_slice_05_VDD.png`` and
``ir_slice_05_VSS.png``), of run route_engine_15 with the slices' power (``ir_engine_VDD.png`` and
``ir_engine_VSS.png``), of run route_engine_13 (``ir_engine_13_VDD.png`` and ``ir_engine_13_VSS.png``) and of run
route_engine_12 on the old grid (``ir_engine_12_VDD.png`` and ``ir_engine_12_VSS.png``).

6 Clocks
========

6.1 Clock pins
--------------

The engine has two clocks, given in the following table. They are asynchronous to each other, and every path
between them ends at a two-flop synchronizer or carries data held stable by the write handshake.

======== ============== ============== ================ ================ ===================================
Clock    ``func``       ``shift``      Setup uncert.    Hold uncert.     Sinks
======== ============== ============== ================ ================ ===================================
``clk``  1.0 ns         10 ns          30 ps            8 ps             8 slices, 4,061 top registers
``pclk`` 10 ns          10 ns          300 ps           8 ps             267 top registers
======== ============== ============== ================ ================ ===================================

The ``clk`` tree of the engine is a binary trunk from the pin to the middle of the spine and then to two, four and
eight taps. Each slice pair hangs on one of the four second-level taps, and the top's registers on the nearest of
the eight leaves. ``pclk`` has a tree of its own under the APB block. Both clock pins drive the engine's own trees,
and no clock is generated or divided inside.

6.2 Insertion delay and skew
----------------------------

The insertion delay of each clock, from its pin to the mean arrival at the engine's port registers, is given in the
following table (run route_engine_15, sign-off, equal in both modes). Port skew is the largest distance of a port
register's clock arrival from that mean.

======== ======= =============== =============== =============== ==============================
Clock    Corner  Insertion (ps)  Port skew (ps)  Port registers  Limit of the port skew
======== ======= =============== =============== =============== ==============================
``clk``  SS      593.7           47.9            171             50 ps in ``func``
``clk``  TT      440.8           32.3            171             50 ps in ``func``
``clk``  FF      353.3           24.0            171             50 ps in ``func``
``pclk`` SS      258.1           48.9            258             500 ps
``pclk`` TT      182.3           39.4            258             500 ps
``pclk`` FF      141.2           32.9            258             500 ps
======== ======= =============== =============== =============== ==============================

The skew over the engine's own ``clk`` registers is 236.0 ps (sign-off's ``clock_skew_ns``, run route_engine_15),
and the worst clock pin has 42.0 ps of slew at TT, against 60 ps. Inside the slices, flat timing of both levels'
routed netlists gives 93.4 ps of skew across all 53,480 slice flip-flops at SS and 58.8 ps at FF, against the
specification's 100 ps (``make flat-timing`` in the release run).

The slice's clock figures are given in the following table (run route_slice_09, equal to route_slice_07's). Its
sign-off drives the ``clk`` pin with a BUFx2 and measures the mean arrival at its 359 port registers, while its timing-view sessions leave the
pin undriven and write the mean arrival at all its registers, against which the engine's trunk balances its own
leaves. Sign-off gives 56.6 ps of skew over all the slice's registers (``clock_skew_ns``), and the worst register
clock pin has 20.5 ps of slew at TT, against 60 ps.

======= ========================== ================================== ===============
Corner  Insertion, sign-off (ps)   Mean register latency, views (ps)  Port skew (ps)
======= ========================== ================================== ===============
SS      313.0                      273.12                             33.7
TT      221.8                      201.43                             22.6
FF      170.4                      160.15                             16.4
======= ========================== ================================== ===============

7 Port timing
=============

7.1 Budgets
-----------

Every port budget is counted from the mean clock arrival at the engine's port registers. The SDC takes it from the
port register whose arrival lies nearest that mean at every corner, so a chip that meets the budgets must deliver
its own launch and capture clocks at that time, which is the insertion delay of section 6.2 after the engine's
clock pin. The register is picked when the constraints are read, so sign-off picks it on the routed design. At SS
it is ``u_result_merge/merge_tag[18]`` at 596.1 ps on ``clk`` and ``u_apb_regs/g_stage[3].value[8]`` at 258.6 ps
on ``pclk`` (run route_engine_15). The budgets are given in the following table, as the outside share of the cycle
(maximum) and the earliest outside change (minimum).

======================================================= ========= =========== ============ ============
Ports                                                   Clock     ``func``    ``shift``    Minimum
======================================================= ========= =========== ============ ============
``key_valid``, ``key_data``, ``key_tag`` (in)           ``clk``   400 ps      5 ns         0 ps
``key_ready`` (out)                                     ``clk``   400 ps      5 ns         0 ps
``res_ready`` (in)                                      ``clk``   500 ps      5 ns         0 ps
``res_valid``, ``res_tag``, ``res_hit``, ``res_index``  ``clk``   500 ps      5 ns         0 ps
(out)
``apb_*`` (in and out)                                  ``pclk``  5 ns        5 ns         0 ps
``scan_in[17:0]``, ``scan_out[17:0]``, ``scan_en``,     ``clk``   400 ps      5 ns         0 ps
``test_mode``
``scan_in[18]``, ``scan_out[18]``                       ``pclk``  400 ps      5 ns         0 ps
``rst_n``, ``presetn``                                  none      1 ns        1 ns         no hold
======================================================= ========= =========== ============ ============

The reset pins are asserted asynchronously, so each is held only to a maximum delay of 1 ns to its synchronizer,
without clock latency and without a hold check. The paths between ``clk`` and ``pclk`` are bounded in the same way.
``scan_en`` and ``test_mode`` change only between shift and capture, so the flow's own constraints give their paths
10 ns.

Timing uses 5% on-chip variation on cells and nets, early and late, and 10% on the SRAM, whose Liberty is typical
only. The ports in the route_engine_15 sign-off in ``func`` had these worst slacks: input setup +27.2 ps at SS
(``res_ready``), output setup +64.1 ps at SS (``scan_out[3]``), input hold +16.2 ps at FF (``apb_pwdata[23]``), and
output hold +52.6 ps at FF (``key_ready``). Flat timing of both levels in the release run leaves +7.7 ps of setup at
SS in ``func`` on the ``res_ready`` path into the result queue, and +5.9 ps of hold at FF inside a slice (+10.3 ps on
``cmd_write_sel`` into the slices).

7.2 Drivers and loads
---------------------

The views and sign-off assume the drivers and loads of the following table at every port of both blocks.

=============== ============================================ ==============================================
Block           Inputs                                       Outputs
=============== ============================================ ==============================================
acl_engine      driven by ``BUFx2_ASAP7_75t_R``, clock pins  5 fF load
                included; the timing views take that
                driver's edge at ``clk`` and ``pclk``
                without its delay
acl_slice       driven by ``BUFx2_ASAP7_75t_R``; ``clk``     5 fF load
                without a driver in the timing views
=============== ============================================ ==============================================

No port of the engine meets logic without a buffer between, as sign-off's ``port_buffers`` item found (run
route_engine_15). A driver weaker than BUFx2 or a load above 5 fF is outside what was timed.

The slice ports face the engine's spine registers. Their budget is 600 ps of the cycle for the engine's side in
``func`` and 5 ns in ``shift``, with the same drivers and loads (the specification, section 8.2).

8 Resets
========

The engine has one reset for each clock, as the following table gives. Both are active low and may be asserted and
released at any time, because each enters a synchronizer of its own domain.

=========== ========= ================= ==============================================================
Reset       Clock     Synchronizer      Internal reset
=========== ========= ================= ==============================================================
``rst_n``   ``clk``   ``u_clk_reset``   from the 2nd ``clk`` edge after the fall to the 4th edge after
                                        the rise
``presetn`` ``pclk``  ``u_pclk_reset``  from the 2nd ``pclk`` edge after the fall to the 4th edge after
                                        the rise
=========== ========= ================= ==============================================================

Each synchronizer is two flip-flops with asynchronous clear (DFFASRHQNx1), followed by two scan flip-flops without
a reset. The second of those resets the domain's registers, and the first resets the registers that drive
``key_ready``, ``res_valid`` and ``apb_pready``, so those outputs fall at the same edge as the rest of the domain.
Registers other than the synchronizer stages are reset synchronously, where they have a reset. A reset pulse must
be at least two cycles of its domain's clock long. The spine passes the main reset to each slice through one
register per slice, and the slice registers it once more at its input. After ``rst_n`` rises every slice writes
the empty rule into all its rows before ``key_ready`` rises. The behaviour of each reset alone, with the edge at
which ``key_ready`` rises, is given in the Sunrose-ACL Engine Interface document, section 5.

With ``test_mode`` = 1 each reset pin bypasses its synchronizer and reaches the two scan flip-flops directly, so the
internal resets follow the pins in test.

The write handshake crosses between the domains through four two-flop synchronizers (the request into ``clk``, and
the acknowledge, BUSY and ENGINE_READY into ``pclk``), and its 219 bits of staging data cross as qualified data.
Sign-off's ``crossings`` check lists 227 crossings, every one of them declared (run route_engine_15).

9 Test
======

9.1 Scan chains
---------------

Every flip-flop is an SDFHx1 scan flip-flop except the 12 synchronizer stages (four of the reset synchronizers and
eight of the handshake). The engine has 19 chains with 57,796 scan flip-flops, as the following table gives. Each
chain has one clock. The counts come from the scan flush of the final netlists (``make scan-flush-engine``, run
route_engine_15), which shifted a pattern through every chain and passed.

========== ============ ========= ============ ==================================================
Chain      Clock        Through   Length       Output after shifting in
========== ============ ========= ============ ==================================================
2s         ``clk``      slice s   3,343        inverted
2s + 1     ``clk``      slice s   3,342        true
16         ``clk``      top       2,029        inverted
17         ``clk``      top       2,028        true
18         ``pclk``     top       259          inverted
========== ============ ========= ============ ==================================================

Here s runs from 0 to 7. In release 1.2, ECO 1 puts the lock flip-flop into chain 18, which then holds 260
flip-flops and presents the shifted data true; the scan flush of the ECO'd engine of run eco1_route_01 read that
length and passed (57,797 scan flip-flops in all). That run is not the release run. Chain n enters at ``scan_in[n]`` and leaves at ``scan_out[n]``. Each scan flip-flop
inverts its data on the way through, so a chain of odd length presents the inverse of what was shifted in. In each
slice the two chains are the slice's own ``scan_in[1:0]`` and ``scan_out[1:0]``. The chains are stitched by
location after the clock tree, leaf by leaf, so that shift paths rarely join registers on different leaves.

9.2 Shift mode
--------------

In the ``shift`` mode ``scan_en`` = 1 and ``test_mode`` = 1, and both clocks run at 100 MHz. Every scan flip-flop
then takes its scan input, every clock gate is held open, and the reset pins bypass their synchronizers. The longest
chain takes 3,343 cycles, 33.4 us, to load. Sign-off times ``shift`` at every corner, with a worst setup slack of
+773.6 ps on the engine (run route_engine_15) and +4.67 ns on the slice (run route_slice_09). In ``func`` both pins
are 0. The capture of a test pattern (``scan_en`` = 0 with ``test_mode`` = 1) is not a sign-off mode and has not
been timed.

9.3 Clock gating
----------------

Clock gates are the kit's ICGx1_ASAP7_75t_R behind a wrapper (``acl_clock_gate``), with the test enable on
``scan_en``. They are listed in the following table.

=========== ====== ===================================================================
Block       Gates  Gated registers
=========== ====== ===================================================================
acl_slice   13     key register of the pass (1), read data of each SRAM (4), carry and
                   match registers of each comparator array (8)
acl_engine  16     APB staging registers on ``pclk`` (9), pass register of the key
                   queue (1), broadcast register (1), spine stage of each slice pair
                   (4), write register of the handshake (1)
=========== ====== ===================================================================

The engine therefore holds 8 x 13 + 16 = 120 clock gates.

10 Hand-off files
=================

The hand-off files of both levels are written from the routed databases by ``make handoff`` into
``build/handoff/``, together with a manifest that gives each file's level, corner and mode, its checksum and the
run that made it. They are listed in the following table.

=================== ============================= ===================== ================================================
File                Level                         Corner or mode        Written by
=================== ============================= ===================== ================================================
GDS                 slice; engine with the eight  none                  flow's final stage (``6_final.gds``)
                    slices merged
LEF abstract        slice, engine                 none                  ``write_abstract_lef`` on the routed database
Liberty             slice, engine                 slow, typical, fast   ``write_timing_model``, one session a corner;
                                                                        the engine's with the driver's edge and
                                                                        without its delay at the clock pins, the
                                                                        slice's without a driver
Verilog netlist     slice, engine                 none                  flow's final stage (``6_final.v``)
SPEF                slice, engine                 SS, TT, FF            extraction with the kit's RC rules, as the
                                                                        manifest names it
SDC                 slice, engine                 ``func``, ``shift``   ``constraints/acl_*_func.sdc`` and
                                                                        ``constraints/acl_*_shift.sdc``
manifest            both                          none                  ``make handoff``
=================== ============================= ===================== ================================================

The flow's targets rebuild the databases and views from a clean checkout. ``make slice-views`` takes the slice to
GDS and writes its timing views and abstract, ``make engine-final`` takes the engine to GDS on the slice's views,
and ``signoff run signoff/acl_slice.toml`` and ``signoff run signoff/acl_engine.toml`` then judge each level and
extract its parasitics. ``make signoff`` runs all of these and the project's own checks.

Three points need care. The SPEF files of the three corners come from one extraction, because the kit has one set
of RC rules for the slow and the fast corner, so they are identical. The mode SDCs take their port reference from
sign-off's ``at_mean_arrival`` procedure, which picks the port register nearest the mean clock arrival at every
corner, and sign-off writes the resolved constraints, with that register's pin named, as ``effective.sdc`` of each
mode and corner. The engine's GDS holds the slices' GDS, so it must be merged from the slice GDS that the slice's
sign-off judged, which sign-off's ``levels`` check confirmed for run route_engine_15.

The engine's views are read back against sign-off at SS, TT and FF with a tolerance of 10 ps (``make
handoff-readback``). The port delays of the views count from the reference registers that the constraints pick with
the clock ports' driver in place, as sign-off reads them, in a session of its own before each view's session;
without the driver another register can lie nearest the mean arrival. The same session measures the driver's edge
at each clock port, and the view's session gives the undriven port that edge as its transition: a view's arcs from
a clock pin are tables over the output load only, so they keep the edge the port had when the view was written. The
views assume the following edges at the engine's clock pins (run route_engine_15); a chip clock with a slower edge
is later inside the engine than the views give.

====== ============ =============
Corner ``clk`` (ps) ``pclk`` (ps)
====== ============ =============
SS     58.07        175.37
TT     37.23        110.71
FF     26.12        75.02
====== ============ =============

On the hand-off files of the release build (run route_engine_15, views of commit 9144d05), the read-back passes at
all three corners. The 64 output setup checks that it judges stand within 2.13 ps of sign-off at SS
(``apb_prdata[4]``), 4.32 ps at TT and 3.95 ps at FF; with the ideal edge of the earlier views, ``apb_prdata[4]``
stood 10.42 ps from sign-off at SS, and the read-back failed in the release run's own ``make signoff``. The 64
output hold checks read up to 26.2 ps more slack through the view than in sign-off, since a view has one (latest)
arc from each clock. Through the view the ``clk`` reference register arrives 598.8 ps after the clock pin against
596.1 ps in sign-off, and ``pclk``'s 275.2 against 258.6 ps: the read-back's driver into the view's lumped pin
capacitance is slower than sign-off's into the port's wire. Its two planted faults, the fast view handed over as the
slow one and a slow view written with the driver on the clock ports, are rejected (``make
handoff-readback-negative``, same build). In the second ``make signoff`` (runs route_slice_10 and route_engine_16,
commit 74b8ea8) the hand-off, the read-back and its planted faults passed as steps of the run itself, with the figures of the table above to the hundredth of a ps.

11 Estimates and open items
===========================

Some figures rest on models that are estimates. They are listed in the following table.

================================ ==================================================================================
Item                             Why it is an estimate
================================ ==================================================================================
SRAM timing                      ``fakeram7_64x256`` has a typical Liberty only. SS and FF timing use it with 10%
                                 derate (early 0.90, late 1.10), so every path to or from an SRAM is an estimate.
SRAM power                       Each macro is taken at 5 mW at 1.0 GHz, 3.25 to 3.30 mW from its Liberty on the
                                 virus workload and 1.75 mW added (run route_slice_01, instance report). Power and
                                 IR drop of both levels rest on it.
switching activity               From a simulation without cell delays, so glitch power is left out.
parasitics                       One set of RC rules serves every corner.
LVS                              The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells'
                                 pins and extracted no device.
DRC                              The deck ran on a sample of windows (36 of the slice's 176 in run route_slice_09,
                                 322 of the engine's 1,610 in run route_engine_15), and rules that stock blocks
                                 break too were not judged.
================================ ==================================================================================

The release 1.1 run, one ``make signoff`` from a clean checkout of commit a179ee3 with an empty build folder (4 h 28
min at 8 threads), gave ``SIGNOFF PASS`` at both levels: the slice (run route_slice_09) with 28 checks passed and
the engine (run route_engine_15) with 29. 21 of the run's 22 project checks passed (floorplan checks of both levels,
scan flush, IR maps and hot-spot reports, flat timing at SS and FF in both modes, the four-state reset simulation,
the hand-off views and the read-back's planted faults); the hand-off read-back failed, and with the views of commit
9144d05 it passed on the same build (section 10). A second ``make signoff`` from an empty build folder on commit
74b8ea8 (runs route_slice_10 and route_engine_16, 4 h 23 min) passed all 22 of its 22 steps with the same sign-off figures,
and ``signoff run --release`` passed again at both levels on its build. Flat timing leaves +7.7 ps of setup at SS in ``func`` and +5.9 ps
of hold at FF. ``signoff run --release`` passed at both levels (slice 29 checks, engine 30; record
``runs/release_1_1.rst``). Release 1.0 (commit 50127e5, runs route_slice_07 and route_engine_12, record
``runs/release_1_0.rst``) had the same slice; its engine differed in the grid over the slices and so in its IR drop,
in its routing and timing (+23.49 ps setup, +14.28 ps hold) and in the views' clock edges. The items still open are
given in the following table.

================== ================================================================================================
Item               State
================== ================================================================================================
engine IR hot      The engine's worst points are where sign-off feeds the slices' power into the grid, at the
spots              slices' middles, worst over the north slices, whose middles fall between bump columns (section
                   5): 1.090% VDD and 1.125% VSS with the denser M7 of release 1.1, against 1.310% and 1.412% in
                   release 1.0. Moving the north slices under bump columns was not done.
slice views        The slice's timing views, which the engine's flow and sign-off read, are still written with an
                   ideal edge at the slice's ``clk`` pin; flat timing of both levels checks across that boundary.
release 1.2        ECO 1 adds the LOCK register at offset 0x30 (interface document, section 4.5) and changes no port,
                   pin, outline or clock. Run eco1_route_01 routed it on a rebuild of release 1.1's engine: its
                   sign-off passed 29 checks, ``frozen`` among them, and failed ``goals`` (232 nets rerouted,
                   goal 220) and ``record``; hold at FF +7.21 ps on the lock flip-flop's scan link, setup +19.94
                   ps at SS, IR and power as release 1.1's. The goal on rerouted nets is not met and stands as a
                   listed miss of sign-off. Release 1.2 is not signed off, so every other figure in these notes
                   is release 1.1's.
================== ================================================================================================
