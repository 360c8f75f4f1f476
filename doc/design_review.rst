=============
Design review
=============

Before design work started, the plan was reviewed against the requirements. The
review worked concrete cases through it in three passes (ordinary operation,
limits, errors and mode changes, and the budgets) and recomputed its budgets.
Each finding below has a failing case, a severity, the fix now in the
specification and the test or run that covers it. A serious finding needs its
test or run before the unit it concerns is closed. Run names refer to the top
testbench unless the shard testbench is named.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Eight INSERTs to eight shards with statuses read late. Five finish
       within about 120 cycles, the four-entry status queue is full, and
       ``eng_done`` cannot wait, so a status is lost.
     - A command is dispatched only against a status credit (in flight plus
       queued at most four). Each shard's status is held in a top register
       until the queue takes it, one per cycle.
     - ``commands``
   * - DR-2
     - serious
     - DELETE K and INSERT K in consecutive slots to shard 3. ``eng_busy``
       reaches the issue stage about six cycles late, so INSERT K enters a
       busy engine.
     - The top keeps an in-flight bit per shard, set at dispatch and cleared
       when the status is queued. ``eng_busy`` holds off dispatch only during
       the clear after reset.
     - ``commands``, with the key port idle and at line rate
   * - DR-3
     - moderate
     - Shard 2 holds its last response (tag 5, action 0x10) while shard 5
       answers tag 6 with 0x01. The OR gives tag 7 and action 0x11.
     - The top masks each shard's response fields with its ``rsp_valid``
       before the OR.
     - ``shards``, and the mutant draw on the mask
   * - DR-4
     - serious
     - A hot flow is looked up while its own INSERT writes its bucket. Stale
       misses wait up to 24 slots each for a re-probe, the buffer fills and
       ``key_ready`` falls for 9 to 57 slots, against a margin of 6 slots per
       1000 cycles.
     - Non-lookup slots are paid from a token count (one per 24 slots). A
       re-probe takes the next slot and may borrow. The engine stops writing
       while re-probes are pending, which bounds the debt.
     - ``workload`` (at least 952 lookups per 1000 cycles), ``reprobe``, the
       pipeline model
   * - DR-5
     - serious
     - A key waits in every cycle of the peak-load run, so a command placed
       behind waiting keys never leaves the queue and no kickout runs.
     - With a positive token count an engine grant or a command takes the slot
       ahead of a waiting key, rotating. Slots with no acceptable key serve
       this work without a token.
     - ``workload``, INSERTs with kickouts during line-rate traffic
   * - DR-6
     - serious
     - ``rst_n`` low for two ``clk`` cycles is missed by ``hclk`` in about 20%
       of cases. The fabric keeps its write pointer, so old commands run
       again, and ``CMD_GO`` gets OKAY for a few cycles after the core reset.
     - Each side holds its reset indication until the other has seen it, and
       the core also through the clear after reset. The ERROR window is
       defined by the fabric's view, and commands accepted before it read back
       ABORTED.
     - ``core_reset``, ``fabric_reset``, one-cycle and long pulses with an
       access in the first cycle after
   * - DR-7
     - moderate
     - ``hresetn`` pulses during a 16-kickout INSERT A in the hot shard. The
       late status of A enters the new queue under a number that a new command
       reuses.
     - At a fabric reset the core marks every command in flight and drops its
       status. The interface says that such a command may still take effect.
     - ``fabric_reset``, checking that the table holds A
   * - DR-8
     - moderate
     - With a full stash, a new key whose buckets are full fails, although
       one occupant has a free alternate slot.
     - INSERT walks the path read-only and moves entries from the free end
       backwards, new place first. An idle engine drains the stash by the same
       walk.
     - ``stash``, the command and table model
   * - DR-9
     - moderate
     - K sits in the stash and DELETE J frees a slot in K's bucket. INSERT K
       probes only the buckets and writes a second copy.
     - The INSERT probe compares slots and stash and updates in place. DELETE
       clears the entry wherever it is.
     - ``stash``, the command and table model
   * - DR-10
     - serious
     - The hot shard draws at least 32 mW in about 0.019 mm2, and the top
       counts every copy at that power. A 50 um bump mesh fed at one point per
       bump gives about 2.7% at 1.6 W/mm2, against the 1.6% then planned for
       the top.
     - The split is 0.4% in the shard and 2.0% at the top (2.4% at peak, 3.0%
       at 1.25 times). The top uses wide M8 and M9 straps and feeds each bump
       at several points under its pad.
     - sign-off ``ir`` at both levels, the eight-position study
   * - DR-11
     - moderate
     - A VDD and a VSS strap cannot both pass through a bump column's centre,
       so a checkerboard bump centre lies on no strap and is rejected as a
       feed point.
     - The feed points are derived from the bump list as points on the bump's
       own-net strap under its pad.
     - top sign-off ``ir``, fed from the bump list
   * - DR-12
     - moderate
     - ICGx1 drives the 25 fF SRAM clock pin with about 200 ps of transition
       and 170 ps of delay at SS, against the 60 ps slew limit and the 250 ps
       shard budget.
     - The SRAM clock gate is an ICGx4, and the tree builder may add a buffer
       after it. The branch is budgeted inside the shard's 300 ps.
     - shard sign-off ``clocks``, the insertion and skew script
   * - DR-13
     - moderate
     - About 4,400 hold and scan buffers are added after synthesis, while the
       stash range moves only about 4,000 cells, so no stash depth can bring
       the placed shard to 26,000 cells.
     - The stash depth is set against the synthesized count, buffers and ties
       aside, and the placed count is reported beside it. The way channels keep
       room for hold buffers.
     - the first synthesis and placement record in ``runs/``

The review also recomputed and found sound the SRAM area (7,022 um2 per shard),
the 64-bit action word, the latency of 10 cycles, every pipeline stage at SS
with uncertainty and derates (worst about 450 to 520 ps of 775 ps), the spine
hops (under 260 um), the port budgets, the shard edge pins on M5, the spine
tracks, the 3:2 outline with 12 um channels, the split of the 600 ps insertion,
the SLVT share, the 256-cycle clear after reset, the wildcard accept rule and
the re-probe queue. The pin count was 226 then, and ``reprobe_req`` brings it
to 227.

Second review
=============

The changes made after the first review were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - serious
     - A walk runs into a cycle of slots, each victim's alternate bucket
       holding the next, and returns to a slot already on its path. On the way
       back that slot is moved twice, and an entry lands in a bucket that is
       not one of its own, so its flow is lost.
     - The walk never picks a slot already on its path. It takes the other
       slot of the bucket, and if both are on the path it ends as if it had
       found no free slot.
     - the reference model, ``stash`` of both testbenches
   * - DR-15
     - serious
     - ``rst_n`` alone while packets are between parser and classifier. The
       classifier still delivers wildcard results for packets from before the
       reset, and the top pairs them with the first new keys.
     - None in the block, which cannot tell old results from new. The
       interface requires the parser, classifier and action engine to discard
       every packet in flight before ``key_ready`` rises.
     - ``core_reset``
   * - DR-16
     - serious
     - One request bit from a shard carried both a pending re-probe and a
       waiting engine step. Treated as a re-probe, engine steps take slots
       ahead of keys without tokens and the lookup rate falls. Treated as an
       engine step, re-probes wait up to 24 slots and the buffer fills as in
       DR-4. The level also falls several cycles late, so extra grants go out.
     - A separate ``reprobe_req`` output. The top grants it the next slot and
       pays ``eng_slot_req`` from tokens. After a grant it ignores that shard's
       requests for the round trip, one grant per request seen.
     - ``reprobe``, ``workload``

DR-14 does not occur for every revisit. A bucket visited twice in different
slots is safe, because its word is read again before each write. The loss needs
the same slot twice, which the path rule excludes.

DR-15 is a rule on the neighbours. The ``core_reset`` run must model a parser
and classifier that follow it, and check that no result after the reset carries
a wildcard action from before it.

Review of the reset sequence
============================

The fabric reset sequence in the interface was read edge by edge against the
rule that no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - serious
     - A master leaves reset with ``hresetn`` and writes ``CMD_KEY0``, then
       ``CMD_GO``, in the first cycles after it rises. The synchronized reset
       still holds the slave at edges n + 1 and n + 2, so both end with OKAY
       and the ``CMD_GO`` is dropped. With a one-cycle pulse, a ``CMD_GO`` at
       edge 2 is lost the same way, because its wait state meets edge 3. A
       rule that the master waits until edge n + 3 does not cure it.
     - The AHB port samples ``hresetn`` itself. A transfer whose address phase
       comes while ``hresetn`` or its previous sample is low, or while the
       slave is in reset, is parked with ``hreadyout`` low and replayed from
       the held address phase at edge n + 3. A parked transfer whose address
       phase saw ``hresetn`` low is dropped, and ``hreadyout`` is high after
       every edge that samples ``hresetn`` low.
     - ``fabric_reset_transfer`` (writes, ``CMD_INFO`` reads and ``CMD_GO``
       at edge n + 1 of one-cycle and long pulses), ``fabric_reset``,
       ``xcheck``

DR-17 adds paths from ``hresetn`` that do not go through ``flc_sync``. One
flop samples the pin, and ``hreadyout`` takes it directly. Its rise comes on an
``hclk`` edge and is timed like any input. Its fall is asynchronous, so the
sampling flop can go metastable, and it feeds only flops that the rest of the
slave reads one edge later.

Review of the key and wildcard input registers
==============================================

Trial T7b timed the top after its clock tree and missed ``clk`` by up to
90.9 ps on paths from ``key_valid`` and ``wc_valid``. Both arrive late in the
cycle, and each reached tens of flops through the issue arbiter or the
wildcard count, one of them across the die. One of the three spare latency
stages went to a key input register, and the wildcard accept was moved into a
register of its own (DR-18). The changed plan was then reviewed against the
requirements alone, without the RTL, which gave DR-19 to DR-21.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - serious
     - ``key_valid`` selects the slot's owner, so it reached the token count,
       the grant, the command dispatch and the command sequence numbers in one
       cycle. ``wc_valid`` enters at the north end of a channel and reached
       the wildcard count, pointer and ``wc_ready`` at the east end. After the
       tree of trial T7b these paths missed by 60 to 91 ps, with placement
       parasitics.
     - A two-entry key input register at edge 0, whose data flops load while
       an entry is free, so that ``key_valid`` reaches only its valid bits,
       pointer and ``key_ready``. The issue stage works from its flops, and the
       latency is 11 cycles. The wildcard transfer is registered, the count and
       pointer follow one edge later, and the late transfer only selects the
       next ``wc_ready``.
     - ``latency``, ``workload``, every run, the top's routed timing
   * - DR-19
     - serious
     - A key enters the input register just before three reserved slots (three
       re-probes, or four tokens spent on grants and commands). It issues at
       edge 4 and its result comes at edge 14, over the limit of 13. Before,
       ``key_ready`` was low in a reserved slot, so the wait fell before the
       acceptance.
     - A key that has waited two slots is due and takes the next slot ahead of
       any reserved work. A re-probe is delayed by two slots at most and is
       still never stale.
     - ``commands``, whose last phase makes keys wait two slots, and
       ``reprobe``
   * - DR-20
     - serious
     - ``res_ready`` is held low and the buffer is full, while key K waits in
       the input register. Software inserts K. The command takes a slot that
       no key can use, completes and returns its status. When ``res_ready``
       rises, K issues and gets the new result, although it was accepted
       before the ``CMD_GO`` transfer ended.
     - ``key_ready`` is high only when the buffer has a free entry for every
       key in the input register and one more, so a key there never waits for
       the buffer. With the wait bounded by DR-19, a key accepted before the
       transfer ends issues by its third edge, and a command is dispatched no
       earlier than the fifth ``clk`` edge after the transfer ends (two
       synchronizer edges, the queue head, the candidate and the issue
       register).
     - ``commands``, ``backpressure``
   * - DR-21
     - moderate
     - The owed count lags the registered wildcard transfer by one edge. If the
       registered transfer is left out of the next ``wc_ready``, one owed entry
       and a transfer leave ``wc_ready`` high for a cycle with nothing owed, and
       a result for a key still in the input register is paired with the wrong
       packet. If the value is too cautious, ``wc_ready`` falls every other
       cycle and the rate goal fails.
     - The specification gives the count and the select: the count, plus the
       registered allocation, less the registered transfer, above one after a
       transfer and above zero without one.
     - ``workload``, ``latency``

The review also found the outstanding count, the reset of the new registers
and several statements of the specification stale, and those were corrected.
It found the lookup rate, back-pressure on the result port, the handshake
rules, the test mode and the renumbered edges sound. The fixes of DR-19 to
DR-21 were not put to a second review. The first form of the DR-19 fix passed
the due rule through a flop of its own ahead of the issue stage's ready flop,
so a key that had waited behind the head was taken at its fourth edge (latency
14). The ``commands`` run found it once it made keys wait two slots, and the
rule now feeds the ready flop directly.

Sign-off's gate simulation from all ones
========================================

Sign-off simulates every bench run on the netlists from three random starts and
from all ones. On the release build of T12 every run from all ones failed at the
same check, and so did the RTL bench from all ones.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-22
     - moderate
     - The slave powers up with ``parked`` set and a held transfer marked bad.
       The reset bridge acts from edge 3, so at edge 2 the held transfer is
       replayed and its ERROR response runs on after edge 3. The bench sees
       ``hreadyout`` 1 and ``hresp`` 1 three edges after ``hresetn`` fell,
       where the interface allows only OKAY. DR-17 brought the replay in.
     - ``hresp`` is 0 after every edge that samples ``hresetn`` low, as
       ``hreadyout`` is 1. The interface no longer lets an ERROR begun at
       edge 2 take its second cycle after edge 3.
     - sign-off's gate simulation from all ones, every run

Review of the hit statistics
============================

The hit statistics of release 1.1 change the architecture, so the changed
specification was reviewed in the same way before their RTL was written, by a
reviewer who had only the requirements and the specification. The review
worked each reset alone and both together through the snapshot handshake edge
by edge, with an extra edge at each synchronizer. Run names refer to the
patched top testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-23
     - serious
     - A one-cycle ``rst_n`` just after a copy. The core reset clears
       ``acknowledge`` while the synchronized request is still 1, so the core
       copies again (zeros) when its logic leaves reset, ``STATS_SNAP[0]``
       rises again without a write, and a shadow read already granted OKAY
       can meet the second copy.
     - ``acknowledge`` is not reset by the core reset. It falls only with the
       synchronized request or on the fabric's reset indication, and the core
       reset only blocks the copy. A copy made before the reset stays final.
     - ``core_reset``: ``rst_n`` just after a copy and before one, one cycle
       and long
   * - DR-24
     - moderate
     - ``hresetn`` during the clear after a core reset, with a copy just made.
       The slave served statistics accesses at once because it saw the core
       in reset, while the synchronized acknowledge was still 1 and a late
       copy could still land, so ``STATS_SNAP[0]`` read 1 after the reset and
       a shadow read could meet the copy.
     - While the fabric waits for the reset handshake and sees the core in
       reset, every ``STATS_SNAP`` and shadow access gets ERROR. Out of that
       case they wait for the handshake as before.
     - ``fabric_reset``: ``hresetn`` during the clear after ``rst_n`` with a
       snapshot pending
   * - DR-25
     - moderate
     - A long ``rst_n`` with a pending snapshot and a one-cycle ``hresetn``
       inside it. The core-reset rule said the snapshot completes, the
       fabric-reset rule that it is dropped.
     - A fabric reset drops a pending snapshot whatever the core's state, and
       the core-reset rule holds only while ``hresetn`` stays high. The
       interface gives both orders and both resets together.
     - ``core_reset``: ``hresetn`` inside a long ``rst_n`` with a snapshot
       pending
   * - DR-26
     - minor
     - A ``STATS_SNAP`` write held at edge n + 1 of a one-cycle ``hresetn``. One
       rule ended it at edge n + 4, the other made it wait for the handshake.
     - The held-transfer rule names the statistics accesses beside ``CMD_GO``
       and ``CMD_INFO``.
     - ``fabric_reset_transfer``
   * - DR-27
     - moderate
     - No run checked the statistics, and a counter's high word changes only
       after 2^32 transfers, 3.4 s of traffic, which no simulation reaches.
     - Every run that moves results takes a snapshot at its end and checks it
       against the testbench's counts of one edge in the snapshot's window,
       the longer runs also in mid-traffic. The interface states that reads
       after a finished snapshot are stable. No test-only preset was added,
       since it would add logic to the ECO, so the high counter bits are
       reached by no run and their mutants can survive.
     - every run that moves results; ``ahb`` for the register map and errors

Response after a short fabric reset
===================================

A directed case of a one-cycle ``hresetn`` pulse during a ``CMD_GO`` wait
state, worked through the RTL of release 1.0 edge by edge, showed that the
forced OKAY of DR-22 covered the outputs but not the response state behind
them.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-28
     - moderate
     - A ``CMD_GO`` with opcode 0 is in its wait state when a one-cycle
       ``hresetn`` pulse comes. It ends with the forced OKAY at edge 2, but
       the response state has moved to the first ERROR cycle at edge 1, so an
       IDLE at edge 2 ends with ERROR at edge 3. The same happens after any
       transfer that gets ERROR at edge 1, for pulses of one or two cycles,
       and a ``CMD_INFO`` read waiting for the handshake gives the IDLE after
       a second pulse a wait state. A transfer instead of the IDLE is held
       and hides the fault.
     - The edge after each edge that samples ``hresetn`` low treats the
       response state as idle, so the next data phase starts clean. The held
       transfers are served as before.
     - ``fabric_reset_transfer``, and the bus monitor in every run
