.. ============================================================================
.. specification.rst  Sunrose-ACL rule-match engine datasheet
.. ============================================================================

=====================================
Sunrose-ACL Rule-Match Engine
=====================================

The Sunrose-ACL engine is the rule-match engine of a firewall processor. It classifies five-tuple keys against
2,048 range rules and returns, for each key, the index of the matching rule with the highest priority. The rules
are held in eight identical slice partitions of 256 rules, each with four fakeram7_64x256 single-port SRAMs, so the
engine places 32 macros. A lookup walks the bit positions of the key one SRAM row per cycle and advances a serial
subtraction for every bound, rule and key. The engine is built in ASAP7 at 1.0 GHz. Its ports, registers and the
outcome of every meeting of requests are given in the Sunrose-ACL Engine Interface document.

1 Features
==========

The main figures of the engine are listed in the following table.

=============================== ==========================================================
Item                            Value
=============================== ==========================================================
Rules                           2,048 five-tuple range rules, 256 in each of 8 slices
Key                             104 bits (two 32-bit addresses, two 16-bit ports, protocol)
Keys per pass                   ``KEYS_PER_PASS`` = 3 (parameter, 2 or 3, set by trial synthesis)
Pass length                     56 cycles
Throughput                      53.6 million lookups per second at 1.0 GHz
Latency without contention      68 cycles from key accepted to result presented
Rule write                      about 115 cycles of one slice, over APB
Clocks                          ``clk`` 1.0 GHz, ``pclk`` 50 to 100 MHz, asynchronous
Modes                           ``func`` and ``shift`` (both clocks at 100 MHz)
Process                         ASAP7, signed off at SS (0.63 V, 100 C) and FF
=============================== ==========================================================

2 Architecture
==============

2.1 Levels
----------

The engine has two hierarchy levels, given in the following table. The slice is hardened once and placed eight
times. The cell counts are those of synthesis at RTL freeze, without the SRAMs, and section 2.7 shows where they go.

=================== ============== ============================ ================== ==================
Level               Module         Instances                    Cells              Die (um)
=================== ============== ============================ ================== ==================
slice partition     ``acl_slice``  ``u_slice0`` .. ``u_slice7`` 25,378 each        150.228 x 100.98
engine top          ``acl_engine`` one                          18,425 own logic   700 x 222
=================== ============== ============================ ================== ==================

2.2 Storage
-----------

Storage is field-sliced. Each slice has two lanes and two rule halves, so four macros. ``u_ram_a0`` holds lane A of
local rules 0 to 127 and ``u_ram_a1`` lane A of rules 128 to 255, and ``u_ram_b0`` and ``u_ram_b1`` hold lane B.
Row ``r`` of a macro holds bit ``r`` of a field for 128 rules, least significant bit first, as the row layout in
the following table shows.

====== ======================= =========================
Rows   Lane A                  Lane B
====== ======================= =========================
0-31   src addr bits 0-31      dst addr bits 0-31
32-47  src port bits 0-15      dst port bits 0-15
48-55  protocol bits 0-7       read and ignored
56-63  unused                  unused
====== ======================= =========================

In a row word, bit ``2i`` is the lower-bound bit of rule ``i`` of the macro's half and bit ``2i+1`` its upper-bound
bit, so the two bits that one comparator uses sit on adjacent macro pins. The empty rule has every lower bit 1 and
every upper bit 0, which is the word ``{128{2'b01}}``.

2.3 Comparison
--------------

A key lies within a bound pair when ``key - lower`` and ``upper - key`` both produce a carry in two's complement
subtraction (High Speed Packet Classification Architectures, section 5.1). Each comparator forms the subtraction one
bit per cycle from the least significant bit. For every rule, key and lane there are two carry registers, one for
``key - lower`` and one for ``upper - key``, each updated as ``c = MAJ(x, ~y, c)`` with a carry-in of 1 at the first
bit of a field. At the last bit of a field the two carries are ANDed into the rule's match flag of that lane, so the
flag accumulates across fields as a chain of field matchers does (An Efficient Reconfigurable Packet Classification
Method Based on Multi-level Association Signal Tree, section 3.1). Lane B ends at row 47. The two lane flags of each
rule are ANDed at the end of the pass.

2.4 Priority and merge
----------------------

Each slice encodes the 256 match flags of each key with a chunked priority encoder of 4-bit chunks in four levels
(High Speed Packet Classification Architectures, section 3.3, type 2), in two pipeline stages. Flags are active high,
the lowest index whose flag is 1 wins, and the slice hit is the OR of the flags. The thesis's availability bit is
not used, because its inputs are active low, and neither is its regrouping of rules (section 3.1 of the thesis). The
engine merges the eight slice results in slice order, so the lowest slice with a hit wins and supplies the upper
three bits of the 11-bit rule index.

2.5 Key-bit pipeline
--------------------

Each key bit is selected from the slice key register in the cycle in which its row address is issued and travels
through two registers beside the read data, together with the field-first and field-last flags. The key register
can therefore be reloaded for the next pass at its own row 0 while rows 54 and 55 of the current pass are still
being compared.

2.6 Keys per pass
-----------------

``KEYS_PER_PASS`` sets most of the slice area, since every key has its own carry and match registers for every
rule. It was set by trial synthesis to the value that brings the slice nearest its planned 24,000 cells. With the
project's flow settings the slice synthesized to 18,225 cells at 2 and 25,382 at 3, the four SRAMs included and
before scan, taps and the clock tree (run synth_slice_01), so the build uses 3. Throughput scales with it, and the
plan's figures for 2 remain the floor that the customer requires.

2.7 Cell count
--------------

The requirements estimate about 24,000 cells for each slice and 11,000 for the engine's own logic, 203,000 in all.
The estimate for the top was made for two keys per pass and a single spine stage. At three keys the pass register,
the broadcast register and every spine copy are 312 bits wide instead of 208, the spine stage is built once for
each slice pair (section 4), and the pass tags have a relay register in the middle of the spine (section 8.1). The
engine's own logic therefore synthesizes to 18,425 cells, which is its planned size from RTL freeze on. The cell
figures of the limits stay at 48,000 for the slice and 22,000 for the engine.

The cells of the slice at RTL freeze are listed by block in the following table (synthesis of run route_slice_03,
hierarchical, counts with the clock gates of each block). The four SRAMs are not counted.

============================ ========= ======== =========== ===================================================
Block                        Instances Cells    Flip-flops  Contents of each instance
============================ ========= ======== =========== ===================================================
``acl_cmp_array``            4         17,948   5,632       read-data register of one macro (256 bits), two
                                                            carries and a match flag for each of its 128 rules
                                                            and 3 keys, two clock gates
``acl_slice`` own logic      1         2,073    647         command input register (327 bits), key register
                                                            of the pass (315 bits), five clock gates
``acl_prio_enc``             3         2,721    267         chunked priority encoder of one key, two stages
``acl_row_merge``            4         1,136    0           write-data merge of one macro
``acl_slice_ctrl``           1         921      19          pass, rule write and initialization control
``acl_key_pipe``             1         579      120         key-bit selection and its pipeline for both lanes
total                                  25,378   6,685
============================ ========= ======== =========== ===================================================

The cells of the engine's own logic are listed in the following table (synthesis of run route_engine_03, counted in
the same way). The key queue is the largest block because its 960 entry bits have no clock gate, so every bit
carries a hold multiplexer, and three 8-to-1 multiplexers of 120 bits fill the pass register.

============================ ======== =========== ==========================================================
Block                        Cells    Flip-flops  Contents
============================ ======== =========== ==========================================================
``acl_key_queue``            8,463    1,455       key input register (120 bits), 8 entries of 120 bits,
                                                  pass register for 3 keys (360 bits), one clock gate
``acl_spine``                3,915    1,649       broadcast register (333 bits), four pair copies of the
                                                  spine stage (327 bits each), eight slice reset registers,
                                                  five clock gates
``acl_result_queue``         2,889    336         8 entries and a two-entry head of 28 bits, output register
``acl_result_merge``         1,320    312         slice return stage, slice-order merge, tag stage
``acl_apb_regs``             908      253         nine staging registers (219 bits), STATUS and read data,
                                                  nine clock gates
``acl_write_cdc``            495      235         write register, handshake, four two-flop synchronizers,
                                                  one clock gate
``acl_tag_relay``            218      52          mid-spine register of the pass tags
``acl_pass_ctrl``            191      28          pass start, write slot and result credits
``acl_reset_sync``, two      22       8           one reset synchronizer for each clock
``acl_engine`` own cells     4        0           three buffers and one tie cell
total                        18,425   4,328
============================ ======== =========== ==========================================================

The whole engine thus synthesizes to 8 x 25,378 + 18,425 = 221,449 cells, 9% over the estimate of 203,000. Of the
18,449 cells over, 11,024 are in the slices and 7,425 in the top. After placement, the clock trees and repair the
routed levels hold 27,858 cells in each slice (run route_slice_03) and 22,864 in the top (run route_engine_03), taps
and fill aside, which is 245,728 in all.

3 Slice partition
=================

3.1 Ports
---------

The slice ports face the spine and are listed in the following table. Every input is registered at the slice input
register and every output comes from a flip-flop. ``K`` is ``KEYS_PER_PASS``.

================= ===== ======= ==============================================================================
Port              Dir   Width   Function
================= ===== ======= ==============================================================================
``clk``           in    1       main clock
``rst_n``         in    1       synchronous reset, active low, from a register of the engine
``cmd_op``        in    2       0 idle, 1 lookup, 2 write, 3 idle; a command is one cycle of a non-idle value
``cmd_data``      in    104 K   lookup: key ``k`` at [104k+103:104k]; write: lower bounds [103:0], upper [207:104]
``cmd_key_valid`` in    K       lookup: valid mask of the keys
``cmd_index``     in    8       write: local rule index
``cmd_write_sel`` in    1       1 only at the slice that a write targets
``ready``         out   1       initialized and no write in progress
``hit_valid``     out   1       one-cycle strobe with the result of a pass
``hit``           out   K       per key: some rule matched (0 for an invalid key)
``hit_index``     out   8 K     per key: lowest matching local index, 0 without a hit
``scan_en``       in    1       scan shift enable and clock-gate test enable
``scan_in``       in    2       scan chain inputs
``scan_out``      out   2       scan chain outputs
================= ===== ======= ==============================================================================

3.2 Timing
----------

Edges are counted from the edge ``T`` at which the slice input register captures a command. For a lookup the SRAMs
sample row ``r`` at ``T+1+r``, the read data of row ``r`` is registered at ``T+2+r`` and the carry registers update
at ``T+3+r``. The last carry update of lane A is at ``T+58``. The final AND and the first encoder stage take one
cycle and the second encoder stage another, so the output registers load at ``T+60``. The next lookup may arrive at
``T+56``.

A write command is taken only with ``cmd_write_sel`` = 1. ``ready`` falls at ``T+1``. The slice then reads and
writes rows 0 to 55 of the two macros of the rule's half, one read and one write per row, and changes only bits
``2i`` and ``2i+1`` of each row. The walk takes 112 cycles and ``ready`` returns about 115 cycles after ``T``. A
write may arrive at ``T+56`` after the last lookup command, and the earlier pass still returns its result.

After ``rst_n`` rises each slice writes the empty rule into all 64 rows of its four macros at once (64 cycles) and
then raises ``ready``.

4 Engine top
============

The top holds the key input register and the key queue of 8 entries, the pass controller, the broadcast register and
one spine pipeline stage (built once for each pair of slices, so that no register drives the whole spine), the
per-slice write select, the slice result return and merge, the result queue of 8 entries and its output register,
the APB registers, the write handshake between ``pclk`` and ``clk``, and one reset synchronizer for each domain.
Rule bounds for a write travel on the key bus, because a write stalls lookups and the bus is then free. The write
select is driven only to slice ``index[10:8]``, so the same local index in the other slices is never written.

4.1 Latency
-----------

The latency from key acceptance to ``res_valid`` without contention is built up as the following table shows. The
limit is 70 cycles, so the design keeps 2 cycles of margin.

=================================================== ======
Stage                                               Cycles
=================================================== ======
key input register, queue write and pass start      2
broadcast register and one spine pipeline stage     2
slice input register                                1
row 0 address sampled by the SRAM                   1
SRAM read into the read-data register               1
56 rows of carry updates                            56
final AND and two priority-encoder stages           2
spine return stage and merge                        2
result queue and output register                    1
total                                               68
=================================================== ======

4.2 Throughput
--------------

A pass starts as soon as a key waits and no pass or write is running, and takes up to ``K`` keys. Passes run back
to back, so the sustained rate is ``K / 56`` lookups per cycle, which is 2 / 56 ns = 35.7 million lookups per second
at 2 and 53.6 million at 3. Two 10G ports at the minimum frame of 64 bytes plus 20 bytes of preamble and gap need
2 x 10^10 / 672 = 29.8 million lookups per second. Since the first pass of a burst usually carries one key, the
throughput figure is taken over whole passes in steady state, from the first result of one pass to the first result
of a pass at least 50 passes later.

4.3 Result-queue room
---------------------

A pass starts only when the result queue has room for the results of every pass in flight and of the new pass. At
most two passes are in flight, because a pass's results reach the result queue about 9 cycles after the next pass
has started, so the queue of 8 entries covers two passes of ``K`` = 3 with room to spare, and no result is dropped under
``res_ready`` backpressure.

4.4 Write spacing
-----------------

A write waits until the running pass has finished and then starts when the key queue is empty, when 12 passes have
run since the previous write (or since ``rst_n``), or when no pass runs and none can start for lack of result-queue
room. The first two conditions bound the lookup loss during a table load. At full APB speed a commit is ready every
377 ns, so writes are limited by the spacing. In 12 passes (672 cycles) and one write with its command and ready
latency (about 121 cycles), 12 K keys are looked up in 793 cycles. That is 30.3 million lookups per second at 2 keys
per pass, against the 29.8 million needed, and 45.4 million at 3. The third condition lets a write proceed while
``res_ready`` holds the queues full, since no lookup can use the slices then, so a table load cannot deadlock with a
policy block that waits for it.

4.5 Rule-table lock
-------------------

The rule-table lock was added by ECO 1 in release 1.2. It is one flip-flop, ``locked``, among the APB registers on
``pclk``, read and set through the LOCK register at offset 0x30, and cleared by the internal reset of the ``pclk``
domain that clears PENDING and CANCELLED.

While ``locked`` is 1 the refusal decode also refuses the writes that the lock closes. The decision
is registered in ``apb_pslverr`` one cycle before the transfer completes, as for the other refusals. The staging
register enables and the commit pulse already exclude a transfer whose ``apb_pslverr`` is 1, so the lock adds no
term to them. The change therefore alters the next state of ``apb_pslverr`` and of bit 0 of ``apb_prdata`` and adds
``locked``, and every other register of the engine keeps its logic. ``locked`` is a plain flip-flop in the RTL and
joins scan chain 18 with the other ``pclk`` registers. The register, its refusals and the outcome of each reset are
given in the Sunrose-ACL Engine Interface document, sections 4.5, 4.6, 5.2 and 5.3.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The engine has two clocks, listed in the following table. Only the APB registers and their side of the write
handshake use ``pclk``.

========= ========= ============ ====================== ==================== ==================
Clock     ``func``  ``shift``    Setup uncertainty      Hold uncertainty     Domain
========= ========= ============ ====================== ==================== ==================
``clk``   1.0 ns    10 ns        30 ps                  8 ps                 slices, top logic
``pclk``  10 ns     10 ns        300 ps                 8 ps                 APB registers
========= ========= ============ ====================== ==================== ==================

The write request, its acknowledge, BUSY and ENGINE_READY cross through two-flop synchronizers. The staging data is
held stable by PENDING while the request is raised and is sampled by the ``clk`` side only after its synchronized
request, so it crosses as qualified data. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 1.0 ns.

5.2 Resets
----------

Each domain has a reset synchronizer with asynchronous assertion and synchronous release, followed by two plain
flip-flops. The second resets the domain's registers. The first resets the registers that drive ``key_ready``,
``res_valid`` and ``apb_pready``, so these ports fall at the same edge as the rest of the domain resets while coming
straight from a flip-flop. Both edges of the internal reset are therefore synchronous and timed, and a neighbour
never sees a handshake output change close to its sampling edge. All registers other than the synchronizers use
synchronous reset, because ASAP7 scan flip-flops have no asynchronous reset. The outcome of each reset alone, the
lock's added by ECO 1 in release 1.2 among them, is stated in the Sunrose-ACL Engine Interface document, section 5.

5.3 Modes and test
------------------

In ``func`` both clocks run at speed with ``scan_en`` = 0 and ``test_mode`` = 0. In ``shift`` both clocks run at
100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. Every flip-flop is a scan flip-flop except the reset and
crossing synchronizers. Flip-flops are swapped to SDFH and stitched by location by the project's own scripts. Each
slice has two chains declared as RTL ports, the top has two chains on ``clk`` and one on ``pclk``, and each chain has
one clock. No chain ends on the first stage of a synchronizer. Clock gates are a wrapper around the kit's ICG cell
with its test enable on ``scan_en``. The read-data, carry and match registers of a slice, the broadcast registers
and the APB staging registers are gated.

6 Floorplan
===========

6.1 Slice
---------

The slice outline is 1.5:1 with its long edge facing the spine. Utilization is defined as
``cell_area / (core_area - macro_area)``, where the cell area holds logic, buffers, clock tree, taps and ties but no
fill or decap, and its target is 53% on the routed slice. The four macros take 4 x 33.25 x 46.8 = 6,224 um2. With a
first estimate of 3,800 um2 of standard cells, the core is 3,800 / 0.53 + 6,224 = 13,394 um2, which at 1.5:1 is
141.75 x 94.5 um. At ``KEYS_PER_PASS`` = 3 the estimate of 4,750 um2 gives 4,750 / 0.53 + 6,224 = 15,186 um2, or
about 151 x 101 um. The core is therefore set by explicit die and core areas, since the flow's CORE_UTILIZATION counts
the macros. At RTL freeze the outline is set from the routed slices' measured cell area, 4,634 to 4,694 um2, to a die
of 150.228 x 100.98 um and a core of 149.688 x 100.44 um (1.49:1), where the routed slice stands at 52.7% (run
route_slice_03).

The lane A macros stand in a column at the west edge with their pins facing east, and the lane B macros at the east
edge with their pins facing west. All macro pins lie on one 46.8 um edge on M4. The read-data pins take the 12.3 um
at one end of that edge and the write-data pins the next 12.3 um, so the upper macro of each column is mirrored and
the read-data pin groups of the two stacked macros lie at the far ends of the column. Lane comparators sit beside
their macros, and the match ANDs, the priority encoders, the key registers and the ports occupy the middle towards
the spine edge.

6.2 Engine
----------

Slices stand in two rows of four with the spine running west to east between the rows. The north row stands on the
keep-out's lower edge at y = 120 um, so with slices 100.98 um high the engine is 700 x 222 um and the spine is about
19 um high. The south row holds slices 0, 2, 4 and 6 and the north row slices 1, 3, 5 and 7, counting from the west.
The north row is placed in orientation R0 with its ports on its south edge, and the south row mirrored (MX) with its
ports on its north edge. The spine holds the key input, the key queue and the pass controller at its west end, then
the broadcast stage and the taps to each slice, and the result return, merge and result queue at its east end. The
logic of each end is held there by a placement region, because the placer otherwise pulls it to the middle of the
spine, 300 um from its ports. The south row starts about 40 um east of the core's edge, which leaves room for the
APB registers and the synchronizers beside the APB ports. Keys enter on the west edge, results leave on the east
edge and the APB ports are on the south edge. The ``clk`` port stands on the south edge in the channel between
slices 2 and 4, below the root of the clock trunk. Channels between slices in a row are at most 12 um wide, and
space at the end of a row holds top logic or decap.

The chip's voltage and process monitor takes a keep-out at x 335.0 to 365.0 um and y 120.0 to 150.0 um from the
engine's lower-left corner. No cell and no shape on M1 to M7 may lie inside it. It stands in the north row against
the spine's north edge, between slices 3 and 5. Slices 1 and 3 end at its west halo and slices 5 and 7 start at its
east halo, so the rows are not aligned in x. With slices up to 101 um high, the spine keeps at least 17 um below the
keep-out for the key broadcast.

6.3 Outline goals
-----------------

The outlines measured at RTL freeze are goals of sign-off at both levels, as the following table gives. The slice
die is 150.228 x 100.98 um = 15,170 um2 and the engine die 700 x 222 um = 155,400 um2.

============ ===================== ======================= ==================
Level        Goal                  Die at RTL freeze       Run
============ ===================== ======================= ==================
slice        at most 15,250 um2    150.228 x 100.98 um     route_slice_03
engine       at most 155,400 um2   700 x 222 um            route_engine_03
============ ===================== ======================= ==================

7 Power and IR drop
===================

7.1 Supply grid
---------------

Bumps sit at a 50 um pitch over the whole engine, at (25 + 50i, 25 + 50j) um, with VDD and VSS alternating in a
checkerboard. Each bump lands on a 20 x 20 um footprint on M9, and the IR analysis feeds each rail only at the M9
straps under its bumps. The engine grid has M9 vertical and M8 horizontal straps, 2 um wide and repeating every
6 um for each rail, which carry power only, and M7 straps every 2.7 um down to the slice supply pins. Each slice has
M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um over its whole area, and its supply pins are the
M6 straps. The macros connect from their M4 rails to M5.

7.2 Power virus
---------------

The power virus is the testbench run ``+test=workload``: back-to-back passes against alternating bound patterns
loaded into every SRAM model after initialization, with every SRAM reading every cycle. The SRAM model counts its
reads and the reads whose data differ from the previous one, and the bench fails the run unless every one of the 32
models toggled on at least 90% of its reads after the patterns were loaded. Sign-off takes the activity of this run
for the power and IR analysis at the typical corner.

Each macro is taken at 5 mW at 1.0 GHz, which is an estimate. The kit's Liberty model of the macro already charges
most of it. On the virus workload the instance report of the routed slice gives each macro 3.25 to 3.30 mW from its
Liberty (run route_slice_01): 2.69 mW of internal power, which is the clock energy of 2 x 1.345 pJ a cycle, 0.43 to
0.48 mW on its output nets and 0.13 mW of leakage. The power analysis therefore adds 1.75 mW to each macro, so that
each totals 5.0 to 5.05 mW. The first estimate, 2.8 mW from the Liberty's clock energy and leakage alone, left out
the output nets, and the 2.2 mW added on it brought each macro to 5.45 to 5.50 mW.

The power of the virus workload is built up as the following table shows. The slice figures come from its
sign-off with 1.75 mW added to each macro, on the layout of run route_slice_03, whose instance report gives each
macro 3.26 to 3.31 mW from its Liberty. Figures that rest on the typical-only SRAM model are estimates.

=============================================== ============== ==============================================
Item                                            Power (mW)     Source
=============================================== ============== ==============================================
one SRAM, from its Liberty                      3.26 to 3.31   route_slice_03, instance report
one SRAM, added in the analysis                 1.75           slice limits
one SRAM                                        5.01 to 5.06
four SRAMs                                      20.1
slice logic, clock tree and nets                20.1
one slice                                       40.2           route_slice_03, sign-off
engine's own logic                              5.6            route_engine_03, sign-off
engine with eight slices                        327
engine at 1.25 times the virus                  409
=============================================== ============== ==============================================

7.3 IR-drop shares
------------------

The static drop limit is 3% per rail at 1.25 times the power of the power virus. A static drop scales with the
current, so sign-off computes the drop at the workload's own power against 3% / 1.25 = 2.4% in all. Drops add
across the levels, and the 2.4% is shared between them by where each level's current flows.

The slice is fed over its whole area from the engine's M7 straps. Its own drop is that of its 40.2 mW through its M6
and M5 straps and along its M1 and M2 rails to the next M5 strap. The engine brings all 327 mW, 2.65 W/mm2 over the
slices, from bumps 50 um apart through M9, M8 and M7. A resistive model of the M8 and M9 mesh alone with this bump
map gave 1.55% to 1.91% at the first power estimate (Sunrose-ACL Design Review, finding 13). The slice therefore
gets 0.5% and the engine 1.9%, as the following table shows.

=========== ========== =============================== ==================================================
Level       Share      Power drawn                     Path of the drop
=========== ========== =============================== ==================================================
slice       0.5%       40.2 mW                         M6 pins, M5 straps, M1 and M2 rails
engine      1.9%       327 mW, eight slices included   bumps, M9, M8 and M7 straps to the slice pins
total       2.4%
=========== ========== =============================== ==================================================

At 40.2 mW the slice drops 0.243% on VDD and 0.248% on VSS (sign-off of runs route_slice_06, route_slice_07 and
route_slice_09, the release 1.1 run, with 1.75 mW added to each macro), which leaves 0.25% of its share. The engine
drops 1.090% on VDD and 1.125% on VSS (run route_engine_15), so the worst slice's combined drop at 1.25 times the
virus is 1.72%, against 3%. Before its SRAM column clock buffers were centred on the M5
supply straps, it dropped 0.39% and 0.42% (runs route_slice_03 and route_slice_04). Both levels' measured drops are listed with the integration notes
(Sunrose-ACL Integration Notes, section 5).

8 Timing
========

Sign-off times ``func`` and ``shift`` at the SS and FF corners with 5% on-chip variation on cells and nets and 10%
on the SRAMs, whose Liberty is typical only. The port budgets are 400 ps on ``key_*``, 500 ps on ``res_*`` and
5 ns on ``apb_*`` in ``func``, and 5 ns on every port in ``shift``, counted from the mean clock arrival at the port
registers. Drivers are BUFx2 and loads 5 fF. The SRAM inputs need 50 ps of hold at every corner, which the clock
tree provides by tapping the macro clock pins early. Skew across all slice registers is at most 100 ps in flat
timing. SLVT cells are at most 25% of each level's cells. Flip-flops are RVT. Clock buffers are LVT, which
cuts the slice's insertion delay at SS from about 420 ps to 340 ps and with it the on-chip variation that every
port and shift link must cover in hold.

8.1 Clock trees
---------------

In the slice, the tree builder places the tree of the registers and clock gates with LVT buffers and the wire
figures of M5, on which the tree is routed. The four SRAM clock pins are taken off the clock net before the tree
is built. Each SRAM column then gets a buffer of its own, driven from the tap of the ungated tree whose arrival
lies nearest to 80 ps ahead of the registers' mean, so the SRAM inputs meet their hold in the tree. After the tree
the scan chains are stitched again, leaf by leaf of the tree, so that shift links rarely join registers on
different leaves.

The engine's clock runs on a binary trunk along the spine: from the ``clk`` port to the middle of the spine, then
to two, four and eight taps at equal spacing. Each slice pair hangs on one of the four second-level taps through a
buffer of its own. The top's registers and clock gates hang on the nearest of the eight leaves, each leaf with a
tree of its own. Each leaf is then delayed by buffers until its registers' mean arrival equals that of its slice
pair's clock pins plus the slices' mean register latency, and a pair whose leaves come later than that is delayed
instead. The latency is written by the slice's slow timing-view session.

The pass tags travel from the key queue at the west end to the result merge at the east end. A relay register in
the middle of the spine, placed there before legalizing, splits that 650 um path; the tags are needed only when
the pass returns, 56 cycles later.

8.2 Slice port budgets
----------------------

The slice's port budgets follow from the engine. Each slice input is driven by a spine register of the engine and
each output is taken by a register of the result return stage, with the slice's own input and output registers on
the other side. The engine's side carries the clock-to-output, up to 150 um of repeated spine wire and the skew
between the levels, so it gets 600 ps of the cycle in ``func`` and 5 ns in ``shift``, counted from the mean clock
arrival at the slice's registers. The slice keeps 370 ps after uncertainty for one input buffer and its wire to the
input register, or from its output register to the pin. Drivers are BUFx2 and loads 5 fF, as at the engine's ports.
