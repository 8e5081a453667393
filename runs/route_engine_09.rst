.. ============================================================================
.. route_engine_09.rst  First make signoff from an empty build folder, stopped
.. ============================================================================

===========================================================================================
Runs route_slice_06 and route_engine_09: make signoff from an empty build folder, stopped
===========================================================================================

``SIGNOFF_FLAGS=--record make signoff`` at 8 threads in a fresh clone of commit 0868542 with an empty ``build/``,
meant as the release run. It held two changes against ``route_slice_04`` and ``route_engine_08``: the slice's SRAM
column clock buffers centred on the nearest M5 strap pair (the method of trial ``route_slice_05``, now in
``sram_clock_tap.tcl``), and the engine's hand-off views counting their port delays from the reference registers
that the constraints pick with the clock driver in place.

Slice, route_slice_06
=====================

The slice ran from synthesis to GDS in 2,254 s and its views in 82 s; its sign-off and checks then ran beside the
engine's flow. ``signoff run signoff/acl_slice.toml -j 6 --record``::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4625.6 wire_length_um=2.3392e+05 power_mw=40.228 period_ns=1 setup_slack_ns=0.074439 hold_slack_ns=0.009196 timed_endpoints=28940 ...

================================================ ======================== ========================
Figure                                           route_slice_04           route_slice_06
================================================ ======================== ========================
worst setup, SS, func                            +71.6 ps                 +74.4 ps
worst hold, FF                                   +10.8 ps                 +9.2 ps
clock skew / clock slew (sign-off)               not recorded here        56.6 ps / 20.5 ps
static IR drop, VDD                              0.387%                   0.243% (1.699 mV)
static IR drop, VSS                              0.419%                   0.248% (1.736 mV)
99th percentile drop, VDD                        0.117%                   0.117%
99th percentile drop, VSS                        0.118%                   0.117%
worst point, VDD                                 ``sram_clock_buffer_b``  read-clock leaf buffers by
                                                 (row end, halo side)     ``u_cmp_a1`` (48.1, 74.0 um)
worst point, VSS                                 ``sram_clock_buffer_b``  ``clkbuf_leaf_9_read_clk[3]``
                                                                          (113.2, 90.5 um)
power, virus                                     40.24 mW                 40.23 mW
================================================ ======================== ========================

The IR maps of this run (``make ir-map-slice``, from sign-off's voltage files) against those of
``route_slice_04``:

.. image:: img/ir_slice_VDD.png

.. image:: img/ir_slice_VSS.png

.. image:: img/ir_slice_04_VDD.png

.. image:: img/ir_slice_04_VSS.png

The figures equal those of the trial ``route_slice_05``, and the column buffers stand where the trial put them
(``FLW-0938``: lane A at x 38.466 um, lane B at x 111.366 um). The slice's project checks passed in the same run:
floorplan checks, scan flush and its broken-chain fault, IR maps, hot-spot report and its spoiled inputs. The slice's
row of ``signoff.csv`` is the one that this run wrote. The engine of ``route_engine_10`` was built in the same clone
on this slice's views.

Engine, route_engine_09
=======================

The engine was synthesized, placed, and its tree built afresh on the new slice views (``route_engine_08`` had
restarted at global routing on ``route_engine_06``'s placement). Global routing had no overflow, but its repair
stopped short::

    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |       0 |      43 |        8 |      1 |     1 |    +0.0% | -116.406 |   -10720.9 |     -116.4 |      1 | scan_out[17]

The path, timed on the global-routing database at SS: the last flip-flop of scan chain 17,
``u_spine/g_pair[1].data[21]`` at x 288 um in the spine, drives the port's BUFx12 beside it, and that buffer drives
84.7 fF of wire to ``scan_out[17]`` on the south edge at x 617 um, across the south row of slices, where no buffer
can stand: 492 ps of wire and 1,480 ps of slew at the port.

Cause: after the tree, each engine chain is walked out from both of its ports, half from each. The walk from
``scan_in[17]`` (x 693 um) ran first and took its 1,014 flip-flops, which held every flip-flop near
``scan_out[17]`` (x 617 um, 76 um away), so the walk from the output began at the nearest one left, 443 um away.
With ``route_engine_06``'s placement and tree, the same order had left one 129 um from the output (``u_spine/g_pair[3].index[7]`` in ``route_engine_08``).

Fix (commit 94704b2): the two walks take leaves in turn, the one further from its half first, each the nearest
leaf to where it stands. On this run's tree the chain then ends 145.2 um from ``scan_out[17]`` and starts
217.6 um from ``scan_in[17]``; chains 16 and 18 end 105.6 and 104.0 um from their outputs. The flow now reports
these distances (``FLW-0923``).

The run was stopped during the engine's detailed routing, since its result could not pass ``slack``; the engine
was then rebuilt with the fix in ``route_engine_10``, in the same clone.
