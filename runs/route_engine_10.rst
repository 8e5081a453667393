.. ============================================================================
.. route_engine_10.rst  Engine on route_slice_06's views with the scan-stitch fix
.. ============================================================================

====================================================================================
Run route_engine_10: engine with the two-ended scan stitch, on route_slice_06; no GDS
====================================================================================

The engine rebuilt at 8 threads in the clone of ``route_engine_09``, on the views of ``route_slice_06``, which that
clone had built from an empty folder and signed off. The slice was not built again: its flow inputs at these
commits differ from those of ``route_slice_06`` only in the text of ``scan_stitch.tcl``, whose slice path stitches
the same chains (compared flip-flop by flip-flop on ``route_slice_06``'s tree).

First pass (commit 96f44c7)
===========================

``make -o slice-views -o slice-final engine-final NUM_CORES=8``: the stage check cleared placement (the stitch had
changed), so the engine ran from global placement on its kept synthesis and floorplan.

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
scan chain ends after the tree (``FLW-0923``)    chain 16: 102.8 um from ``scan_in``, 105.6 um from
                                                 ``scan_out``; chain 17: 217.6 and 145.2 um; chain 18:
                                                 64.7 and 104.0 um
worst setup after global routing, SS             +20.64 ps (margin 20 ps), no overflow; 513 hold buffers
detailed routing, violations by pass             11,079, 1,486, 1,073, 97, 16, 9, 9, 0 (45 min)
ECO, before repair (extracted)                   setup -50.53 ps (8 endpoints), hold +6.77 ps
ECO, after repair (extracted, changed estimated) setup +23.38 ps, hold +15.00 ps
ECO changes                                      26 cells resized (25 of them to LVT), 9 slew and 209 hold
                                                 buffers, 485 nets to route again
================================================ ==================================================

The ECO's detailed routing then stopped two minutes in::

    [ERROR DRT-1231] Pin u_tag_relay/relay_data\[22\]$_DFFE_PP_/SE does not have access point
    Error: engine_route_eco.tcl, 160 DRT-1231

Seen: the pin's net (``net8876``, a branch of the scan enable) was not among the nets that the ECO changed, so it
kept its wire; the flip-flop itself was neither moved nor resized. Why the router found no access point was not
traced further.

Fix (commit 26ba43c): the ECO catches DRT-1231, takes the wire off the named pin's net, routes that net globally
again and starts detailed routing over; the same pin failing a second time stops the stage (``FLW-0977``). The
procedure was tried with a stand-in router on this run's routed database before the run: it took the wire off
``net8876`` and stopped on a second failure of the same pin.

Second pass (commit 26ba43c)
============================

Between the passes, commit f533ba0 changed the text of ``scan_stitch.tcl`` (shared procedures, the same chains on
this run's tree), and the stage check of ``make engine-final`` cleared placement again. Placement, tree and routing
of the first pass stood in ``5_route.odb``, so the ECO and the finish stage ran on it through the flow's own targets
without their stage checks: ``run RUN_SCRIPT=engine_route_eco.tcl``, ``do-6_report``, the copy of the ECO's
constraints as ``6_final.sdc``, and ``do-gds``. The next ``make signoff`` from an empty folder runs them through
``make engine-final``.

The ECO's repair gave the same figures as in the first pass. Its detailed routing stopped on the same pin, the
new procedure took the wire off ``net8876`` (``FLW-0979``) and started over, and that second run routed every net
of the design, not only the changed ones::

    [ERROR DRT-1231] Pin u_tag_relay/relay_data\[22\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0979] Route ECO: u_tag_relay/relay_data\[22\]$_DFFE_PP_/SE had no access point; its net net8876 is routed again and detailed routing starts over.

================================================ ==================================================
Figure                                           Value
================================================ ==================================================
ECO detailed routing after the retry,            11,241, 1,746, 1,318, 268, 211, then 208 in each of
violations by pass                               the remaining 59 passes (47 min)
violations left, by kind                         91 shorts, 59 metal spacing, 48 end-of-line keep-out,
                                                 5 end-of-line spacing, 5 cut spacing
violations left, by layer                        M2 87, M3 49, M4 36, M1 16, M5 11, M6 4, vias 5
violations left, where                           x 4 to 274 um, y 103 to 218 um; 173 of them west of
                                                 x 100 um (the key queue's region and the strip west
                                                 of slice 1); 65 name a net of ``u_key_queue``
================================================ ==================================================

The stage then stopped as it should::

    [ERROR FLW-0974] Route ECO: detailed routing ended with 208 violations.

So the engine reached no GDS in this run and was not signed off. The routing stage's own run on the same
placement and tree, before the ECO, had ended at 0 violations. What differs is the ECO's placement: 209 hold
buffers (123 endpoints under the 15 ps margin, on ``u_key_queue/pass_keys`` among others), 9 slew buffers and 26
resized cells, legalized with only the new and resized cells free to move. Where those buffers stand against the
violations was not measured. Leads for the next run, none of them tried:

- the hold margin of the ECO (15 ps) against the +6.77 ps left before repair, which is what asked for 209 buffers
  where ``route_engine_08`` needed 22;
- the retry, which routes the whole design again: taking off the failing net's wire before the first detailed
  routing is not possible, since the router names the pin only when it stops.

A trial after the run, with the hold margin set to 8 ps on the command line (not in any commit), repaired the same
database with 4 hold buffers (39 cells added or resized, 82 nets, setup +23.38 ps and hold +8.14 ps estimated), and
its detailed routing stopped on the same pin, ``u_tag_relay/relay_data[22]`` SE, before its retry routed the whole
design again. So the pin's missing access point does not come from the 209 hold buffers; the pin's net and its
neighbourhood in the routed database are the next place to look.

Sign-off
========

Not run: the engine has no GDS. The project's checks on this run were not run either.

Commits
=======

First pass at 96f44c7; the ECO's retry at 26ba43c, run by the flow's own targets in the clone (see above). The
comments of the retry were made to say what it was seen to do after the run (5744a7e).
