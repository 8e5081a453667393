.. ============================================================================
.. route_slice_01.rst  First routed slice and its sign-off run
.. ============================================================================

=================================================
Run route_slice_01: slice to GDS and sign-off
=================================================

``make slice-final`` took the slice from synthesis to GDS in 33 minutes on 8 threads (commit 5956cc4, with the
scan chains ordered by clock gate name after the tree; later commits order them by nearest leaf). The timing views
were written afterwards, one corner a session, and ``signoff run signoff/acl_slice.toml`` ran whole in 12 minutes.

Clock tree
==========

The first tree trial used the stock settings from the placed slice. It had 420 ps of mean insertion at SS and
110 ps of skew, and hold repair inserted 3,936 buffers, most of them on shift links between registers of different
clock gates and on the slice inputs. Three changes were judged on the tree alone, before repair:

=============================================== ============ ============ ========================
Tree                                            Mean at SS   Hold ends    Worst hold (ps)
=============================================== ============ ============ ========================
stock, SRAMs on the macro tree                  420 ps       578          -60.5
M5 wire figures, LVT buffers                    340 ps       515          -34.8
as above, SRAMs on an early tap, chains by leaf 360 ps       334          -
=============================================== ============ ============ ========================

The delay-buffer derate of the tree builder changed nothing, and ``-no_insertion_delay`` raised the skew to 270 ps.
The chosen tree puts the four SRAM clock pins on ``clkbuf_1_1__f_clk`` through one buffer a column, 90 ps ahead of
the registers' mean (269 against 360 ps in the placement estimate). Hold repair after the tree inserted 989
buffers, and 4 more after global routing, against 3,936 with the stock tree. Most of the remaining ones sit on the
362 slice inputs, whose hold the port budget (0 ps at the mean arrival) and 5% derates on 340 ps of tree leave
about 35 ps short.

Layout
======

Global routing ended with no overflow (M2 46%, M3 46%, M4 40% used). Detailed routing went from 8,724 violations
after its first pass to 0. Utilization by the plan's formula is 52.0% (4,634 um2 of cells over 15,132 - 6,224 um2),
against the 53% target, so ``check_floorplan.py --stage route`` fails that one item of 37.

Sign-off
========

Sign-off passed 25 checks. Those that failed were ``gatesim``, ``mutants`` and ``record``. The figures are from
``build/signoff/acl_slice/report.json``:

============================ ==================================================
Figure                       Value
============================ ==================================================
setup slack, func SS         +44.6 ps
hold slack, func FF          +4.0 ps (SS +18.3, TT +8.0)
clock latency, skew          312 ps, 61 ps
port skew                    28 ps
power (power virus)          42.0 mW, of which 21.9 mW in the four SRAMs
IR drop                      0.33% (2.34 mV, limit 0.5%)
DRC, LVS, routing            0 violations, pass, pass
placed cells                 27,721 (24,028 logic cells)
============================ ==================================================

The instance report gives each SRAM 3.25 to 3.30 mW from its Liberty (2.69 mW internal, 0.43 to 0.48 mW on its
output nets and 0.13 mW leakage), so with the 2.2 mW added it totals 5.45 to 5.50 mW, near the 5 mW of the plan.

``gatesim`` failed on every run for two faults of the bench, not of the netlist. From an all-ones start the engine
offered a result in the first cycle of reset, which the bench counted as a transfer. With ``+sram_preload`` a read
before the reset took hold loaded the power-virus patterns, which the initialization sweep then overwrote. The bench
now counts transfers only out of reset, and the SRAM model loads the patterns only after a sweep from the first row
to the last. ``signoff run --only gatesim`` then passed 22 of 22 on this layout.

``mutants`` caught 22 of 30 at the slice's own draw; the engine's winners test was not yet among the slice's runs.
``record`` needs a committed ``runs/signoff.csv``.

.. image:: img/slice_route_01.png
