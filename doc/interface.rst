====================
Jhelum-FLC interface
====================

The block has three streaming interfaces on ``clk`` (key, wildcard result and
merged result), an AHB-Lite slave on ``hclk`` for commands, and the scan ports.
A packet is identified only by its position in the key stream, and packet order
is the order in which keys are accepted.

Ports
=====

A budget is the part of the cycle used outside the block, as an input delay or
an output delay, in the ``func`` mode. The minimum is 0 ps. Every input is
driven by a BUFx4_ASAP7_75t_R and every output is loaded with 10 fF.

Clocks and resets
-----------------

===========  =====  ===  ======  ==============================================
Port         Width  Dir  Clock   Meaning
===========  =====  ===  ======  ==============================================
``clk``      1      in           core clock, 800 ps
``rst_n``    1      in   clk     core reset, active low, asynchronous input
``hclk``     1      in           fabric clock, 2.0 ns, asynchronous to ``clk``
``hresetn``  1      in   hclk    fabric reset, active low, deasserted
                                 synchronously to ``hclk`` as in AHB-Lite
===========  =====  ===  ======  ==============================================

The clocks and resets enter at the centre of the south edge. The two clocks
may have any ratio, and every bound in this document is given in periods of
both.

Lookup ports
------------

==================  =====  ===  =====  ======  ===================================
Port                Width  Dir  Clock  Budget  Meaning
==================  =====  ===  =====  ======  ===================================
``key_valid``       1      in   clk    320 ps  parser offers a key
``key_ready``       1      out  clk    320 ps  block accepts a key
``key_data``        128    in   clk    320 ps  flow key
``wc_valid``        1      in   clk    400 ps  classifier offers a wildcard result
``wc_ready``        1      out  clk    400 ps  block accepts a wildcard result
``wc_hit``          1      in   clk    400 ps  wildcard rule matched
``wc_action``       24     in   clk    400 ps  wildcard action, used only on a hit
``res_valid``       1      out  clk    360 ps  block offers a merged result
``res_ready``       1      in   clk    360 ps  action engine accepts the result
``res_action``      24     out  clk    360 ps  merged action
``res_src``         2      out  clk    360 ps  source of the action (see Results)
==================  =====  ===  =====  ======  ===================================

The key pins lie on the west edge at the spine, the wildcard pins on the north
edge near its east end, and the result pins on the east edge at the spine.

AHB-Lite slave
--------------

All AHB ports are on ``hclk`` with a budget of 1.0 ns of the 2.0 ns period. The
pins lie on the south edge.

===============  =====  ===  ============================================
Port             Width  Dir  Meaning
===============  =====  ===  ============================================
``hsel``         1      in   slave selected
``haddr``        12     in   byte address
``htrans``       2      in   transfer type (NONSEQ and SEQ are transfers)
``hwrite``       1      in   write
``hsize``        3      in   transfer size, must be word (010)
``hburst``       3      in   ignored, each beat is a single transfer
``hprot``        4      in   ignored
``hmastlock``    1      in   ignored
``hwdata``       32     in   write data
``hready``       1      in   previous transfer done, address phase valid
``hreadyout``    1      out  transfer done
``hresp``        1      out  0 OKAY, 1 ERROR
``hrdata``       32     out  read data
===============  =====  ===  ============================================

Scan
----

==============  =====  ===  ==========================================
Port            Width  Dir  Meaning
==============  =====  ===  ==========================================
``scan_en``     1      in   shift enable, test enable of every clock gate
``test_mode``   1      in   scan test, closes the lookup ports
``scan_in``     12     in   chain inputs
``scan_out``    12     out  chain outputs
==============  =====  ===  ==========================================

In the ``func`` mode ``scan_en`` and ``test_mode`` are held at 0. In the
``shift`` mode both are 1, both clocks run at 10 ns and the scan budget is half
the period. The chains are listed in the specification.

Handshakes
==========

A transfer on a valid/ready pair happens at a rising ``clk`` edge at which both
are high. Every ready and valid output of the block comes from a flop and does
not depend on the partner's signal in the same cycle.

* Key. The parser holds ``key_valid`` high and ``key_data`` stable until the
  transfer. ``key_ready`` may be low in any cycle. It is low in particular
  while the result buffer has no entry free for another key, and while the
  block's two-entry key input register is full after slots reserved for
  commands, engine steps or re-probes. It is also low from a core reset until
  the clear after reset is done, and while ``test_mode`` is 1.
* Wildcard result. The classifier presents results in packet order, each within
  20 cycles of the acceptance of its packet's key, and holds ``wc_valid``,
  ``wc_hit`` and ``wc_action`` stable until the transfer. ``wc_ready`` is high
  only while an accepted packet has no wildcard result, and not for a packet
  whose key still waits in the key input register.
* Merged result. The block holds ``res_valid``, ``res_action`` and ``res_src``
  stable until the transfer. ``res_ready`` may stay low for any time, and the
  block then fills its 32-entry buffer and lowers ``key_ready``. A core reset
  is the one case in which ``res_valid`` falls without a transfer.
* AHB-Lite. A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are
  high at a rising ``hclk`` edge. Reads and register writes get OKAY without
  wait states. A ``CMD_GO`` write takes one wait state, because its opcode
  arrives with the write data and decides between OKAY and ERROR. A ``CMD_GO``
  that gets ERROR takes its wait state and then the two ERROR cycles. An ERROR
  response takes two cycles, the first with ``hreadyout`` 0 and ``hresp`` 1,
  the second with both 1. IDLE and BUSY transfers get OKAY and have no effect.
  Around ``hresetn`` the slave differs from these rules as given under Fabric
  reset alone.

Results
=======

The merged result prefers an exact hit.

===========  ========================  ===============
``res_src``  Case                      ``res_action``
===========  ========================  ===============
00           no hit                    0
01           exact hit only            exact action
10           wildcard hit only         wildcard action
11           exact and wildcard hit    exact action
===========  ========================  ===============

Commands
========

Software writes the key and action, then writes the opcode to ``CMD_GO``.
``CMD_GO`` pushes the command into a four-entry queue towards the core and
gives it the next sequence number. The core sends the command to the shard that
the key hashes to. When it ends, its status returns through a four-entry status
queue and is read from ``STATUS``.

Register map
------------

Every register is 32 bits wide and, except the statistics shadows, is reset by
``hresetn``. Bits not listed read 0 and are ignored on write.

=======  ==============  =================  ===============  ===============
Address  Register        Access             Reset            Content
=======  ==============  =================  ===============  ===============
0x000    ``CMD_KEY0``    RW                 0                key bits 31:0
0x004    ``CMD_KEY1``    RW                 0                key bits 63:32
0x008    ``CMD_KEY2``    RW                 0                key bits 95:64
0x00C    ``CMD_KEY3``    RW                 0                key bits 127:96
0x010    ``CMD_ACTION``  RW                 0                [23:0] action
0x014    ``CMD_GO``      WO, reads 0        none             [1:0] opcode
0x018    ``CMD_INFO``    RO                 see below        queue state
0x01C    ``STATUS``      RO, a read pops    0                oldest status
0x020    ``ID``          RO                 0x464C_4302      block identity
0x024    ``STATS_SNAP``  RW                 see below        snapshot request
0x028    ``STATS_EXL``   RO                 none             exact hits [31:0]
0x02C    ``STATS_EXH``   RO                 none             exact hits [47:32]
0x030    ``STATS_WCL``   RO                 none             wildcard hits [31:0]
0x034    ``STATS_WCH``   RO                 none             wildcard hits [47:32]
0x038    ``STATS_MSL``   RO                 none             no hits [31:0]
0x03C    ``STATS_MSH``   RO                 none             no hits [47:32]
=======  ==============  =================  ===============  ===============

The revision byte ``ID[7:0]`` is 0x02 since release 1.1, which added the
statistics registers. Release 1.0 reads 0x464C_4301 and answers ERROR at
0x024 to 0x03C.

``CMD_INFO`` fields:

=====  =========================  ==============================================
Bits   Reset                      Meaning
=====  =========================  ==============================================
7:0    0                          sequence number of the next accepted CMD_GO
10:8   4                          commands that ``CMD_GO`` can accept now, 0
                                  to 4 (0 while bit 16 is 0)
16     core state                 core ready as the fabric side sees it (core
                                  out of reset and its clear after reset done)
17     0                          a status can be read from ``STATUS``
=====  =========================  ==============================================

``STATUS`` fields:

=====  ===============================================================
Bits   Meaning
=====  ===============================================================
31     valid, the other fields hold a status
14:12  shard that ran the command (0 for ABORTED)
11:8   status code
7:0    sequence number of the command
=====  ===============================================================

A read of ``STATUS`` returns one waiting status and removes it. Statuses of one
shard come out in the order of their commands. A read with no status waiting
returns 0 and removes nothing.

Opcodes and status codes
------------------------

A write of 1 to ``CMD_GO[1:0]`` starts an INSERT and a write of 2 a DELETE. The
command takes the values of ``CMD_KEY0`` to ``CMD_KEY3`` and ``CMD_ACTION`` at
the data phase of the ``CMD_GO`` write. Later writes to these registers do not
affect it. DELETE ignores the action.

====  =============  ==========================================================
Code  Name           Meaning
====  =============  ==========================================================
0     INSERTED       INSERT placed the key in a slot, after any kickouts
1     UPDATED        INSERT found the key, in a slot or the stash, and replaced
                     its action
2     STASHED        INSERT placed the key, and the last victim of its walk
                     went to the lowest free stash entry
3     FULL           INSERT found no place and changed nothing
4     DELETED        DELETE removed the key
5     NOT_FOUND      DELETE found no such key
6     ABORTED        the command was cut off by a core reset (top only)
====  =============  ==========================================================

INSERT never makes a second copy of a key. INSERT of a key that is present
updates it, and DELETE removes it from a slot or from the stash. INSERT can return FULL below
8,192 entries, because a key can only go into its own two buckets or the stash.

Sequence numbers are 8 bits wide. They start at 0 after ``hresetn``, and each
``CMD_GO`` with an OKAY response takes the next one, wrapping from 255 to 0. A
``CMD_GO`` with an ERROR response takes none. At most eight commands are
outstanding (four in the command queue and four in flight or in the status
queue), so a number is never in use twice.

Error responses
---------------

A transfer with an ERROR response changes nothing. It writes no register, pops
no status and takes no sequence number.

=====================================================  ==========
Transfer                                               Response
=====================================================  ==========
address from 0x040 to 0xFFC                            ERROR
``haddr[1:0]`` not 0                                   ERROR
``hsize`` not word                                     ERROR
write to ``CMD_INFO``, ``STATUS``, ``ID`` or a shadow  ERROR
``CMD_GO`` with opcode 0 or 3                          ERROR
``CMD_GO`` while ``CMD_INFO[10:8]`` is 0                ERROR
``CMD_GO`` while ``CMD_INFO[16]`` is 0                 ERROR
``STATS_SNAP`` write while ``STATS_SNAP[0]`` is 1      ERROR
``STATS_SNAP`` write while ``STATS_SNAP[16]`` is 0     ERROR
shadow read while ``STATS_SNAP[0]`` is 1               ERROR
read of ``CMD_GO``                                     OKAY, 0
=====================================================  ==========

The last two ``CMD_GO`` cases are decided by the same values that a read of
``CMD_INFO`` in that cycle would return, and the ``STATS_SNAP`` and shadow
cases by the values that a read of ``STATS_SNAP`` in that cycle would return.

Hit statistics
==============

The block counts merged results as they leave, by class. A result counts at
the ``clk`` edge at which it transfers on the result port.

==========  ===================  ==============================
Counter     ``res_src``          Shadow words
==========  ===================  ==============================
exact       01 or 11             ``STATS_EXL``, ``STATS_EXH``
wildcard    10                   ``STATS_WCL``, ``STATS_WCH``
no hit      00                   ``STATS_MSL``, ``STATS_MSH``
==========  ===================  ==============================

The counters are 48 bits wide, so at the line rate of 1.19 G lookups/s they
wrap after about 65 hours. They start from 0 at every core reset and wrap from
2^48 - 1 to 0. Software cannot read them directly. It reads a snapshot:

1. Write any value to ``STATS_SNAP``. The write requests a snapshot and sets
   ``STATS_SNAP[0]``.
2. Read ``STATS_SNAP`` until bit 0 is 0.
3. Read the six shadow words in any order. A high word holds bits 47:32 of its
   counter in bits 15:0.

The core copies all three counters into the shadows at one ``clk`` edge, so
the shadows hold the counts of one instant. That instant is a ``clk`` edge
after the end of the ``STATS_SNAP`` write and before the read that returns bit
0 as 0. The shadows then keep their values until the next snapshot. Neither
reset changes them, and from power-up until the first snapshot their content
is undefined. A shadow is never read while it can change, because a shadow
read gets ERROR while a snapshot is pending. Once a read of ``STATS_SNAP``
returns bit 0 as 0, every shadow read gets OKAY and returns the same value
until the next ``STATS_SNAP`` write or fabric reset.

A snapshot is taken at most once for each accepted ``STATS_SNAP`` write, and
never without one.

``STATS_SNAP`` fields:

=====  =====  ==============================================================
Bits   Reset  Meaning
=====  =====  ==============================================================
0      0      snapshot pending, from the requesting write until the shadows
              are loaded and the handshake with the core is over
16     core   core ready, the same value as ``CMD_INFO[16]``
=====  =====  ==============================================================

While the core is out of reset, bit 0 falls at most 8 ``hclk`` plus 8 ``clk``
periods after the write ends (about 22 ns at the nominal clocks), which
includes one extra edge at each synchronizer for metastability. A
``STATS_SNAP`` write that finds bit 16 at 0 gets ERROR, because the counters
are in reset or about to be.

Resets
======

Each reset is sampled on the rising edge of its own clock. Its minimum pulse is
one period of its own clock, 800 ps for ``rst_n`` and 2.0 ns for ``hresetn``. A
shorter pulse may be missed. Either reset can be applied alone, in any state
and during traffic. No port accepts a transfer while the logic behind it is in
reset.

Each reset reaches the logic through a two-flop synchronizer, so the logic acts
on it two edges late. Below, edge 1 is the first rising edge of the reset's own
clock that samples it low, and edge n is the last one.

Core reset alone
----------------

* The lookup ports can still transfer a key, a wildcard result or a merged
  result at ``clk`` edges 1 to 3. ``key_ready``, ``wc_ready`` and ``res_valid``
  are low from edge 4 until the clear after reset is done, which takes at least
  256 cycles after ``rst_n`` rises and ends within 262 cycles of the first
  ``clk`` edge that samples ``rst_n`` high. The logic behind the ports enters
  reset at edge 4, so the transfers at edges 1 to 3 are discarded with every
  other packet in flight. A key offered in the first cycle with ``key_ready``
  high after the clear is accepted.
* Results of keys accepted up to edge 3 are never returned, and a result
  waiting on the result port is dropped.
* The block takes no wildcard result until the issue stage has taken a new
  key, and it cannot tell a result left over from before the reset from a new
  one. The upstream rule below keeps the old results out.
* AHB reads and writes of ``CMD_KEY0`` to ``CMD_ACTION`` work as usual.
* The statistics counters restart from 0 at edge 4. A ``STATS_SNAP`` write
  gets ERROR while ``STATS_SNAP[16]`` is 0, which is the same window as for
  ``CMD_GO``. Reads of ``STATS_SNAP`` and of the shadows work as usual, and the
  shadows keep the last snapshot.
* A snapshot that is pending when ``rst_n`` falls, or that is requested
  after the fall and before ``STATS_SNAP[16]`` falls, completes exactly once
  while ``hresetn`` stays high. If the core copied the counters before its
  logic entered reset at edge 4, the shadows hold those counts and the
  snapshot may complete during the reset. Otherwise the core copies the
  counters, which are then all zero, when its logic leaves reset, and
  ``STATS_SNAP[0]`` stays 1 until then.
* ``CMD_GO`` gets ERROR while the fabric side sees the core in reset, which is
  the window in which ``CMD_INFO[16]`` reads 0. This window starts a few
  ``hclk`` cycles after ``rst_n`` falls and ends a few ``hclk`` cycles after
  the clear after reset is done.
* Every command accepted before the window whose status has not been read
  returns exactly once through ``STATUS``, in any order. Every such status
  reads back as ABORTED with shard field 0, also one that ``CMD_INFO[17]``
  showed before the reset, and can be read from the start of the window.
  This includes commands accepted between the fall of ``rst_n`` and the start
  of the window, commands still queued or in flight, and statuses still in the
  status queue. Between the fall of ``rst_n`` and the window, ``STATUS`` may
  return a status as it is, or 0 while the status is on its way to ABORTED.
  The clear after reset empties the table, so none of these
  commands has an effect that survives.

Upstream rule. After ``rst_n``, the parser, classifier and action engine must
discard every packet in flight before ``key_ready`` rises. A wildcard result
left over from before the reset would otherwise be paired with a new packet.

Fabric reset alone
------------------

The slave's logic is in reset at ``hclk`` edges 3 to n + 2, because
``hresetn`` reaches it through a two-flop synchronizer. The last two of these
edges come after ``hresetn`` has risen. The AHB port also samples ``hresetn``
at each edge, so that it never ends a transfer while the logic behind it is in
reset or about to enter it. Such a transfer is held with ``hreadyout`` low and
served once the reset is over.

* ``hreadyout`` is 1 and ``hresp`` is 0 after every edge that samples
  ``hresetn`` low. A wait state or an ERROR under way at such an edge ends
  with this OKAY, and the next data phase starts from an idle slave, so an
  IDLE or BUSY transfer then gets OKAY without wait states.
* A transfer whose data phase is under way at edge 1, or whose address phase
  is at edge 1, meets the slave before its reset. It ends by edge 2 at the
  latest and is served with the values from before the reset. Such a transfer
  that would get ERROR ends with OKAY instead, has no effect, and a read then
  returns 0. So does a transfer that still waits for the reset handshake of an
  earlier pulse. The reset then clears its write. A ``CMD_GO`` among these
  transfers may still be queued, and then counts as queued at the reset.
* A transfer whose address phase is at an edge that samples ``hresetn`` low,
  from edge 2 on, ends with OKAY at the next edge and has no effect. A master
  in reset drives IDLE, as AHB-Lite requires, so only a master that ignores
  the reset reaches this case.
* A transfer whose address phase is at edge n + 1 or n + 2 is held with
  ``hreadyout`` low and ``hresp`` 0. At edge n + 3 it is served as if its
  address phase came then, so a read or register write ends at edge n + 4
  with the values after the reset. ``CMD_GO`` writes, reads of ``CMD_INFO``
  and accesses to ``STATS_SNAP`` and the shadows then wait as described
  below. Note that edge n + 1 of a one-cycle pulse is edge 2, the first cycle
  after ``hresetn`` rises.
* Every register returns to its reset value. Sequence numbers restart at 0,
  and ``STATUS`` reads 0 until a new command ends.
* A pending snapshot is dropped, whatever the state of the core, and
  ``STATS_SNAP[0]`` reads 0 once the wait below is over. The core may still
  copy the counters for a request made before edge 3, but any such copy is
  over before the wait ends, so the shadows then hold either the snapshot
  before the reset or that copy. The shadows are not reset.
* The lookup path runs on without a break.
* A command that was queued or in flight may still take effect. Such a
  command ends before any later command to its shard starts. No status is
  returned for it, and its late status is never matched to a new sequence
  number.
* From edge n + 3 on, transfers are served as usual, except that ``CMD_GO``
  writes, reads of ``CMD_INFO`` and every access to ``STATS_SNAP`` and the
  shadows wait (``hreadyout`` low) until the reset handshake with the core has
  ended. If the fabric side sees the core in reset, ``CMD_GO`` writes and reads
  of ``CMD_INFO`` are served at once, and an access to ``STATS_SNAP`` or a
  shadow gets ERROR, because the snapshot handshake may still be settling.
  After the wait, ``CMD_GO`` and a ``STATS_SNAP`` write follow the usual rules,
  an accepted command runs normally and an accepted snapshot is taken. A
  transfer that gets ERROR for its address, its size or a write to a read-only
  register (a shadow write, for example) gets it at once and does not wait.

A transfer held by that wait ends no later than 9 ``hclk`` periods plus 5
``clk`` periods after edge n, which is the 11th ``hclk`` edge after edge n at
the nominal clocks. If ``hresetn`` was also low within the 8 ``hclk`` periods
plus 10 ``clk`` periods before edge 1, the handshake of that earlier pulse must
end first, and the bound is 12 ``hclk`` periods plus 10 ``clk`` periods (the
16th edge at the nominal clocks). The bounds include one extra edge at each
synchronizer for metastability.

Both resets
-----------

At power-up both resets are applied. The block then starts with an empty table,
sequence number 0 and the statistics counters at 0, and ``CMD_GO`` and
``STATS_SNAP`` writes get ERROR until ``CMD_INFO[16]`` is 1. The shadows are
undefined until the first snapshot.

A fabric reset drops a pending snapshot whatever the state of the core, and
the rule of a core reset alone holds only while ``hresetn`` stays high. So a
snapshot pending when both resets are applied, in either order or together,
is dropped, no copy is made after both resets end, and the shadows hold the
older snapshot or a copy made before the core's logic entered reset. While
the fabric waits for the handshake after its reset and sees the core in
reset, every ``STATS_SNAP`` and shadow access gets ERROR, also during a long
``rst_n``.

Ordering and collisions
=======================

=============================================  =================================
Requests that meet                             Outcome
=============================================  =================================
a lookup and an engine write on one bucket     The lookup sees the old or the
or on the stash                                new state of the table, never a
                                               state without an entry that is in
                                               both. The engine writes every
                                               entry to its new place before it
                                               overwrites the old one, and the
                                               stash compare is aligned with the
                                               SRAM read. A miss whose buckets or
                                               stash changed after its read is
                                               probed again and returns the new
                                               state.
a lookup and an INSERT or DELETE of the        A key accepted before the
same key                                       ``CMD_GO``'s wait state ends gets
                                               the old result. A key accepted
                                               after the status can be read gets
                                               the new result. In between,
                                               either.
                                               In packet order the results of one
                                               key never go back to the old
                                               result once the new one has been
                                               returned.
a lookup of a key that a walk moves            Always found, with its action.
two lookups of one key                         Results in packet order, also when
                                               one of them is probed again.
two commands on one key, or on one shard       They take effect and return their
                                               statuses in ``CMD_GO`` order,
                                               because a shard runs one command
                                               at a time and the top holds the
                                               second until the first's status
                                               is queued.
commands to different shards                   They may end and return statuses
                                               in any order. Software matches
                                               them by sequence number.
two shards ending in the same cycle            Both statuses are kept, and their
                                               order is free.
a command and a stash drain in one shard       The command waits for at most one
                                               drain sequence. A drain changes
                                               no lookup result.
a ``STATUS`` read and a status arriving        The read returns a status that
                                               is already visible, or 0. No status
                                               is lost or returned twice.
a ``CMD_KEY`` or ``CMD_ACTION`` write and an   The queued command keeps the
earlier ``CMD_GO``                             values of its own ``CMD_GO``.
keys, commands, engine steps and re-probes     The issue rules of the
for one issue slot                             specification decide. A re-probe
                                               is never held back.
a wildcard result and keys                     A wildcard result is accepted only
                                               for a packet whose key has been
                                               accepted, and it is paired with
                                               the oldest such packet without
                                               one.
a ``STATS_SNAP`` write while a snapshot is     ERROR. The pending snapshot is
pending                                        not changed.
a shadow read while a snapshot is pending      ERROR.
a snapshot and result transfers                The shadows hold the counts of
                                               one ``clk`` edge, as in Hit
                                               statistics.
a snapshot and ``rst_n``                       Completes, as in Resets.
a snapshot and ``hresetn``                     Dropped, as in Resets.
a snapshot and both resets                     Dropped, as in Both resets.
a command and ``rst_n``                        ABORTED, as in Resets.
a command and ``hresetn``                      May take effect, no status, as in
                                               Resets.
a lookup and ``rst_n``                         No result.
=============================================  =================================

Shard ports
===========

``flc_shard`` is the hardened partition. Its ports are seen from the shard, and
all are on ``clk``. Every output comes from a flop and every input goes to a
flop before any logic.

===================  =====  ===  ================================================
Port                 Width  Dir  Meaning
===================  =====  ===  ================================================
``clk``              1      in   core clock
``rst_n``            1      in   synchronous reset, active low, already
                                 synchronized at the top
``scan_en``          1      in   shift enable, clock gate test enable, blocks the
                                 SRAM chip enables
``scan_in``          4      in   chain inputs
``scan_out``         4      out  chain outputs
``req_valid``        1      in   this shard gets an operation in this slot
``req_grant``        1      in   this shard gets this slot for a re-probe or an
                                 engine step
``req_op``           2      in   0 LOOKUP, 1 INSERT, 2 DELETE
``req_key``          128    in   key
``req_bucket0``      8      in   way-0 bucket (``H3_0[7:0]``)
``req_bucket1``      8      in   way-1 bucket (``H3_1``)
``req_tag``          5      in   result buffer entry
``req_action``       24     in   action of an INSERT
``rsp_valid``        1      out  lookup response, one-cycle pulse
``rsp_hit``          1      out  exact hit
``rsp_action``       24     out  action of the hit
``rsp_tag``          5      out  tag of the lookup
``eng_busy``         1      out  command running, or clear after reset
``eng_done``         1      out  one-cycle pulse, command ended
``eng_status``       4      out  status code (0 to 5) with ``eng_done``
``eng_slot_req``     1      out  the engine has a step waiting and has found no
                                 SRAM cycle that it may use for 4 cycles
                                 (level)
``reprobe_req``      1      out  the re-probe queue is not empty (level)
===================  =====  ===  ================================================

``req_valid`` and ``req_grant`` are decoded per shard, and the other request
fields are one bus shared by all shards. ``req_valid`` and ``req_grant`` are
never high together. ``req_valid`` with INSERT or DELETE is a command, and the
top sends one only to a shard that has no command in flight and has finished
its clear after reset. A lookup or re-probe sampled at edge n returns
``rsp_valid`` after edge n + 3. A stale miss returns nothing at that edge and
comes back later as a re-probe with the same tag. The top grants a shard with
``reprobe_req`` the next slot, and grants ``eng_slot_req`` by the token rules.
