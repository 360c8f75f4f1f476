========================
Jhelum-FLC specification
========================

Design
======

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC. It holds the
8,192 hottest flows in front of the DRAM flow table, and the chip has one
instance. For every packet the parser sends a 128-bit flow key, and the block
returns a 24-bit action with a 2-bit source code, in packet order. The exact
result comes from a cuckoo hash table inside the block and is merged with the
result of the wildcard classifier. Software inserts and deletes flows through a
32-bit AHB-Lite port on the fabric clock. The process is ASAP7 and the core
clock is 1.25 GHz at SS, 0.63 V, 100 C.

The table is split into eight identical shards, ``u_shard0`` to ``u_shard7`` of
the hardened partition ``flc_shard``. A shard is a cuckoo table of 2 ways x 256
buckets x 2 slots with a flop stash of ``STASH_DEPTH`` entries (12, within the
allowed 4 to 12). The top, ``jhelum_flc``, hashes each key with two fixed H3
functions. ``H3_0`` gives 11 bits, of which bits 10:8 select the shard and bits
7:0 the way-0 bucket, and ``H3_1`` gives the way-1 bucket. Output bit j of an
H3 function is the parity of the key ANDed with mask j. Both buckets of a key
lie in the same shard, which lets a shard relocate entries without the top.

The masks are constants in ``flc_h3_pkg``, written by ``scripts/gen_h3.py``
from the seed 0x4A484C4D. Row i of each matrix belongs to key bit i. ``H3_0``
takes 128 draws of ``getrandbits(11)`` from Python's
``random.Random(0x4A484C4D)``, for key bits 0 to 127, and ``H3_1`` the next 128
draws of ``getrandbits(8)``. Mask j is bit j of every row. We keep them fixed
because each shard needs the bucket functions again to move victims, and eight
copies of a programmable 128 x 16 bucket matrix would cost about 16,000 flops.

A lookup flows through the block as follows:

* The key input register at the west end of the spine accepts the key. The
  issue stage next to it takes the key into the key register and allocates its
  entry in the 32-entry result buffer. The entry index is the tag.
* The key is hashed, and the request register at the spine centre broadcasts it
  to all eight shards. Only the selected shard sees ``req_valid``.
* The shard reads both buckets, compares the four slots and the stash, and
  returns a response carrying the tag.
* The top ORs the eight response buses, and the merger writes the exact result
  into the buffer entry named by the tag.
* Wildcard results arrive in packet order and fill the oldest entry that has
  none.
* The head entry leaves on the result port once both results are present.

Pipeline
========

Edges are numbered from the rising ``clk`` edge that accepts the key (edge 0).
Each edge in the table loads the register named. A key waits in the input
register while the issue stage serves a reserved slot, and every later edge
moves by that wait.

====  ==================  ====================================================
Edge  Place               Register
====  ==================  ====================================================
0     top, west end       key input register (two entries)
1     top, west end       key register, tag allocated (issue)
2     top, west end       hash register (``H3_0``, ``H3_1``)
3     top, spine centre   request register, drives ``req_*`` of all shards
4     shard S0            request registers at the shard edge
5     shard S1            all six SRAMs sample the read, stash compare result
6     shard S2            read data (4 x 128 key bits, 2 x 64 action bits)
7     shard S3            response register, or a re-probe queue entry
8     top, spine centre   return register (masked OR of eight responses)
9     top, east end       merger input register
10    top, east end       result buffer write
11    top, east end       result output register, ``res_valid``
====  ==================  ====================================================

Between edges 4 and 5 the shard selects the SRAM address, enables and write
data for the lookup, a re-probe or the engine. In the same cycle it compares
the S0 key with the stash flops and registers the hit, index and action at
edge 5. The stash compare and the SRAM read therefore see the same table, with
all engine changes made at edges up to 4. The engine cannot write an SRAM at
edge 5, because the lookup holds all six memories in that cycle.

Between edges 6 and 7 the shard makes the four slot compares (valid bit and
equal key), selects the action and runs the stale check. The priority is way 0
slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1, then the stash. A key has at
most one copy except for a few cycles during a move or a stash drain, and both
copies then carry the same action. The slot compares take exactly one cycle
from registered read data, as the requirements fix.

The latency is 11 cycles, counted from the edge that accepts the key to the
edge after which ``res_valid`` presents its result, with the wildcard result
waiting and no re-probe. The limit is 13. Of the three stages that the limit
left, one went to the key input register at edge 0, because the late
``key_valid`` could not reach the issue logic in one cycle (see the design
review); two remain for timing closure. Each issue slot carries one operation to one shard and all
shards have the same fixed latency. At most one response is therefore on the
return bus in a cycle, and the return path is a plain OR. The top masks each
shard's response fields with its ``rsp_valid`` before the OR, because a
response register that holds its last value would corrupt the response of the
next shard.

Re-probe window
---------------

A lookup is stale if the engine writes one of its two buckets, or changes the
stash, at edge 6 or edge 7 of its timeline, that is after its read and up to
its compare. A stale lookup that hits is answered as usual. A stale lookup that
misses is not answered. It is written into the re-probe queue at edge 7 instead
of the response register.

Issue slots and throughput
==========================

The line rate fixes the lookup rate. A minimum Ethernet frame occupies 84 bytes
(672 bits) on the wire, and 800 Gb/s of minimum frames needs::

    800 Gb/s / 672 bit        = 1.19 G lookups/s
    1.19 G/s / 1.25 G cycle/s = 0.952 lookups per cycle

This is 952 lookups per 1000 cycles. The remaining slots carry commands, engine
steps and re-probes.

The issue stage sends one operation per slot at edge 1. A slot that carries no
parser key is a non-lookup slot. The issue stage takes a key from the head of
the key input register only when its own ready flop is high, and the arbiter
reserves a slot by holding that flop low in that cycle. The key then waits in
the input register, for two slots at most. A key that has waited two slots is
due and takes the next slot ahead of any reserved work, which moves to the slot
after it. The latency from the port is therefore 11 to 13 cycles.

``key_ready`` at the port is a flop output. It is high when an entry of the
input register will be free at the next edge even if the issue stage takes no
key then, and when the result buffer will still have a free entry for every key
in the input register and one more. A key in the input register thus never
waits for a buffer entry, and at most 32 keys are accepted and not yet in the
output register. A token
count gains one token every 24 slots. It saturates at 4 and does not go below
-4. The slot goes to the first of:

1. a re-probe, when a shard raises ``reprobe_req``. It takes the next slot
   ahead of any key and may borrow tokens.
2. an engine grant (``eng_slot_req``) or an AHB command dispatch, when the
   count is positive. These rotate between the shards and the command queue,
   and each costs one token.
3. a waiting key.

A slot in which no key can be taken (the input register empty, or the buffer
full) serves non-lookup work without a token.

``key_valid`` arrives late in the cycle at the west edge. It reaches only the
valid bits and write pointer of the two-entry input register and the last gate
of the ``key_ready`` flop. An entry's 128 data flops load ``key_data`` at every
edge while the entry is free, so the key bus meets no late enable. The issue
stage works from the input register's flops. The issue register's key, action
and op select on the taken key alone. In a slot that carries neither a key nor
a command they hold the command's fields, which nothing reads without a valid.

A due key delays a re-probe by at most two slots. The re-probe is still never
stale, because the engine makes no write while the queue holds an entry.

With a key always waiting, each slot taken ahead of a key costs a token and
tokens arrive once per 24 slots. Over a long run at least 23/24 of the slots
carry lookups (958 per 1000 cycles), and any W consecutive slots carry at least
23W/24 - 8. Against the 952 needed that is a margin of 6 slots per 1000 cycles.
In a hot shard each engine step needs a paid grant. The re-probes that one
engine write can cause (at most four, the queue depth) are borrowed and must be
repaid before the next grant, which keeps the debt within the floor. The
workload run measures the rate.

A grant (``req_grant``) gives one shard one slot, for a re-probe or for one
SRAM step of its engine. Inside the shard the re-probe queue head takes the
grant first. A shard also uses, without a grant, any cycle in which S0 holds no
request for it, but only for engine steps. A re-probe produces a response and
needs a real slot on the return bus. The level requests ``reprobe_req`` and
``eng_slot_req`` fall several cycles after the grant that serves them. After
granting shard s, the top ignores both requests of s for the round trip of the
grant and sends one grant per request seen.

A command slot carries the command to the shard that ``H3_0[10:8]`` of its key
selects. That slot also performs the probe read of both buckets and the stash
at S1, and the probe needs no grant.

Memories and the action word
============================

Each way of a shard has three SRAMs, six per shard and 48 in all. They are
reached only through their wrappers.

===================  ================  =======================================
Wrapper              Macro             Content, addressed by bucket
===================  ================  =======================================
``flc_sram_key``     fakeram_256x128   key of slot 0 (one per way)
``flc_sram_key``     fakeram_256x128   key of slot 1 (one per way)
``flc_sram_action``  fakeram_256x64    action word of the bucket (one per way)
===================  ================  =======================================

The action word holds both slots' actions and valid bits and the bucket's
version.

=======  ============  ==========================================
Bits     Field         Meaning
=======  ============  ==========================================
63:50    version       incremented on every write of the bucket
49       valid1        slot 1 holds an entry
48:25    action1       action of slot 1
24       valid0        slot 0 holds an entry
23:0     action0       action of slot 0
=======  ============  ==========================================

The macros are single port. Read data appears after the edge that samples
``ce`` and holds until the next access. In a write cycle the read data is the
old word. Because the fakeram has no write mask, a write of a bucket writes the
whole action word, built from read data of the same bucket. The version is 14
bits wide and wraps. The key SRAMs are never cleared, because a slot counts
only while its valid bit is set.

A bucket's version changes exactly when the engine writes the bucket. A lookup
in flight therefore needs no second read of the version to see that its bucket
changed: the shard compares the engine's write addresses of the two edges after
the lookup's read with the lookup's buckets, which gives the same answer one
cycle sooner. No logic reads the version back, so it is visible only in the
SRAM contents (for a memory dump or a later software read path).

The fakeram simulation model of the kit ORs a write into the old word, and the
testbenches use plain-write models in ``tb/models`` instead.

A stash entry is a key, an action and a valid bit in flops.

Insert engine and walk
======================

Each shard has one insert engine. It is the only writer of the table and stash,
and it runs one command at a time. It uses an SRAM cycle when S0 holds no
request for its shard, or when S0 holds a grant and the re-probe queue is
empty. It does not write in a cycle that a lookup uses. Each write of a bucket
is a read-modify-write of the action word and increments the version.

INSERT of key N with action A goes through these steps:

1. The probe of the command slot compares both buckets and the stash. If N is
   in a slot, the action word is rewritten with A (status UPDATED). If N is in
   the stash, the stash action is replaced (UPDATED). A key thus never gets a
   second copy.
2. Otherwise a free slot in either bucket takes N, in the order way 0 slot 0,
   way 0 slot 1, way 1 slot 0, way 1 slot 1 (INSERTED).
3. Otherwise the engine walks the cuckoo path, reading only.
4. If the walk ends at a free slot, the path is moved and N goes into the first
   path slot (INSERTED). If it does not, the last victim goes to the lowest
   free stash entry and the path is moved the same way (STASHED). If the
   stash is full as well, the command ends with FULL and nothing is changed.

The walk starts at way 0, bucket ``H3_0[7:0]`` of N. At each step it picks a
victim slot in the current bucket and records bucket and slot on its path. The
preferred slot is bit 1 of the kickout index. Bit 0 would not serve, because
the walk alternates ways and bit 0 then always equals the way, so every walk
from a bucket would take the same slots and inserts would fail from about 75%
load in the reference model (85 to 88% with bit 1). The walk never picks a slot
that is already on its path. If the preferred slot is on the path it takes the
other, and if both are, the walk ends as if it had found no free slot. The
alternate bucket of the victim is in the other way, at the hash of that way for
the victim key, which ``flc_bucket_hash`` computes. The engine reads that
bucket, and if it has a free slot (the lowest one) the walk ends there. The
path holds up to 16 kickouts.

The path rule matters because a walk that comes back to a slot on its path
would move that slot twice on the way back. An entry would then land in a
bucket that is not one of its two, or on the only copy of another entry, and
its flow would be lost.

The moves run backwards from the free end. Each victim is read again from its
current place together with the action word of its destination bucket. The two
lie in different ways and take one read cycle together. In the next engine
cycle the key goes into the key SRAM of the destination slot and the whole
action word (valid set, the victim action, version + 1) into the action SRAM.
The new key goes into the first path slot last. Every entry is written to its
new place before its old place is overwritten, and no entry is ever absent from
the table. A bucket that the path visits twice in different slots stays correct
because its word is always read again before it is written.

DELETE clears the entry wherever it is. In a slot it rewrites the action word
with the valid bit clear (DELETED). In the stash it clears the entry (DELETED).
A key that is in neither gives NOT_FOUND.

The engine pulses ``eng_done`` for one cycle with ``eng_status`` when a command
ends. ``eng_busy`` is high while a command runs and during the clear after
reset.

Stash and drain
===============

When no command is waiting or running, the engine re-inserts a valid stash
entry by the same walk. A drain places the entry as INSERT does from step 2 on,
a free slot in either bucket first. The table copy is written first, and the
stash entry is cleared at a later edge (at least one edge after the table
write). Every lookup in flight sees at least one of the two copies. A drain
walk that fails changes nothing and sets the entry's blocked bit. A DELETE of a
table slot clears every blocked bit, and a new stash entry starts unblocked.
The engine drains the lowest valid entry that is not blocked. How many drains
run between two commands of a shard, and when, is free. A shard with no command
drains until every valid stash entry is blocked. A command that arrives during
a drain waits in the command register and starts when the drain ends, after at
most one drain sequence. It then probes again, because the read from its own
slot may predate the drain's writes (the message model shows an UPDATED status
for a stash entry that the drain had just cleared otherwise).

The stash depth sets only the table load at which INSERT starts to fail. The
lookup rate does not depend on it.

Re-probe
========

A stale miss enters the re-probe queue of its shard (4 entries of key, both
buckets and tag). ``reprobe_req`` is high while the queue is not empty. The top
gives the shard the next slot as a grant, and the queue head goes through S1 to
S3 again as a lookup with the same fixed latency and its original tag.

The engine makes no write while the queue holds an entry or a re-probe is
between S1 and its compare. A re-probe is therefore never stale, and the few
writes that can land before the first stale lookup reaches the queue cannot
fill it (the pipeline model checks this). Each re-probe gets the next slot, and
no lookup stays in the queue. A re-probed result reaches ``res_valid`` about 21
cycles after its key (planned), and the buffer returns it in packet order.

Merger and result buffer
========================

The buffer has 32 entries, allocated in packet order when the issue stage
takes a key. The exact result is written by tag at edge 10. A wildcard result
is written into the oldest allocated entry that has none. A wildcard result is
thus accepted only for a packet whose key has been taken by the issue stage.
``wc_ready`` is a flop. The allocation reaches the east end through the hash
and request registers and one register there, so ``wc_ready`` rises at the
fourth edge after the issue register takes a key that has no wildcard result
(edge 5 for a key that did not wait). It stays high until no allocated entry
lacks a wildcard result.

``wc_valid`` arrives late in the cycle, at the north end of a channel. The
transfer is registered at its edge in a valid flop, and the 25 flops of the
hit and action load ``wc_hit`` and ``wc_action`` at every edge. The count of
entries owed a result and the pointer to the oldest of them follow from the
valid flop one edge later. The count after an edge is the count, plus the
allocation registered at the east end, less the registered transfer. The late
transfer only selects the next ``wc_ready``, which is that count above one
after a transfer and above zero without one. The entry is written at the second
edge after the transfer. The head entry moves into the output
register when both results are present, and the output register holds the
result until ``res_ready``. ``key_ready`` falls when the buffer has no entry
free for another key. The merger prefers an exact hit, and the source codes are
listed in the interface document.

An entry is held from the issue of the key until both results are in and it
has left. At one key per cycle the buffer holds one entry per cycle of the
longest wait, which is 10 cycles for the exact result, about 20 with a
re-probe, and up to 20 for the wildcard result, which the classifier delivers
within 20 cycles of the key's acceptance. 32 entries cover this with about ten
to spare, so the buffer fills only under back-pressure on the result port.

Hit statistics
==============

Release 1.1 adds hit statistics for software, as an ECO on the released top
(see Engineering change below). Their behaviour at the ports and registers is
given in the interface document.

``flc_stats`` (``u_stats``) sits on ``clk`` by the result buffer. It registers
the result transfer (``res_valid`` and ``res_ready``) and ``res_src`` at the
port edge and counts it one edge later, so that ``res_ready``, which arrives
360 ps into the cycle, meets one gate and one flop rather than the enables of
144 counter flops. There are three 48-bit counters (exact, wildcard and no
hit), reset by the core reset. Each counter (``flc_stats_counter``) is four
12-bit chunks. A chunk counts when every chunk below it is all ones, and each
lower chunk keeps that fact in a flop of its own, so a carry never ripples
through more than 12 bits in a cycle. A plain 48-bit increment missed the
800 ps period at SS by about 240 ps in synthesis.

A snapshot is a four-phase handshake between the AHB slave and
``flc_stats``:

* a ``STATS_SNAP`` write sets ``snapshot_request`` on ``hclk``;
* the core takes it through ``flc_sync``. At the first edge at which the
  synchronized request is 1, ``acknowledge`` is 0, the core is out of reset and
  the fabric's reset indication is not seen, it copies the three counters into
  the three shadow registers and raises ``acknowledge``;
* the slave takes ``acknowledge`` through ``flc_sync`` and lowers the request;
* the core lowers ``acknowledge`` when the synchronized request falls, and the
  snapshot is over when the slave sees it low.

``acknowledge`` is not reset by the core reset. It falls only when the
synchronized request is 0 or the fabric's reset indication is seen, and the
core reset only blocks the copy.

``STATS_SNAP[0]`` is the request or the synchronized acknowledge. The shadows
change only at a copy, a copy happens only while ``STATS_SNAP[0]`` is 1, and
a shadow read then gets ERROR. The slave therefore reads the shadows through
its read mux as held data, like a queue entry behind its pointer. The four-phase
form makes each reset alone safe. A core reset clears the counters but neither
the request nor ``acknowledge``. A copy made before the reset therefore stays
final and its handshake can end during the reset, and a snapshot not yet
copied is taken when the core's logic leaves reset. Had the core reset cleared
``acknowledge``, the request still visible to the core would have been copied
a second time (DR-23). A fabric reset clears the request, and the core lowers
``acknowledge`` and stops copying as soon as it sees the fabric's reset
indication, before the handshake of the two resets can end. After a fabric
reset the statistics accesses wait for that handshake, like ``CMD_GO``, so no
access sees a copy in progress. While the fabric sees the core in reset the
handshake cannot end, because the core answers the indication only out of
reset, and the statistics accesses then get ERROR instead of waiting (DR-24).

The shadows have no reset and load through enable muxes, not behind a clock
gate. A clock gate would need a tree of its own, while flops on enable muxes
join existing leaf nets of the released clock tree. The copy happens about once
per software poll, and the 144 shadow flops hold their value in every other
cycle. The counters lie by the result buffer, which gives them the transfer,
and the shadows by the AHB slave, which reads them, so the 144 wires of the
copy cross the spine once and the 32-bit read mux stays inside the slave.

Clocking
========

=========  ========  =============================================
Clock      Period    Use
=========  ========  =============================================
``clk``    800 ps    core, lookup path, shards (1.25 GHz)
``hclk``   2.0 ns    AHB slave and fabric side of the crossing
=========  ========  =============================================

``hclk`` is asynchronous to ``clk``. In the ``shift`` mode both clocks run at
10 ns. The uncertainty is 25 ps for setup and 8 ps for hold.

The ``clk`` root is the south-centre pin. A trunk runs up the channel between
``u_shard5`` and ``u_shard6`` to the spine centre, then east and west along the
spine to the clock pin of each shard, in the centre of its spine edge, and to
the register groups of the top. The insertion delay from the ``clk`` pin to any
flop or SRAM clock pin is at most 600 ps and the skew at most 100 ps, both
measured flat. The block thereby matches the parser, classifier and action
engine. The split between the levels follows the measured trees. The trunk to
the shard clock pins takes 237 ps (run T6) and the shard's own tree, with SLVT
buffers and gates, 284.5 ps (run S10), so we plan 250 ps for the trunk and 300 ps
inside a shard, which leaves 50 ps. The flat figures decide: 498.9 ps of
insertion and 66.6 ps of skew at SS (runs T6 and S10). The flops of the top are
delayed to match the shard flops. The SRAM clock branch, with its clock gate, is
budgeted inside the shard's share. ``hclk`` has a small separate tree at the
spine centre.

Four things cross between the clocks: the four-entry command queue (``hclk``
to ``clk``), the four-entry status queue (``clk`` to ``hclk``), the reset
indications and the statistics snapshot. The queues pass Gray pointers, and
each crossing bit goes through ``flc_sync``. The snapshot passes its request
and acknowledge each through ``flc_sync``, and its shadows are read only while
the handshake is idle.

Reset and clear after reset
===========================

No flop has an asynchronous reset, because no ASAP7 scan flop has one.
``rst_n`` and ``hresetn`` each enter through ``flc_sync`` in their domain, and
the AHB port also samples ``hresetn`` directly. In
the core, the synchronized ``rst_n`` closes the lookup ports (``key_ready``,
``wc_ready``, ``res_valid``), and one flop later it resets the rest of the
logic, the shards, the key input register and the registered wildcard transfer
included. A port can only close at the edge after the reset
is seen, so a transfer taken at that edge must meet logic that is not yet in
reset, and the reset one edge later discards it with the rest of the
pipeline. The AHB slave cannot close its port that way, because a transfer
that meets the late reset would end before the reset acts. It therefore holds
every transfer whose address phase comes while ``hresetn`` or its previous
sample is low, or while the slave is in reset, with ``hreadyout`` low, and
serves it from the held address phase once the reset is over (DR-17). AHB-Lite
asserts ``hresetn`` asynchronously and releases it after a rising ``hclk``
edge, so the sampled rise agrees with the synchronizer's. The fall can leave
the sampling flop metastable, so that flop feeds only the held flag, the
response state and the response outputs, which give it an ``hclk`` period to
settle, and the rest of the slave reads the held flag one edge later. After
every edge that samples ``hresetn`` low the slave answers OKAY, and at the next
edge it drops the response state of the data phase that this OKAY ended, so
the next data phase starts from an idle slave (DR-28).

Each side holds an indication of its reset until the other side has
acknowledged it, and both directions pass through ``flc_sync``. The core holds
its indication also until the clear after reset is done. While a side sees the
other's indication, it holds its halves of both queues in reset. A pulse
shorter than a period of the other clock therefore still clears both halves of
both queues. The effect of each reset alone at the ports, including the aborted
commands, is given in the interface document.

After a fabric reset, ``CMD_GO`` writes and reads of ``CMD_INFO`` wait for the
handshake, so that they see settled queues. ``STATS_SNAP`` and the shadows wait
as well, so that they see the snapshot handshake idle. The wait is bounded as
follows, counting from edge n, the last ``hclk`` edge that samples ``hresetn``
low:

* the fabric raises its indication when its synchronized reset acts, two edges
  after the first edge that samples ``hresetn`` low and so at most 2 ``hclk``
  periods after edge n;
* the core takes it through ``flc_sync`` and answers through two more flops,
  4 to 5 ``clk`` edges later;
* the fabric sees the answer 2 to 3 ``hclk`` edges later, zeroes its pointers
  at the next edge and lowers its indication at the edge after, which also
  ends the wait.

The wait therefore ends at most 7 ``hclk`` plus 5 ``clk`` periods after edge n,
and a held ``CMD_GO`` ends 2 ``hclk`` periods later with its own wait state.
If the answer to an earlier pulse is still high when the reset is seen, the
fabric waits for it to fall first, which adds up to 3 ``hclk`` plus 5 ``clk``
periods. After a long pulse the handshake is over before ``hresetn`` rises,
and the wait ends at edge n + 3, the first edge out of reset.

After ``rst_n`` each shard writes action word 0 (valid bits and version 0) to
all 256 buckets of both ways, one bucket per cycle. The clear takes 256 cycles.
The stash, the re-probe queue, the result buffer and the top's in-flight bits
are reset by ``rst_n`` directly. ``eng_busy`` stays high until the clear is
done, and the top keeps ``key_ready`` and ``wc_ready`` low until every shard is
done.

Scan and clock gating
=====================

We use full scan. After synthesis an OpenDB script swaps the flops for
``SDFHx`` cells, because ``scan_replace`` fails on ASAP7, and stitches the
chains by location. Chains never mix ``clk`` and ``hclk``, and no chain ends on
the first stage of a synchronizer.

Each shard has four chains of about equal length, about 750 flops each
(planned). The top has twelve chains.

===============  =======================================================
Top chain        Content
===============  =======================================================
0 to 3           chain c of ``u_shard0`` to ``u_shard3`` in series (north row)
4 to 7           chain c-4 of ``u_shard4`` to ``u_shard7`` in series (south row)
8 to 10          ``clk`` flops of the top
11               ``hclk`` flops of the top
===============  =======================================================

In the RTL ``scan_out[11:8]`` and the shards' ``scan_out`` are tied to 0. The
chains are stitched after synthesis.

Clock gates are ICG cells behind ``flc_clock_gate``, with the SE pin on
``scan_en``. Register banks use ICGx1, and no gate clocks more than 64 flops,
because the branch behind a larger bank set the shard's insertion delay. A wider
register is split over several gates with one enable. An enable must be settled
early in the cycle, since the gates sit near the root of the tree. The re-probe
queue therefore opens its gates on an early superset of the push, which leaves
out the tag compare. A slot loaded without a push stays free. Each SRAM clock is gated by its access
enable through an ICGx4, because an ICGx1 cannot drive the 25 fF SRAM clock pin
within the 60 ps clock slew limit. The tree builder may add a buffer after it,
inside the 300 ps of the shard. ``scan_en`` also blocks the SRAM chip enables
to keep shifting from writing a memory.

In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift`` mode
both are 1 by case analysis. While ``test_mode`` is 1, ``key_ready``,
``wc_ready`` and ``res_valid`` are forced low, and no lookup transfer happens
during scan test.

Floorplan
=========

The outline is a rectangle of about 3:2. The shards stand in two rows of four
on either side of the spine, which holds all top logic.

* North row: ``u_shard0`` to ``u_shard3``, west to east.
* South row: ``u_shard4`` to ``u_shard7``, west to east, mirrored about the x
  axis. All shards face the spine with their pin edge.
* The west end of the spine holds the key input register, the key register
  and the hash. Keys enter on the west edge at the spine.
* The spine centre holds the request and return registers, the AHB slave and
  the command logic.
* The east end of the spine holds the merger and the result buffer. Results
  leave on the east edge at the spine.

The channels between the shards of a row are at most 12 um wide. The wildcard
bus enters on the north edge near its east end and comes down the channel
between ``u_shard2`` and ``u_shard3``. AHB, clocks, resets and scan enter on
the south edge and come up the channel between ``u_shard5`` and ``u_shard6``.
Both channels hold the repeaters of these buses.

The shard pins lie on M5 along the spine edge. Inside a shard the six SRAMs
stand in two facing pairs against the edge away from the spine, with a logic
channel between the pin edges of each pair. One channel holds the way-0 read
registers and compares, the other those of way 1. The key SRAM of slot 0 and
the action SRAM of the same way stack in one column, facing the slot-1 key SRAM
across the channel. The macros are oriented so that their address, enable and
clock pins lie at the end towards the spine. Each way channel keeps room for
the hold buffers on the SRAM inputs. The strip along the spine holds the
request and response registers, the stash, the re-probe queue, the engine with
its path registers and the bucket hash.

Shards route signals on M1 to M6. Top signals use up to M7, and M8 and M9 carry
only power.

Power grid
==========

=======  ============================================================
Level    Grid
=======  ============================================================
shard    M1 and M2 rails, M5 vertical and M6 horizontal straps over
         logic and SRAMs (the SRAM supply pins are on M4). The M6
         straps are the supply pins of the shard.
top      M7 vertical straps joined to the shard M6 pins, and an M8
         and M9 mesh with wide straps under the bump columns.
=======  ============================================================

The supply enters from bumps on a 50 um grid over the whole outline, VDD and
VSS alternating in a checkerboard. Every bump column has a VDD and a VSS M9
strap under it, and each bump lands on a strap of its net. A bump centre lies
on neither strap. The sign-off feed points are derived from the bump list as
several points under the pad footprint, on the M9 strap of the bump's net. The
bump list (x, y, net) is a hand-off file.

The IR limit is 3% per rail at 1.25 times peak-load power, which is 2.4% at
peak load. We share it as 0.4% inside the shard and 2.0% from the bumps to the
shard pins and top cells, because the drops of the two levels add.

Peak load is the ``workload`` run of the top testbench, with a key in each
cycle, all hashing to one shard, while the engine of that shard runs kickouts.
For IR analysis each 256x128 SRAM counts at no less than 5 mW and each 256x64
at no less than 3 mW, the power when accessed in each cycle, and the sign-off
configuration adds what the Liberty lacks. The SRAMs of the hot shard alone
draw 4 x 5 + 2 x 3 = 26 mW. With its logic it draws at least 32 mW in about
0.019 mm2, at least 1.7 W/mm2. The shard power is that of the hot copy, and the
sign-off of the top counts all copies at it, which covers the eight positions
at once. A separate script repeats the top analysis with the hot shard at each
of the eight positions and the others at their idle power.

Derived sizes and margins
=========================

None of the layout figures below has been measured yet. The real outline
follows from the first synthesis.

SRAM area per shard, from the LEF outlines (the Liberty areas are 1,375.9 and
688.0 um2)::

    fakeram_256x128   16.72 um x 84 um = 1,404.5 um2     x 4 = 5,617.9 um2
    fakeram_256x64    16.72 um x 42 um =   702.2 um2     x 2 = 1,404.5 um2
                                                        total  7,022.4 um2

Shard and die outline, from the first synthesis (run S1 in runs/)::

    cells    14,101, 2,437.5 um2 of standard cells
    shard    (2,437.5 + 7,022.4) um2 / 0.54  = 17,518 um2
    core     115.884 x 151.2 um             = 17,522 um2
    width    4 x 115.9 um + 3 x 12 um        = 500 um, about 505 um with the edges
    height   2 x 152.3 um + 30 um spine      = 335 um
    ratio    505 / 335                       = 1.51, near 3:2

The shard edge holds 227 pins on M5. The inputs are 177 request bits, ``clk``,
``rst_n``, ``scan_en`` and four scan inputs, and the outputs are 31 response
bits, 8 engine and re-probe bits and four scan outputs. The 120 um edge has
2,500 M5 tracks at a 48 nm pitch.

Timing margins:

* Latency is 11 cycles against the limit of 13.
* Clock insertion is planned at 250 + 300 = 550 ps against 600 ps.
* Over a long run the lookup rate is at least 958 per 1000 cycles against 952.

The top port budgets give the outside share of a cycle. The inside share is the
period less 25 ps of uncertainty and the outside share. The budgets are taken
against the clock at the neighbours' flops, whose insertion matches the
block's.

==============  =======  ========  =========================================
Interface       Outside  Inside    Register placement
==============  =======  ========  =========================================
key             320 ps   455 ps    key input register at the west end
wildcard        400 ps   375 ps    wildcard input register, ahead of the east end
result          360 ps   415 ps    output register at the east end
AHB-Lite        1.0 ns   975 ps    AHB slave at the spine centre
scan (shift)    5.0 ns   4.975 ns  chain ends at the south edge
==============  =======  ========  =========================================

All shard outputs come from flops and all shard inputs go to flops before any
logic, which keeps the partition budgets simple. The shard keeps 40% of the
period (320 ps) for the wire between a pin and its register, and the top gets
the other 60% (480 ps) for its register and up to 260 um of spine wire, plus
the mask and OR on the return path. The flat timing of the top checks this
split.

The plan gave 26,000 cells per shard and 16,000 for the top, 224,000 in all
with 48 SRAMs. The top's first synthesis gave 10,305 cells (buffers and ties
aside, run T1), so its planned size is corrected to about 10,300, and the whole
block to about 123,000 synthesized cells with 48 SRAMs. The first synthesis gave 14,101 shard cells (buffers and ties
aside) at ``STASH_DEPTH`` 12, the largest allowed depth and the one nearest the
plan. One stash entry costs about 530 cells, so no allowed depth reaches 26,000,
and the planned shard size is corrected to about 14,100 synthesized cells. The
placed shard holds 16,656 cells with its repair buffers (run S3). Hold buffers
(about five on each of the about 700 SRAM inputs of a shard) come with the clock
tree and are reported beside these counts then.

Vt rule
=======

At most 28% of the cells may be SLVT, for the leakage budget of the NIC. LVT
and RVT are not limited. A project script counts the share over all levels,
with all eight shard copies.

Engineering change
==================

Release 1.1 is built as an ECO on the routed top of release 1.0, and the shard
is not touched. The RTL and scripts of release 1.0 stay as they are, so make
still builds its databases. The RTL, testbench and test changes of 1.1 are the
patch ``eco/stats.patch``, which make applies to a copy of the sources under
``build/eco/source``. The patched RTL is synthesized with the unchanged
synthesis script and settings. The ECO script compares that netlist with the
released synthesis register by register, removes the cells of the released
routed top that only the changed registers used, adds the new logic from the
new netlist, stitches the new flops into the scan chains of their clock and
places them without moving a released cell. It then routes the changed nets
incrementally, and the existing ECO stage repairs timing on the extracted
layout. The sign-off configuration of the ECO has the same limits as the top
and compares the result with the released routed top.

Verification
============

The models and testbenches are written from this specification and the
interface document. The runs that gave the figures below are recorded in
runs/.

* A Python reference model of hashing, table, walk, stash and merger comes
  before the RTL.
* Two Murphi models, run by ``make model`` outside CI. One covers the command
  and table protocol, the other the shard pipeline cycle by cycle with its
  re-probe queue and grants. They check that a present key is never missed, no
  entry is lost or duplicated, results leave in order, the re-probe queue never
  overflows and nothing deadlocks. Each counterexample becomes a testbench run.
* The top testbench ``tb/flc_tb.sv`` (top module ``flc_tb``) is self-checking
  and is written by someone other than the author of the RTL. A run is selected
  by ``+test=NAME``, ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
  watchdog.
* The shard testbench ``tb/flc_shard_tb.sv`` (top module ``flc_shard_tb``)
  serves unit work and a faster gate simulation.

===========================  ==========================================================
Top run                      Checks
===========================  ==========================================================
``workload``                 line rate into one shard while its engine runs kickouts,
                             a hot flow whose bucket the engine writes, INSERTs that
                             complete at line rate. Prints ``FIGURE lookups_per_kcycle``
                             (at least 952) and gives the peak-load activity.
``latency``                  wildcard result waiting, no re-probe. Prints
                             ``FIGURE latency_cycles``, the maximum (at most 13).
``core_reset``               ``rst_n`` alone, one cycle and long, in mid-traffic, with an
                             access in the first cycle after it ends
``fabric_reset``             ``hresetn`` alone in the same way, also during a long INSERT
``fabric_reset_transfer``    a write, a ``CMD_INFO`` read and a ``CMD_GO`` in the first
                             cycle after ``hresetn`` rises, for a one-cycle and a long
                             pulse, each held with a wait state and then served; then
                             each transfer that gets ERROR, with its address phase at
                             edge 1 or its response under way there, for pulses of one
                             to three cycles, and a second pulse while a ``CMD_GO`` or
                             a ``CMD_INFO`` read waits for the handshake, each followed
                             at edge n + 1 by IDLE, BUSY or a transfer (DR-28)
``ahb``                      register map, reset values and every error response
``backpressure``             stalls on every handshake
``commands``                 eight back-to-back commands to eight shards with late status
                             reads, back-to-back commands on one key, and stash updates
                             in four shards released together among their misses, so
                             that keys wait two slots behind re-probes and commands,
                             and stash updates in every shard whose write lands one
                             slot before the grant it asked for, so that the re-probe
                             queue is pushed and popped in the same cycle
``shards``                   lookups alternating between shards with different actions
                             and tags, and a designed collision for every bucket bit of
                             both hashes
``reprobe``                  misses on buckets that the engine is writing, with each
                             shard hot in turn
``stash``                    stash fill, drain, deletes, walks that meet their path,
                             in all eight shards at once, then quick writes of each
                             full pair among lookups that go stale, and commands that
                             arrive between two failing drains
``random``                   random traffic and commands against the reference model
===========================  ==========================================================

A bus monitor in every top run checks that IDLE and BUSY get OKAY without wait
states, that each ERROR takes its two cycles, that the slave answers OKAY after
every edge that samples ``hresetn`` low, and that a transfer at edge n + 1 or
n + 2 is held.

The shard testbench has the runs ``workload``, ``lookup``, ``commands``,
``stash``, ``reprobe``, ``reset`` and ``random``.

Sign-off reads ``lookups_per_kcycle`` and ``latency_cycles`` as its goals.
Both benches pass every run. Sign-off's mutant draw catches 29 of 30 and 17 of
20 in control logic at the top, and 28 of 30 and 19 of 20 at the shard. No
survivor changes a result, a status or the table contents:

* The bucket version bits (the shard's survivors 10 and 20) are read only to
  form their own next value, so a version that is not incremented, or a bit
  stuck high, shows at no port.
* The shard's survivor 90 marks one more path entry when a walk ends on a full
  bucket, and every walk clears the path before it reads it.
* The top's survivor 99 records path entry 0 also when the first bucket of a
  walk has a free slot. A walk starts only when the probe has found both
  buckets full, and the engine, their only writer, has not changed them since,
  so that read never finds a free slot.
* Sign-off sets the top's mutant 104 aside by its rule for memory pins. It
  steps the address of the clear after reset without waiting for its SRAM
  cycle. Nothing else uses a shard's memories during the
  clear, because the top sends no key, command or grant until every shard has
  finished it, so the cycle is always granted.
* The top's survivor 14 inverts the clock of the gate that stores the exact
  result of buffer entry 14, which then stores it half a cycle early. The
  entry is read only from the edge that sets its done flag, and every tag
  receives exactly one exact result, so the early store is never seen.
* The top's survivors 98 and 109 make the engine's reads wait for the same
  permission as its writes, and 109 also lets the stash write of an UPDATE or
  DELETE of a stashed key go while a re-probe is pending. Reads change
  nothing, so a command only ends a few cycles later. A re-probe that this
  stash write makes stale is queued again and answered under its tag, and in
  every run the queue still held at most two entries. This specification
  fixes no command duration, so the bench cannot tell these mutants from the
  design without a cycle-exact model of the engine.

A stash select that moves to the next drain entry when a pending command starts
(the top's mutant 101) is proved equivalent when the proof ends within its
time, and stays a survivor otherwise. Every command sets the select before it
uses it. The sharper runs of ``commands`` and ``stash`` catch the re-probe
queue's phantom entry (11), the command in the idle cycle between two stash
drains (24) and a stuck engine write request that overflows the re-probe queue
(110). They are tuned to this design's timing: the grant case sweeps the key
gap by two keys either way around the 11 keys from a stall to the shard, and
the drain case moves in whole ``hclk`` steps over part of the 27-cycle drain.

Release 1.1 runs the same twelve runs on the patched bench
(``tb/flc_tb_stats.svh`` holds its statistics model and cases). The bench
keeps the counts of every result class at each ``clk`` edge, and every run
ends with a snapshot whose shadows must equal the counts of one edge between
the end of the ``STATS_SNAP`` write and the read that returns bit 0 as 0. The
shadows are then read again and must not change. The statistics cases lie in
the runs that the review of the hit statistics names:

* ``ahb``: the register map and reset values of ``STATS_SNAP`` and the shadows,
  every new ERROR case with a check that it changes nothing, accesses right
  behind a ``STATS_SNAP`` write, shadow reads while a snapshot is pending,
  back-to-back snapshots, and no snapshot without a write while results
  stream;
* ``core_reset``: ``rst_n`` of 1, 3 and 30 cycles at 22 points through a
  snapshot, which must copy the same counts for every width (DR-23), both
  resets with a snapshot pending in three orders (DR-25), and statistics
  accesses in the first cycle after ``rst_n``;
* ``fabric_reset``: ``hresetn`` at 17 points through a snapshot, and in the
  clear after ``rst_n`` with a snapshot pending at 8 delays (DR-24);
* ``fabric_reset_transfer``: a ``STATS_SNAP`` read, a ``STATS_SNAP`` write and
  a shadow read in the first cycle after ``hresetn``, with and without a
  snapshot pending (DR-26);
* ``shards`` counts each result class alone, ``reprobe`` takes snapshots on
  counts that carry into the second chunk (4,096 to 12,288), and
  ``backpressure``, ``random`` and ``stash`` take snapshots while results
  stream.

No run reaches bit 32 of a counter, which takes 2^32 results (3.4 s of
line-rate traffic), and no test-only preset is added to the design. The
counter is instead proved equal to a plain 48-bit counter for every
reachable state, by k-induction with SymbiYosys (``tests/stats_counter.sby``,
make target ``eco-counter-proof``). The proof fails when a chunk's carry flag
is set one count late, and when the top chunk's carry flag is read as 0.

On the patched design sign-off's draw catches 28 of 30 and 16 of 20 in control
logic. Two survivors lie in the high counter bits (the top chunk's carry flag
stuck at 0, and bit 42 of the wildcard counter stuck at 0), which the proof
covers. The other four are the early gate clock, the read permission, the walk
start and the clear address given above.

Project scripts cover the rest, each through a make target and each seen to
fail on a bad input:

* scan shift simulation through all chains (``scan``),
* a short four-state Icarus run in which no control output (``key_ready``,
  ``wc_ready``, ``res_valid``, ``hreadyout``, ``hresp``) is unknown after
  reset (``xcheck``),
* flat timing of the top with all eight shards, in both modes at SS and FF,
  with the insertion delay and skew from ``clk`` (``flat``),
* the shard's insertion against its share (``clock-share``) and the SLVT share
  (``slvt``),
* utilization, keep-outs, pin sides and channel widths (``check``),
* the feed points against the bump list (``sources``) and the eight-position IR
  study (``ir-study``).
