.. ============================================================================
.. design_review.rst  Review findings of the engine plan and their cover
.. ============================================================================

==============================
Sunrose-ACL Design Review
==============================

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each finding below shows a failing case. The plan was fixed for each one, and the last column names the testbench run
(``+test=NAME`` of the engine bench) or the flow run that covers it. Findings 15 to 18 came from a second reading of
the fixed plan.

1 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - Back-to-back passes reload the slice key register while rows 54 and 55 of the earlier pass are still
       compared, so a rule with protocol [6, 6] misses a key with protocol 6 when the next key has protocol 132.
     - Each key bit is selected when its row address is issued and travels two registers beside the read data.
     - ``edges``: back-to-back passes with differing protocol top bits against protocol-exact rules.
   * - 2
     - high
     - A write to rule 261 reaches all eight identical slices, so rules 5, 261, 517 and the rest take its bounds.
     - A per-slice write select, driven only to slice ``index[10:8]``.
     - ``writes``: one rule per slice at one local index, the others checked unchanged; ``rmw``: one write into each rule half of a preloaded table.
   * - 3
     - medium
     - With a one-key first pass, a whole-run throughput figure over 1,000 keys reads 35.63 million, under the
       35.7 limit that steady state meets.
     - The figure is taken over whole passes in steady state.
     - ``workload``: ``FIGURE lookups_per_us``.
   * - 4
     - medium
     - The cited encoder takes active-low inputs, so with active-high flags only rule 7 matching returns index 0
       and no match returns a hit.
     - The lowest index with flag 1 wins, and the hit is the OR of the flags.
     - ``edges``: single matches at local indices 0, 7, 128 and 255 in every key slot, and no match.
   * - 5
     - medium
     - The keep-out forced a 30 um gap in both slice rows, a plain channel over the 12 um limit in the south row.
     - Only the north row opens around the keep-out, and row ends hold top logic.
     - Floorplan check on the placed engine (channel widths).
   * - 6
     - high
     - ``presetn`` alone while a commit waits clears the staging registers, and the ``clk`` side then writes rule 0
       with zero bounds.
     - ``presetn`` clears only the request and the pending flag, and the ``clk`` side copies the staging registers
       before it acknowledges.
     - ``rst_apb``: ``presetn`` alone in mid-traffic at several points of the handshake.
   * - 7
     - high
     - ``rst_n`` alone during a write lets the still pending request collide with initialization or install a rule
       in a table that should be empty.
     - The ``clk`` side ignores requests until initialization is done, and the APB side cancels the commit and
       sets CANCELLED.
     - ``rst_main``: ``rst_n`` alone with a write in flight, then an empty table and CANCELLED checked.
   * - 8
     - high
     - A synchronous reset asserted just before an edge leaves ``key_ready`` high, so the parser hands over a key
       that the clearing queue drops; ``apb_pready`` alike.
     - Superseded by finding 18: the handshake outputs are gated by the timed internal reset, and the interface
       states which transfers a reset loses.
     - ``rst_main`` and ``rst_apb``, with an access in the first cycle after each reset ends.
   * - 9
     - medium
     - A table load at full APB speed leaves 24.2 million lookups per second against the 29.8 million needed.
     - A write waits until the key queue is empty or 12 passes have run since the last write.
     - ``writes``: rule writes under full-rate keys, lookups counted during the load.
   * - 10
     - high
     - North slices 1 and 3 could be at most 147.5 um wide, so a slice for 3 keys per pass ran into the keep-out.
     - The north row starts at x 0 and holds slices up to 160 um wide, and the keep-out moved to y 120.
     - Floorplan check on the placed engine (keep-out, channels).
   * - 11
     - medium
     - 53% utilization counted with the macros needs an 18,900 um2 slice core, which breaks the engine floorplan.
     - Utilization is ``cell_area / (core_area - macro_area)`` and the core is set by explicit areas.
     - Floorplan check on the placed slice (utilization).
   * - 12
     - medium
     - The SRAM Liberty already charges 2.8 mW a macro, so adding 5 mW charged 7.8 mW.
     - 2.2 mW is added, so each macro totals 5 mW.
     - Sign-off power run of the slice, instance report.
   * - 13
     - medium
     - The M8 and M9 mesh alone drops 1.55% to 1.91%, over a 1.6% engine share, while the slice needs far less
       than 0.8%.
     - The split is 0.5% slice and 1.9% engine, with a bump column near each edge.
     - Sign-off ``ir`` at both levels with the bumps as sources.
   * - 14
     - low
     - The latency table left out the SRAM's address edge and read 67 cycles.
     - The table has that row and totals 68.
     - ``latency``: ``FIGURE latency_cycles``.
   * - 15
     - high
     - A committed write waits while ``res_ready`` is held low: the full result queue stops passes, keys stay
       queued, and neither start condition of the write can occur, although every slice is idle. A policy block
       paused until the table is loaded then deadlocks with software.
     - A pending write also starts when no pass runs and none can start for lack of result-queue room.
     - ``backpressure``: a table load with ``res_ready`` held low.
   * - 16
     - high
     - Under full load a commit copied into the ``clk`` write register can wait 672 cycles. A ``presetn`` pulse
       clears the request, software commits another rule, and the ``clk`` side copies it over the first, which is
       lost, and the first acknowledge can be taken as the second's.
     - The ``clk`` side copies only into a free write register and acknowledges at completion, holds BUSY from copy
       to completion, and after ``presetn`` commits are refused while BUSY is 1.
     - ``rst_apb`` and ``writes``: commits after ``presetn`` with a write held, consecutive commits under load.
   * - 17
     - medium
     - Initialization writes the empty rule over the power-virus patterns, so every row reads alike, the read-data
       registers never toggle, and IR sign-off sees too little activity while the run still passes.
     - The SRAM model loads the patterns at its first read, after initialization, and fails the run unless its
       read data toggles on successive rows.
     - ``workload`` and ``rmw``: the bench fails unless all 32 preloaded SRAM models saw at least 90% of their reads toggle.
   * - 18
     - high
     - With handshake outputs gated by the asynchronously asserted reset, ``rst_n`` falling 100 ps before an edge
       drops ``res_valid`` inside the neighbour's setup window, which can corrupt a block that was not reset.
     - The synchronizer is followed by two plain flip-flops in each domain, and only their output resets registers
       and gates ports, so both reset edges are synchronous and timed.
     - ``rst_main`` and ``rst_apb`` (ports 0 from the second edge); sign-off timing of the port paths.

2 ECO 1 of release 1.2: rule-table lock
=======================================

The rule-table lock was checked against the change as requested by working its cases through the Sunrose-ACL
Engine Interface document (sections 4 and 5), the Sunrose-ACL Rule-Match Engine specification (sections 4.5 and
5.2) and a simulation of the patched RTL, and the faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 19
     - low
     - The refusal of staging and COMMIT writes while LOCKED is 1 is stated in interface sections 4.3, 4.5, 4.6
       and 5.2 and in specification section 4.5, the unmapped range from 0x34 in 4.2 and 4.6, and the LOCK bit
       layout in 4.2 and 4.5. An added condition in one copy leaves a test with two rules for the same write.
     - The table of section 4.6 alone gives every refusal and the unmapped range, the register map alone gives
       the bit layout, and the other sections and the specification refer to them.
     - ``registers`` of the ECO's bench: every refused staging and COMMIT write with its ``apb_pslverr``, writes of
       0 to LOCK, aliases of 0x30, reads of LOCK and of 0x34 to 0x40.
   * - 20
     - low
     - The clearing of LOCKED by ``presetn`` alone is stated in interface sections 4.5, 5.2 and twice in 5.3 and
       in specification sections 4.5 and 5.2, and the LOCKED paragraph of 5.3 repeats the edge counts of 5.1 and
       adds a third-edge figure that no port shows.
     - Section 5.3 gives only what a test sees. A LOCK write that completes at the first or second edge after
       ``presetn`` falls is undone, and one extended across the reset or made in the first cycle after it sets
       LOCKED at the fifth edge after the rise. The edges stay in 5.1 alone.
     - ``rst_apb`` of the ECO's bench (``presetn`` under traffic clears LOCK, a LOCK read caught by the reset returns
       0, and the first access after it acts on the reset state) and ``rst_main`` (LOCKED kept through ``rst_n``,
       table empty, writes refused).

No fault was found in the RTL change or in the cases worked through, which were a lock with a commit pending before
and after the copy, a lock back to back with a staging write and a COMMIT, ``presetn`` falling or rising before,
during and after the LOCK write's access phase, ``rst_n`` around a lock with a commit pending, an access in the
first cycle after each reset, reads of LOCK and 0x34, a write of 0 to LOCK, the W1C bit of STATUS while locked,
``apb_pslverr`` of every refused write, and the unchanged streams, handshake, CONFIG and scan ports.
