.. ============================================================================
.. route_slice_05.rst  Slice with its SRAM column buffers on the M5 straps
.. ============================================================================

==================================================================
Run route_slice_05: SRAM column clock buffers on the supply straps
==================================================================

A trial of the slice, outside the flow of this commit, to clear the power virus's hot spot of ``route_slice_04``.
It ran in a separate work tree at 6 threads from ``route_slice_04``'s placement (the slice's inputs up to
placement are unchanged), with one change in ``sram_clock_tap.tcl``, and ``signoff run`` on its layout. The change
is not in the flow yet: the engine is built on the slice's views, so it enters with the next engine run, and the
slice and engine figures of this commit stay those of ``route_slice_04`` and ``route_engine_08``.

Cause
=====

``route_slice_04``'s worst drop on both rails, from sign-off's voltage files of the virus run (``ir_hotspots.py``)::

    acl_slice  VDD  worst  2.710 mV (0.387%) at 113.29, 50.76 um on FILLER_187_2090
      hot    at 80% of the worst (2.168 mV): 1 region, 4 um2 of 2 um tiles
      under  SRAM u_ram_b0/u_macro pins 4.69 um away: ce_in, clk, we_in; SRAM u_ram_b1/u_macro pins 4.28 um away;
             1 clock-tree cell, 28.7 uW (sram_clock_buffer_b)
    acl_slice  VSS  worst  2.936 mV (0.419%) at 113.29, 50.49 um on FILLER_185_2090

The lane B column buffer (BUFx8, both SRAM clock pins of the column) was placed at the centre of its SRAMs' pins,
which lies in the macros' halo, and legalizing put it at the very end of its row. There the M1 and M2 rails are fed
from one side only, through the stacks of the nearest M5 strap pair 0.87 um away. The lane A buffer stood at the
other end of the same row, which the map shows as the second spot.

Fix
===

Each column buffer is centred on the nearest pair of M5 supply straps (VDD and VSS) that leaves it inside a row.
The straps are found by query of the supply nets' M5 wires, the rows by query of the database; nothing is typed per
instance. The buffers moved 5.0 um (lane A, to x 38.466 um) and 5.4 um (lane B, to x 111.366 um) from their pins'
centre, some 2 um in from the row ends.

Results
=======

================================== ================================== ==================================
Figure                             route_slice_04                     route_slice_05
================================== ================================== ==================================
VDD worst drop                     2.710 mV (0.387%)                  1.699 mV (0.243%)
VDD 99th percentile                0.821 mV (0.117%)                  0.817 mV (0.117%)
VSS worst bounce                   2.936 mV (0.419%)                  1.736 mV (0.248%)
VSS 99th percentile                0.824 mV (0.118%)                  0.822 mV (0.117%)
worst point                        lane B column buffer, row end      read-clock leaf buffers of the lane
                                                                      A and B comparators, 1.5 to 1.7 mV
setup, sign-off, SS                +71.6 ps                           +74.4 ps
hold, sign-off, worst corner       +10.8 ps                           +9.2 ps
power, virus                       40.24 mW                           40.23 mW
================================== ================================== ==================================

The slice's sign-off passed slack, clocks, electrical, power and ir, and 27 checks in all. Its first run failed
drc and lvs on a GDS streamed with a layer file copied from the main build folder, whose relative LEF paths
pointed elsewhere (the cells were missing from the GDS). With the layer file written again in the trial's own
folder, ``signoff run --only drc,lvs`` passed both. The two hot spots at the row ends are gone from the maps
(``img/ir_slice_05_VDD.png`` and ``img/ir_slice_05_VSS.png`` against ``img/ir_slice_04_VDD.png`` and
``img/ir_slice_04_VSS.png``); the worst points are now clusters of read-clock leaf buffers beside the comparators, at
1.5 to 1.7 mV, with no region standing out from the rest of the map by more than a factor of two.

Combined drop at the worst slice, with the engine's 1.413% on VSS at the slice pins (``route_engine_07``, the
same grid as ``route_engine_08``): (1.413% + 0.248%) x 1.25 = 2.08%, against 3% at 1.25 times the virus's power.
