.. ============================================================================
.. interface.rst  Ports, registers and outcomes of acl_engine
.. ============================================================================

=================================
Sunrose-ACL Engine Interface
=================================

The engine classifies five-tuple keys against 2,048 range rules. Keys enter on a valid/ready stream, results leave
on a second valid/ready stream in key order, and rules are written over APB. This document gives everything that is
seen at the ports and registers, and the outcome wherever requests meet on one resource. All figures are for
``KEYS_PER_PASS`` = 3, the value of this build, unless a formula is given.

1 Ports
=======

The engine has the ports listed in the following table. A transfer on a valid/ready stream takes place at a rising
``clk`` edge at which both valid and ready are 1.

===================== ===== ===== ======= ===========================================================
Port                  Dir   Width Clock   Function
===================== ===== ===== ======= ===========================================================
``clk``               in    1             main clock, 1.0 GHz
``rst_n``             in    1     async   main-domain reset, active low
``key_valid``         in    1     clk     key offered
``key_ready``         out   1     clk     key accepted when both are 1
``key_data``          in    104   clk     key fields, layout in section 2
``key_tag``           in    16    clk     opaque tag, returned with the result
``res_valid``         out   1     clk     result offered
``res_ready``         in    1     clk     result taken when both are 1
``res_tag``           out   16    clk     tag of the key
``res_hit``           out   1     clk     1 when some rule matched
``res_index``         out   11    clk     global index of the matching rule with the highest priority, 0 without a hit
``pclk``              in    1             APB clock, any frequency from 50 to 100 MHz, asynchronous to ``clk``
``presetn``           in    1     async   APB-domain reset, active low
``apb_paddr``         in    12    pclk    byte address; bits [1:0] are ignored
``apb_psel``          in    1     pclk    select
``apb_penable``       in    1     pclk    access phase
``apb_pwrite``        in    1     pclk    1 for a write
``apb_pwdata``        in    32    pclk    write data
``apb_prdata``        out   32    pclk    read data
``apb_pready``        out   1     pclk    transfer complete
``apb_pslverr``       out   1     pclk    transfer refused
``scan_en``           in    1     static  scan shift enable, 0 in functional operation
``test_mode``         in    1     static  test mode, 0 in functional operation
``scan_in``           in    19    chain   scan chain inputs
``scan_out``          out   19    chain   scan chain outputs
===================== ===== ===== ======= ===========================================================

Scan chain ``2s + c`` (``s`` = 0 to 7, ``c`` = 0 or 1) runs through slice ``s``. Chains 16 and 17 hold the
engine's own ``clk`` registers and chain 18 its ``pclk`` registers. Every chain has one clock. Outputs change only
after a rising edge of their own clock, and no input reaches an output without passing a register.

2 Keys, rules and matching
==========================

A key and each bound of a rule use the field layout in the following table.

=========== ========== =====
Field       Bits       Width
=========== ========== =====
src addr    [103:72]   32
dst addr    [71:40]    32
src port    [39:24]    16
dst port    [23:8]     16
protocol    [7:0]      8
=========== ========== =====

A rule has a lower and an upper bound for each field. A key matches a rule when every field of the key lies within
the rule's bounds, both inclusive. A rule whose lower bound exceeds its upper bound in any field matches no key and
is called empty. A lower rule index has higher priority. The result of a key is the lowest index of a matching rule
with ``res_hit`` = 1, or ``res_hit`` = 0 and ``res_index`` = 0 when no rule matches. ``res_tag`` returns the
``key_tag`` of the key. Results leave in the order in which their keys were accepted, one result for each key.

After ``rst_n`` is released every rule is empty.

3 Lookup stream
===============

3.1 Normal operation
--------------------

Accepted keys wait in a key queue of 8 entries. A pass starts when a key waits and no pass or rule write is
running, and takes up to 3 keys from the queue, so the first pass of a burst usually carries one key and a pass may
carry one or two keys at any time. A pass takes 56 cycles and passes run back to back, so the sustained rate is 3
keys in 56 cycles (53.6 million lookups per second). All keys of one pass see the same rule table.

Without contention a key's result is presented 68 cycles after the key is accepted: ``res_valid`` is first 1 in the
cycle that begins 68 rising edges after the accepting edge.

3.2 Backpressure
----------------

``key_ready`` is 0 while the key queue is full, while the main domain is in reset, and until initialization has
ended after a reset. The result queue holds 8 results, and the output register that drives ``res_*`` holds one more.
A pass starts only when the result queue has room for every result of the passes already in flight and of the new
pass, so no result is ever dropped while ``res_ready`` is 0. With ``res_ready`` held at 0, the result queue fills,
passes stop, the key queue fills and ``key_ready`` falls. Since a pass needs room for all of its keys, the stall
comes with 18 - ``KEYS_PER_PASS`` to 17 keys accepted and not yet taken, 17 being 8 in the key queue, 8 in the
result queue and 1 in the output register.
When ``res_ready`` returns to 1, results continue in order, with none lost or repeated.

``res_valid``, once 1, stays 1 with ``res_tag``, ``res_hit`` and ``res_index`` unchanged until the result is taken,
unless ``rst_n`` intervenes.

4 APB registers
===============

4.1 Protocol
------------

The APB completer follows the usual two-phase protocol. A transfer begins with a setup phase (``apb_psel`` = 1,
``apb_penable`` = 0) and completes in the access phase at the first ``pclk`` edge with ``apb_penable`` = 1 and
``apb_pready`` = 1. Out of reset ``apb_pready`` is 1 in every access phase, so transfers have no wait states.
``apb_prdata`` and ``apb_pslverr`` are valid in the access phase. A refused write has no effect and completes with
``apb_pslverr`` = 1. A read of an unmapped address returns 0 with ``apb_pslverr`` = 1, and a write to one is
refused.

4.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses in ``apb_paddr``.

====== =============== ====== =========== ==============================================================================
Offset Name            Access Reset       Contents
====== =============== ====== =========== ==============================================================================
0x00   RULE_INDEX      RW     none        [10:0] global index of the rule to write; [31:11] read 0
0x04   LOWER_SRC_ADDR  RW     none        [31:0] lower bound of src addr
0x08   LOWER_DST_ADDR  RW     none        [31:0] lower bound of dst addr
0x0C   LOWER_PORTS     RW     none        [31:16] lower bound of src port, [15:0] lower bound of dst port
0x10   LOWER_PROTOCOL  RW     none        [7:0] lower bound of protocol; [31:8] read 0
0x14   UPPER_SRC_ADDR  RW     none        [31:0] upper bound of src addr
0x18   UPPER_DST_ADDR  RW     none        [31:0] upper bound of dst addr
0x1C   UPPER_PORTS     RW     none        [31:16] upper bound of src port, [15:0] upper bound of dst port
0x20   UPPER_PROTOCOL  RW     none        [7:0] upper bound of protocol; [31:8] read 0
0x24   COMMIT          WO     0           write with bit 0 = 1 to commit the staged rule; reads 0
0x28   STATUS          RO/W1C see below   [3:0] see below; [31:4] read 0
0x2C   CONFIG          RO     const       [3:0] keys per pass (3), [7:4] read 0, [15:8] slices (8), [31:16] rules (2048)
0x30   LOCK            RO/W1S 0           [0] LOCKED, see section 4.5; [31:1] read 0
====== =============== ====== =========== ==============================================================================

LOCK was added by ECO 1 in release 1.2. Section 4.6 gives the unmapped offsets.

Registers 0x00 to 0x20 are the staging registers. They have no reset, so software writes all nine before a commit.
``presetn`` leaves them unchanged.

The STATUS bits are given in the following table.

==== ============= ======= ======================== ==============================================================
Bit  Name          Access  Reset                    Meaning
==== ============= ======= ======================== ==============================================================
0    PENDING       RO      0                        a commit has been accepted and its write has not yet completed
1    BUSY          RO      not reset by ``presetn`` the main domain holds a copied write that has not yet completed and
                                                    been acknowledged
2    ENGINE_READY  RO      not reset by ``presetn`` the main domain is out of reset and initialized
3    CANCELLED     W1C     0                        sticky: a pending commit was cancelled by ``rst_n``
==== ============= ======= ======================== ==============================================================

BUSY and ENGINE_READY are synchronized from ``clk`` and lag it by up to three ``pclk`` cycles.

4.3 Rule writes
---------------

Software writes RULE_INDEX and the eight bound words and then writes COMMIT. The commit sets PENDING and is carried
to the main domain by a four-phase request and acknowledge handshake. The main domain copies the staging registers
into its own write register when it sees the request, provided that register is free and initialization has ended.
The write waits until the running pass has finished. It then starts when the key queue is empty, when 12 passes have
run since the previous write (or since ``rst_n``), or when no pass is running and none can start because the result
queue has no room. The write goes to the slice that holds the rule and takes about 115 cycles, during which no pass
starts. When it has completed, the main domain acknowledges, and PENDING clears once the handshake has returned to
idle. PENDING clears only after BUSY reads 0.

While PENDING is 1, writes to the staging registers are refused. A write to COMMIT is refused while PENDING or BUSY is
1 or ENGINE_READY is 0. Section 4.6 gives every refusal, the lock's among them.

Two commits are performed in the order in which they were accepted. During a table load at full APB speed under
full-rate keys, at least 36 keys are looked up in every 793 cycles (45.4 million lookups per second), since a write
waits for 12 passes after the previous one.

4.4 Which keys see a new rule
-----------------------------

A rule write takes effect between two passes. Every key whose pass starts after the write has completed sees the new
rule, and every key whose pass started before sees the old one. In key order there is therefore one point at which
the table changes, and all keys of a pass lie on one side of it. Every key accepted after STATUS has been read with
PENDING = 0 following the commit sees the new rule. If ``presetn`` has been asserted since the commit, this holds
once STATUS reads BUSY = 0. A key accepted before the commit may see either, because a write
that follows 12 passes can overtake keys waiting in the key queue.

4.5 Rule-table lock
-------------------

The rule-table lock was added by ECO 1 in release 1.2. It lets software close the rule table after boot, so that no
later APB write can change a rule until ``presetn`` is asserted.

A write to LOCK with bit 0 = 1 sets LOCKED at the ``pclk`` edge at which the write completes. A write with bit 0 = 0
has no effect and completes without error, and so does a write with bit 0 = 1 while LOCKED is already 1. Only
``presetn`` clears LOCKED, as section 5.3 states.

While LOCKED is 1, the writes that section 4.6 lists are refused, whatever their data. Reads, writes to STATUS
(including the clearing of CANCELLED), writes to CONFIG and writes to LOCK are not affected. A LOCK write and the
following transfer never overlap on the bus, so the transfer that follows the completing LOCK write is the first to
see LOCKED = 1.

A commit accepted before LOCKED is set is not affected. It is carried to the main domain and performed, and PENDING
clears when its handshake has returned to idle, as in section 4.3. The rule it writes is therefore part of the
locked table.

4.6 Refused writes
------------------

The conditions under which a write is refused are given for each offset in the following table. A write to a mapped
register is refused when any condition of its row holds. The conditions are alternatives of equal rank, so none
takes precedence, and a refused write completes with ``apb_pslverr`` = 1 and changes no register whichever
condition refused it. The LOCKED conditions were added by ECO 1 in release 1.2, and the others are unchanged.

============= ========= =======================================================================================
Offset        Register  Write refused while
============= ========= =======================================================================================
0x00 to 0x20  staging   PENDING = 1, or LOCKED = 1
0x24          COMMIT    PENDING = 1, BUSY = 1, ENGINE_READY = 0, or LOCKED = 1
0x28          STATUS    never
0x2C          CONFIG    never (the write has no effect)
0x30          LOCK      never
0x34 to 0xFFC unmapped  always
============= ========= =======================================================================================

No read of a mapped register is refused.

5 Resets
========

5.1 Reset timing
----------------

Each reset is asserted asynchronously into a synchronizer of its own domain, whose output passes two further
flip-flops. The second of them resets the domain's registers, and the first resets the registers that drive the
handshake outputs, so both edges of the internal reset are synchronous to the domain's clock and every handshake
output comes straight from a flip-flop. The internal reset takes effect at the second rising edge of
the domain's clock after the reset input falls, and ends at the fourth rising edge after the reset input rises. A
reset pulse must be at least two cycles of its domain's clock long.

5.2 ``rst_n`` alone
-------------------

From the edge at which the internal reset takes effect, ``key_ready`` and ``res_valid`` are 0. The key queue, the
passes in flight, the result queue and any write held in the main domain are cleared. Every key accepted before
``rst_n`` rises gets no result, and results not taken by the edge at which the reset takes effect are lost. A
result taken at or before that edge is the correct result of its key.

After the internal reset ends, every slice writes the empty rule into every row of its memories (64 cycles), and
``key_ready`` rises once all slices have finished, at the 73rd rising ``clk`` edge after ``rst_n`` rises. A key
offered in the first cycle after ``rst_n`` rises waits until ``key_ready`` is 1 and is then looked up against the
empty table.

The main domain ignores write requests until initialization has ended and the request has been seen idle. A commit
that is pending on the APB side when ``rst_n`` is asserted is cancelled there: PENDING clears and CANCELLED is set
one ``pclk`` cycle after STATUS first shows ENGINE_READY = 0. This holds at every point of the handshake, including
a write already copied or already performed, except where the handshake has already returned to idle before
ENGINE_READY is seen at 0. So CANCELLED is set when a commit is still pending as ENGINE_READY is seen at 0, PENDING
is 0 afterwards in every case, and the table is empty after ``rst_n`` whatever was in flight. The staging registers
keep their contents, and a new commit is accepted once ENGINE_READY is 1 again.

``rst_n`` leaves LOCKED unchanged. An APB access in the first cycle after ``rst_n`` rises therefore reads LOCK as it
was, and the refusals of section 4.6 still apply. A table emptied by ``rst_n`` while LOCKED is 1 stays empty, and
every key misses, until ``presetn`` is asserted.

5.3 ``presetn`` alone
---------------------

From the ``pclk`` edge at which the internal reset takes effect until it ends, ``apb_pready`` is 0. A transfer that
is in its access phase then is extended with wait states and completes after the reset has ended, acting on the
reset state. A transfer in the first cycle after ``presetn`` rises is treated in the same way.

``presetn`` clears COMMIT, PENDING, CANCELLED, LOCKED and the request, but not the staging registers. A commit that
the main domain has already copied completes normally. A commit that the main domain has not seen is dropped. A
COMMIT that completes at the first or second ``pclk`` edge after ``presetn`` falls is performed. After ``presetn``
commits are refused while BUSY is 1, so a copied write can never be overwritten or acknowledged as a later one.
Lookups continue unaffected by ``presetn``.

LOCKED is cleared by the same internal reset as PENDING and CANCELLED (section 5.1). A LOCK write that completes at
the first or second rising ``pclk`` edge after ``presetn`` falls is therefore undone. A LOCK write that is extended
across the reset, or made in the first cycle after ``presetn`` rises, completes at the fifth edge after the rise and
sets LOCKED there. Any other access in that first cycle acts on the reset state: a read of LOCK returns 0, a write to
the staging registers is accepted, and a write to COMMIT is accepted unless BUSY is 1 or ENGINE_READY is 0.

6 Initial state and configuration
=================================

``scan_en`` and ``test_mode`` are 0 in functional operation. The configuration is fixed at build time by
``KEYS_PER_PASS`` (3), which CONFIG reports.
