.. ============================================================================
.. eco1_trial_01.rst  ECO 1 on a global-routed stand-in of the engine
.. ============================================================================

=======================================================
eco1_trial_01: ECO 1 on a global-routed stand-in start
=======================================================

ECO 1 of release 1.2 adds the rule-table lock (LOCK at offset 0x30, specified in the Sunrose-ACL Engine Interface
document, sections 4.5 and 4.6). It is to be made on release 1.1's routed engine. No routed release 1.1 engine was
at hand when its scripts were written, so this trial ran them on the global-routed database (``5_1_grt.odb``) of a
rebuild of release 1.1 at commit f2959a9, up to and including incremental global routing. Detailed routing, filler
handling on a filled design, the finish stage and sign-off of the ECO'd engine were not run. Everything below is
from this trial and is not a sign-off result.

Change and cones
================

The patched RTL (``eco/lock_rtl.patch``) was synthesized by the engine's own synthesis settings in the flow
variant ``eco1``. The patch changes the next state of ``u_apb_regs.apb_pslverr`` and of
``u_apb_regs.apb_prdata[0]`` and adds ``u_apb_regs.locked``; every other register keeps its logic, because a write
that the lock refuses is already kept from ``write_accept`` by the registered ``apb_pslverr``. ``eco/lock_cone.py``
walked the three registers' fan-in cones in the new netlist, through synthesis's buffers to their sources::

    lock_cone: 3 registers, 50 cone cells

The sources are release 1.1 registers (the staging bit 0 of each of the nine words, ``apb_pready``,
``apb_pslverr``, PENDING, the BUSY and ENGINE_READY synchronizers, the APB reset stage) and the input ports'
buffers (``apb_paddr[11:2]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0]``).

Copy into the database
======================

``eco/lock_eco.tcl`` reported::

    [INFO FLW-0991] ECO: new register u_apb_regs/locked$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R).
    [INFO FLW-0995] ECO: 50 cone cells added, 21 dead gates removed.
    [INFO FLW-0996] ECO: new cells placed around (50.92, 99.77) um.
    [INFO FLW-1000] ECO: scan chain 18 holds 259 flip-flops before the change.
    [INFO FLW-1001] ECO: u_apb_regs/locked$_SDFFE_PN0P_ clocked from the pclk leaf clock_reach_4_net.
    [INFO FLW-1003] ECO: 109 nets to route again (0 had wires), ...

The 51 new cells were legalized with every other cell locked (maximum displacement 6.2 um, no placement failure).
The stand-in start has no filler, so no filler was taken out; on the routed base the script takes out the filler
of a 12 um window around the same point and puts back what the new cells do not cover.

Timing on global-route parasitics
=================================

After incremental global routing the changed nets were timed on global-route parasitics (``estimate_parasitics
-global_routing``), with the constraints of the start. The three changed registers' worst paths::

    u_apb_regs/apb_prdata[0]$_SDFF_PN0_/D    4295.46 (MET)    setup, slow corner
    u_apb_regs/apb_pslverr$_DFF_P_/D         4283.69 (MET)    setup, slow corner
    u_apb_regs/locked$_SDFFE_PN0P_/D         4299.81 (MET)    setup, slow corner
    apb_pwdata[0] to u_apb_regs/locked       34.13 ps (MET)   hold, fast corner

The design's worst hold slack in that session was -89.30 ps, on a path outside the change. The stand-in is taken
before the flow's own repairs at routing, so that figure says nothing about the ECO.

Checks
======

``signoff run signoff/acl_engine_eco1.toml --only equiv,rtl,frozen`` on this database (written as the trial's final
netlist, with the stand-in as the ``[frozen]`` start):

============== ====================================================================================
Check          Result
============== ====================================================================================
``equiv``      PASS, 6 of 6 items, 35 s (against the resynthesized patched RTL)
``rtl``        PASS, 6 of 6 items, 4,329 registers' next states proved equal to the patched RTL, 89 s
``frozen``     FAIL before its ``except`` list was written: ports, pins, pin order and outline 0
               changes; placement 21 removed cells (the dead gates); clock tree 1 added sink (the lock
               flip-flop). Figures ``cells_added=51 cells_removed=21 cells_moved=0``
============== ====================================================================================

The ``except`` list of ``signoff/acl_engine_eco1.toml`` names exactly those 22 cells. It assumes that release 1.1's
routed engine has the same gates in the old cones as its global-routed database; the route ECO of release 1.1 can
add or resize cells there, so the list must be read again on the first run on the routed base.

Release 1.1 rebuilt at 14 threads
=================================

The stand-in came from a rebuild of release 1.1 from an empty folder at commit f2959a9: the slice at 8 threads,
as in the release record, and the engine at 14, the count that ``make signoff`` now pins for the engine flow. The
engine's detailed routing ran the same violation counts pass by pass as release 1.1's record at 8 threads (10,870,
1,563, 1,119, 67, 16, 15, 15 and 0), and the route ECO's rounds started as the record's did (round 1: one setup
endpoint below zero, 70 cells added or resized, 147 nets; round 2: 5 cells and 10 nets, none of which had a wire).
On this machine the engine's stages to global routing took 44 minutes and detailed routing 1 h 51 min, beside
the helpers' simulations and a CI run. The rebuild had not finished its finish stage when this record was written,
so its sign-off figures are not known, and the ECO has not run on it.

Not run
=======

Detailed routing of the changed nets, antenna repair, filler on a filled design, the finish stage, GDS, the
ECO's full sign-off, the scan flush with chain 18 at 260 flip-flops, flat timing, IR and the hand-off views of
the ECO'd engine.
