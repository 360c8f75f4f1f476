===============
Protocol models
===============

The insert engine is the only writer of a shard's table and stash, and lookups
read both at line rate while it works. Two Murphi models check that they
agree. ``model/murphi/flc_messages.m`` takes the command and table protocol one
message or table access at a time. ``model/murphi/flc_pipeline.m`` takes the
shard pipeline one clock edge at a time, with the re-probe queue and the grants
of the top. Each counterexample that the models found, and the rule that fixed
it, is listed at the end.

Running
=======

``make model`` runs ``model/murphi/run.sh`` outside CI. The script translates
each model with rumur (Debian package ``rumur``, 4 threads), compiles the
verifier with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. It prints
one line per model with the verdict, the number of states and the run time,
and it exits non-zero when a model finds an error or runs out of time, or when
rumur or the compiler is missing. Sources, verifiers and logs are written to
``build/murphi``.

A variant is run by naming the model and the constants to change::

   model/murphi/run.sh flc_messages HELD_PROBE_KEPT=true

The script edits a copy and drops the cover properties, which only guard the
models as written against checks that pass without exercising anything.

=================  ============  =======  ======
Model              States        Time     Result
=================  ============  =======  ======
``flc_messages``   610,032       112 s    pass
``flc_pipeline``   3,166,954     92 s     pass
=================  ============  =======  ======

About two thirds of the message model's time is its liveness check, which
rumur runs on one thread.

Message model
=============

The table has 2 ways of 2 buckets of 2 slots, a stash of one entry and a walk
of at most 5 kickouts. There are 7 keys and 2 action values. Every key has
bucket 0 in way 0. One key, picked at the start, has bucket 1 in way 1 and the
others have bucket 0. The sizes follow from the cases that must occur:

* A walk starts only when the new key's two buckets hold four other keys, so
  five keys is the least at which a walk happens at all.
* The odd key lets a walk end on a free slot, after one kickout when it is the
  first victim and after three when it is the third.
* FULL needs both buckets and the stash full and a new key, all of the common
  kind, which makes six common keys.
* The preferred slot is bit 1 of the kickout index, so the fifth path entry is
  the first that can fall on a slot already on the path. A limit of 5 is the
  least at which the path rule acts.

Keys and actions are scalarsets, so rumur's symmetry reduction merges states
that differ only in their names.

The actors and their steps are:

* The top sends INSERT or DELETE with at most one command in flight, and
  takes the status. A command that reaches a busy engine and a status with no
  command in flight are errors.
* The engine decides from the probe (update in place, free slot, walk, stash
  or FULL, and DELETE in a slot or the stash), moves one entry per step from
  the free end backwards, places the new key, and reports. When idle it drains
  the lowest stash entry that is not blocked. A command that arrives during a
  drain waits.
* A lookup reads both buckets and the stash in one step, because both ways and
  the stash are sampled at one edge. A later step compares. A stale miss waits
  for a re-probe, which reads again.

Engine writes wait while a re-probe is queued or between its read and its
compare.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Check
     - Kind
   * - At every lookup read, a present key hits with its current action and an
       absent key misses
     - assertion
   * - Every entry sits in one of its own buckets
     - invariant
   * - Every present key is visible in its buckets or the stash
     - invariant
   * - Every copy is of a present key and carries its action, which covers the
       two copies of a drain
     - invariant
   * - One copy of each key while the engine is idle, and at most two during a
       command
     - invariant
   * - FULL only when the command has written nothing
     - assertion
   * - Each status agrees with the table when the command was sent
     - assertion
   * - A re-probe is never stale
     - assertion
   * - From every state, lookups and commands can still finish
     - liveness
   * - Walks of one and three kickouts to a free slot, walks of four to the
       stash, a walk meeting its own path, FULL, drains by free slot and by
       walk, a blocked drain, a command waiting behind a drain, a stale miss
     - cover

The model leaves out the clock, the grants and the pipeline (the pipeline
model has them). The read and the write of a move are one step, because
nothing else writes between them, so the action word is not modelled bit by
bit. Versions are replaced by a stale flag that a write of the lookup's bucket
or any stash change sets. There is one lookup at a time, the stash has one
entry and the walk 5 kickouts instead of 16. Resets, the clear after reset, the
AHB port and the status queue are not in the model.

Pipeline model
==============

The clock rule of the pipeline model is one edge of one shard, and the engine
picks its next write in a separate rule between edges. The stages follow the
specification's pipeline.

====  =====  ==================================================================
Edge  Stage  In the model
====  =====  ==================================================================
3     S0     the top's choice for the slot (nothing, lookup, grant or command)
4     S1     SRAM read and stash compare of the S0 key, from the same state
5     S2     read data held, a write at this edge makes the lookup stale
6     S3     compare, then a response or a stale miss into the re-probe queue
====  =====  ==================================================================

* The table is the message model's, with 2 keys that share way-0 bucket 0 and
  differ in way 1, so a write can make one key's lookups stale and not the
  other's.
* A command slot carries its probe through S1 to S3 and then starts the
  engine. The engine makes up to two writes for it. A write is any write that
  keeps every present key visible: a copy of a key into a free slot of its
  buckets or into the stash while the key has at most one copy, or the removal
  of a copy. The message model shows that the engine's own order is of this
  kind. Each write takes a read cycle and then a write cycle.
* The engine has a cycle when S0 holds nothing for the shard or a grant that
  no re-probe claims. It writes only when the re-probe queue is empty and no
  re-probe is between its read and its compare.
* The re-probe queue has 4 entries. ``reprobe_req`` is registered and reaches
  the top 2 edges later. The top must then send a grant and ignores the request
  for the next 3 cycles, the round trip. A grant with a non-empty queue takes
  the head.
* The top folds the three edges from issue to S0. At the start it takes one of
  two modes for the whole run. In the free mode any slot content may follow
  any other. In the line-rate mode every slot carries a lookup except one grant
  or command in every three, unless the result buffer is full.
* The result buffer has 4 tags in issue order, and the oldest entry leaves one
  cycle after its result.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Check
     - Kind
   * - A lookup whose key was present from issue to response hits, and one
       whose key was absent all along misses
     - assertion
   * - Every response finds its tag waiting, so each lookup gets exactly one
       response and results leave in issue order
     - assertion
   * - The re-probe queue never overflows
     - assertion
   * - The re-probe queue never holds more than two entries
     - invariant
   * - A re-probe is never stale
     - assertion
   * - A command probe never finds the engine busy
     - assertion
   * - The oldest lookup can always get its result
     - liveness
   * - Every command can finish
     - liveness
   * - Stale misses, two queued re-probes, a write at line rate, a key in both
       ways, a key in the table and the stash
     - cover

The model leaves out the engine's algorithm, which the message model covers,
and actions and versions. The buffer has 4 entries instead of 32, and the top's
token count and ``eng_slot_req`` are replaced by the two modes. The request
path to the top is 2 edges, and a longer one only delays re-probes while the
engine waits. The stash compare is aligned with the SRAM read as specified, and
other alignments were not tried.

Decisions
=========

Writing the models forced these choices.

* A drain whose walk finds no free slot changes nothing. It does not fall back
  to the stash, which would only trade one stash entry for another.
* Each stash entry has a blocked bit, set when its drain fails. A DELETE of a
  table slot clears every bit, and a new entry starts unblocked.
* Every engine step, stash-only steps included, needs an engine cycle and
  obeys the write rule, because a stash change makes every lookup in its
  window stale.
* A lookup is stale for writes at the two edges after its read, the compare
  edge included.
* A grant that finds the queue non-empty goes to the re-probe, and the engine
  cannot use it.

Counterexamples
===============

Each counterexample is kept as a variant constant, so that it can be run
again. The test column names the shard testbench run that holds the case.
The late-command sweep of ``stash`` sends a DELETE at each step of a drain,
and ``reprobe`` and ``stash`` check after every engine grant that a miss is
re-probed exactly when the write touched its bucket or the stash.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Variant
     - Fails
     - Rule that fixes it
     - Test
   * - ``flc_messages WALK_REVISIT=true MOVE_FROM_PATH=true``
     - every present key is visible
     - the walk never takes a slot on its path
     - ``stash``, a walk whose fifth entry meets its start slot
   * - ``flc_messages HELD_PROBE_KEPT=true``
     - update writes another stash entry
     - a command held behind a drain probes again
     - ``stash``, INSERT and DELETE of a key while it drains
   * - ``flc_pipeline WRITE_WAITS_FOR_LOOKUPS=true``
     - every command finishes (line rate)
     - writes wait for re-probes only
     - ``workload``, kickouts in the hot shard
   * - ``flc_pipeline WRITE_IGNORES_QUEUE=true``
     - the queue holds at most two entries
     - no write while the queue holds an entry
     - ``reprobe``, misses on keys whose bucket is written
   * - ``flc_pipeline WRITE_IGNORES_REPROBE=true``
     - a re-probe is never stale
     - no write while a re-probe is in its window
     - ``reprobe``, a write right after a grant

Walk that meets its own path
----------------------------

Way 0 bucket 0 holds A in slot 0 and B in slot 1, way 1 bucket 0 holds C and
D, all with both buckets 0, and the stash is empty. INSERT N, with the same
buckets, walks A, C, B and D, and then prefers slot 0 of way 0 bucket 0, which
holds A. A walk that may take it ends at the limit with A as the last victim.
Moves that copy the entries seen by the walk write A to the stash, D to way 0
slot 0, B to way 1 slot 1, C to way 0 slot 1, A to way 1 slot 0 and N to way 0
slot 0 over D. D is lost and A has two copies. The model finds this in 17
steps.

Moves that read each victim again from its place, as specified, lose nothing
on this walk because all four keys share their buckets. The model passes with
``WALK_REVISIT=true`` alone (611,760 states), and with ``MOVE_FROM_PATH=true``
alone, since a path without repeated slots reads the same entries either way.
Reading again is not enough on a walk through four buckets, which needs nine
keys and is beyond the model, so we worked it by hand. Each key below is given
with its way-0 and way-1 buckets. All four buckets are full, and keys a (0, 0),
b (1, 0), c (1, 1) and d (0, 1) sit in the slots that the walk takes. The walk
of a new key N (0, 0) takes a, b, c and d and comes back to a. Key a goes to
the stash, and the moves put d into way 1 bucket 0, where a lookup of d never
looks. Both rules therefore stay.

Command held behind a drain
---------------------------

K is in the stash, and a DELETE has just freed way 0 bucket 0 slot 0, one of
K's slots. The engine starts to drain K and reads the free slot. INSERT K with
a new action arrives, waits behind the drain, and the probe of its own slot
finds K in the stash. The drain writes K into the slot and then clears the
stash entry. The INSERT rewrites the action of the stash entry, which is empty
by now, and reports UPDATED while the table keeps the old action. A new key in
the same place would overwrite K in the slot that its probe saw free, and a
DELETE of K would clear the stash and leave K in the table.

The fix is that a command which waited behind a drain reads both buckets and
the stash again in an engine cycle before it starts, and the probe of its own
slot is discarded.

Writes held for every lookup
----------------------------

With ``WRITE_WAITS_FOR_LOOKUPS=true`` the engine holds its writes while any
lookup, not only a re-probe, is between its read and its compare. No lookup is
then ever stale, so the re-probe path is never used. At line rate the engine
never writes. A write needs its own slot and the two slots before it free of
lookups, and a hot shard at line rate gets single grant slots between keys. The
liveness check "every command finishes" fails in the line-rate mode once a
command has started. Holding writes for re-probes only fixes it, and each write
then sends at most the two lookups before it to the re-probe queue.

Writes while stale misses wait
------------------------------

With ``WRITE_IGNORES_QUEUE=true`` the engine goes on writing while stale
misses wait for their grants, and the two writes of one command bring the
queue to three entries. Each further write can add two, so the queue has no
bound without the rule. With the rule the queue never holds more than two
entries, and the 4 entries of the specification leave a margin of two.

Writes during a re-probe
------------------------

With ``WRITE_IGNORES_REPROBE=true`` the engine writes in the window of the
last re-probe, once the queue is empty, and the re-probe misses again as
stale. A rule that holds writes only while the lookup at the compare is
already stale fails the same way (``WRITE_IGNORES_REPROBE=true
WRITE_WAITS_FOR_STALE=true``). With the assertion on re-probes removed, a
stale re-probe goes back into the queue, the queue still holds at most two
entries and every lookup is still answered (5,066,492 states). The cost is
one more pass through the pipeline for each write that lands in the window. We
keep the rule, so that a re-probe is answered on its first pass.
