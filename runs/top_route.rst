Top clock tree and routing
==========================

Run T4 built the top on the views of the routed shard (S9) with
``make LEVEL=jhelum_flc handoff``. The RTL is that of the freeze, with the issue
select and the two late-accept counts of b0db75f.

Clock tree
----------

The tree stage (``flow/jhelum_flc_cts.tcl``) takes the eight shard clock pins off the
clk net, builds a trunk from the south-centre pin up the channel to the spine centre
and out along the spine to one buffer in front of each shard pin, and hangs the top's
flops and clock gates on taps along the spine. A chain of delay buffers ahead of each
tap holds it back to the shard pin arrival plus the shard's own latency (the midpoint
of the clock tree paths in its slow view, 206 ps). hclk has its own taps, balanced to
the latest of those on the spine. Figures at SS with placement parasitics::

    trunks: 6 buffers (BUFx16f_ASAP7_75t_SL) and 8 shard pin buffers
    taps: 22 route buffers and 52 delay buffers
    shard pins 225.9 to 227.2 ps (spread 1.2 ps)
    top clk flops and gates 443.1 to 473.4 ps
    clk flat, shard flops at pin plus latency: insertion 473.4 ps, skew 41.5 ps
    hclk: insertion 420.1 ps, skew 69.2 ps

Two trials on the placed shard's views (ideal clocks inside the shard, 466 fF on its
clock pin) had put the shard pins at 410 ps and the top flops at 716 ps. The views of
the routed shard show a 13.6 fF pin and a real latency, which brought the whole tree
under the 600 ps. The hclk flops next to the AHB pins on the south edge were first fed
back down from the spine and came 200 ps late; they now take their clock next to the
pin.

Global route
------------

The first global route of T4 ended with 1,421 gcells of overflow. All of it lay on
seven nets between a repair buffer at the foot of one channel and a port buffer at the
foot of another: the shards reach the north and south edges and block M1 to M6, and M7
runs vertically, so such a wire must climb to the spine, which the router did not
find. The tree stage now moves each such buffer into its load's channel (8 buffers),
and the global route then has no overflow::

    slow setup WNS -98.0 ps, TNS -865.2 ps, hold WNS 13.3 ps
    fast setup WNS 20.0 ps, hold WNS 6.0 ps
    global route overflow 0, 327,001 um

The worst slow path was ``scan_out[3]`` against a quarter of the period outside, which
the SDC no longer sets outside the shift mode, since the chain ends carry nothing
there. The functional misses left are the wildcard count (-22.6 ps), the command
sequence numbers (-19.2 ps) and ``wc_ready`` (-15.9 ps).

Detailed route and final
------------------------

Detailed routing took 66 minutes on ten threads and ran 5,172, 682, 394, 27, 20 and
then 14 to 9 markers over its twelve passes. The nine left are M5 spacing between
signal wires and a VDD strap at the spine's south edge (y = 152.46 um). Routing those
nets again through ``route_fix.tcl`` started a full pass of the whole top, which was
stopped after two minutes, so the final stage took the detailed route as it was.
The final netlist first carried nine nets with the names of their clock buffers, which
Yosys refused; the final stage now renames such nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - clock tree
     - -125.4
     - -3,589.9
     - +3.7
     - insertion 473.4 ps, skew 41.5 ps (estimate)
   * - global route
     - -98.0
     - -865.2
     - +6.0
     - overflow 0, 327,001 um
   * - detailed route, extracted
     - -29.8
     - -1,900.8
     - -6.1
     - 9 markers, 288,010 um

The setup and hold figures after detailed routing were read with the SDC in which the
scan ports take nothing outside the shift mode, while placement and the tree were
repaired with a quarter of the period outside. Hold repair therefore never saw the
scan-in pins with their zero minimum delay.

Runs T5 and T6
--------------

T4's sign-off run called for changes in the tree stage, the grid and synthesis:

- Synthesis keeps the RTL's registers. The one-hot AHB phase had no row for the all-zero
  code, which held the slave there through reset in sign-off's power run, and started
  multi-hot from all ones.
- The M5 straps stand 2.7 um apart in place of 5.4 um, and the shard's macro grid has a
  1.08 um halo, so that the spine's straps and rails end short of the shard edges. The
  nine T4 markers lay where an M5 strap ran beside a shard pin's wire.
- After the edge moves, the tree stage repairs again with nets cut to 100 um and a fifth
  of the slew limit spare, and the margins are 25 ps for setup and 15 ps for hold.
- The scan ports take 5% of their period outside in func mode.

T5 tried these on the S9 views, outside make, in its own folder. Its first tree showed a
fault of the tree stage: a clk group next to the south pins had its route start hung on
the shared delay chain at the spine centre, and the 166 um wire back down took that
chain's slew to 230 ps. Every clk tap came 60 to 80 ps past its target, and the flat
skew was 124.6 ps. South groups now stay off the shared chain. T5's second tree and
global route::

    clk flat, shard flops at pin plus latency: insertion 483.8 ps, skew 48.9 ps
    hold repair: 3747 buffers (margin 15 ps)
    5_1_grt: slow setup WNS -7.5 ps, TNS -7.6 ps, hold WNS 22.7 ps
             fast hold WNS 14.0 ps, overflow 0

T5's detailed route was stopped after its second pass (5,903 and 987 markers) to free
the cores for T6.

T6 is the make run on the S10 views. Its first global route failed with 204 gcells of
overflow, all on ``scan_in[1]``: repair after the edge moves had put the port's first
buffer at the foot of the next channel, and no horizontal layer crosses a shard. The
edge step now also moves the buffers that an input port drives into the port's channel,
and runs again after the repair. The second tree then let the hclk taps run away: their
target was taken again after every pass and followed each overshoot, to 571 ps with 170
ps of skew. The target is now taken once, before any delay.

T6 then ran to the end. Detailed routing took 80 minutes on ten threads and ran 5,938,
863, 540, 11, 8, 7, 2, 2 and 0 markers, so the route ends clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - clock tree
     - -77.7
     - -1,511.8
     - +9.8
     - clk insertion 482.7 ps, skew 44.3 ps; hclk 430.2 ps, 84.8 ps (estimate); 3,621 hold buffers
   * - global route
     - -139.8
     - -947.2
     - +13.0
     - overflow 0
   * - detailed route, extracted
     - -206.9
     - -1,739.9
     - -6.3
     - 0 markers

Everything that fails setup lies on one path, from ``haddr`` into the ``hrdata``
flops. The AHB pins and the ``hrdata`` flops are at the foot of the centre channel on
the south edge, but the placer put the slave's address decode in the west channel, so
the read path climbs the centre channel, crosses the spine, goes down and up the west
channel and comes back. Its wire buffers take 100 to 140 ps each, and one of them drives
the 513 ps slew that the electrical check reports. In T5 the same path had +48 ps at
global route, so the placement of this logic decides it. A region for the AHB slave
between its pins and the spine is the next change. The clk group misses by up to
23.2 ps as well, into the issue credits (``u_issue.tokens``), the result buffer's
``res_action`` flops and the wildcard count, and ``scan_out[5]`` misses its 5% share
outside by 18.8 ps.

The FF hold miss of -6.3 ps is on the ``hrdata`` outputs: their flops hang on the
south hclk tap, which arrives about 50 ps ahead of the hclk mean arrival that the port
budgets count from.

Placement regions for the hclk logic (trials on T6's placement)
---------------------------------------------------------------

The hclk logic is the fan-in of every hclk register and of the AHB outputs, found by
query in the placed netlist. ``flow/jhelum_flc_regions.tcl`` moves it after the first
global placement into a box on the spine above the centre channel, keeping each cell's
rank in x and y, holds it there (FIRM) and places the rest again around it. The
placer's own regions stopped at the first iteration (GPL-0304, the region's density
taken as zero), so the box is held by placement status instead.

The trials ran global placement, repair and detailed placement on T6's synthesized
netlist and S10's views, and were judged at placement with ideal clocks:

- T6 as built: the haddr to hrdata path at -13 ps at placement (-206.9 ps once routed).
- With the hclk box: +79 to +83 ps on that path over the trials; the clk group met
  except where noted below.
- Gates that also feed clk registers first went into the box. One of them stretched a
  status queue write from the core reset indication across the spine and back; such
  shared gates now stay out of the box. The clk registers that the hclk side reads
  across the crossing first followed the read mux into the box and their writes missed
  by 22 ps; they now keep the places of the first placement.
- A second box for the key handshake logic by the key pins put ``u_issue.tokens`` at
  -58 ps and was dropped.

Chain tails
-----------

In T6, ``scan_out[5]`` missed its 5% share outside by 18.8 ps in the func mode, since
the last flop of its chain sat inside ``u_shard7`` across the die. ``flow/scan_stitch.py``
now ends each chain that leaves the shards (chains 0 to 7) at one added scan flop
(``scan_tail_N``, ``SDFHx1``) by its ``scan_out`` port, clocked by ``clk``. Each of those
chains is one flop longer.

Trials T7a and T7b on the S11 shard
-----------------------------------

Both trials built the top with ``make LEVEL=jhelum_flc route``, T7a at commit 8cd3fb9 and
T7b with the box change of 04e9401, from the RTL with DR-17,
the hclk box and the chain tails, on views of the S11 shard written from its detailed
route before the ECO (the ECO of S11 adds five buffers, so its views differ little).
Both stopped at global route with overflow, so neither was routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Box spread
     - Threads
     - Placed clk WNS (ps)
     - Tree clk WNS (ps)
     - Tree hclk WNS (ps)
     - Global route overflow
   * - T7a
     - by count
     - 4
     - -2.5
     - -26.2
     - not kept (+108.5 placed)
     - 21, at x = 227 um
   * - T7b
     - by area
     - 8
     - -50.7
     - -90.9
     - +72.8
     - 3, one gcell at x = 200 um

The hclk group, which missed by 206.9 ps in T6, now has about 70 ps to spare after the
tree, and the hclk insertion fell from 462.9 ps to 335.2 ps with 38.2 ps of skew (T7b,
placement parasitics).

T7a overflowed in a column of gcells 2.5 um inside the box's west edge. The box had
spread its cells evenly by count, and the command queue's flops, which come first in x,
filled that column to 65% of its area (142 flops and hold buffers in 3 um by 31 um).
The box now spreads by cell area. In T7b the column is gone and the only overflow is one
gcell in the clk logic west of the box.

The clk group misses on the same paths in both trials, and by more in T7b:

- ``wc_valid`` into ``u_result.wildcard_owed``, ``wildcard_pointer`` and ``wc_ready``.
  The port's budget leaves half the period outside, and the path inside runs from the
  pin through about 110 ps of wire buffers and eight gates of the accept, count and
  room logic before the registers.
- ``key_valid`` into ``u_issue.tokens`` (-26.8 ps in a query on T7a's tree), the same
  shape: the port's 40% outside, then the handshake and credit count.
- ``u_command.sequence_number`` in T7b (-60.8 ps).

The first two are port-to-register paths whose logic cannot be moved closer to the
pins than it is. The latency run uses 10 of its 13 cycles, so a register stage on the
wildcard and key handshakes is the next change. It changes the pipeline, so it needs the
fresh review and its row in the design review, and both benches, coverage and mutants
again; it was not started in this session.

Runs T8 and T9: key and wildcard input registers
------------------------------------------------

A query on T7b's tree gave the shape of both misses (SS, placement parasitics)::

    wc_valid (in)          400.0 outside, then 47.6 at the pin
    wire16497, wire3736    wire buffers down the channel, 65 ps
    NAND2, 2 buffers, OR2, AO21, OR2, AO21, OAI21, AND3
    u_result.wildcard_owed[5]_reg/D                       slack -134.2

    key_valid (in)         320.0 outside, then 53.7 at the pin
    3 wire buffers         107 ps
    NAND2, AND4, OA211, AOI211, 2 buffers, AND3, AO21, OA21
    u_issue.tokens[1]_reg/D                               slack -95.4

Synthesis had folded the late accept deep into the count and room logic, so both pins
drove eight gates after a long wire. The change (DR-18 to DR-21 in the design review):

- a two-entry key input register at edge 0, whose data flops load while an entry is
  free, so that ``key_valid`` reaches only its valid bits, pointer and ``key_ready``;
  the issue stage works from its flops, a key waits there two slots at most, and the
  latency is 11 cycles;
- the wildcard transfer registered in its own valid flop, with the owed count and
  pointer one edge behind it and the late transfer only selecting the next
  ``wc_ready``.

T8 placed and routed globally the first form of the change (the key register without
the due rule of DR-19 and the buffer check of DR-20), and T9 the final form. Both ran on
the S11 shard's views, with the same flow as T7b.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - T7b, clock tree
     - -79.1
     - -3,783.2
     - +14.9
     - 2,727 hold buffers, 10,212 cells without buffers
   * - T8, placement
     - +21.2
     - 0.0
     - n/a
     - 11,136 cells without buffers
   * - T8, clock tree
     - +23.9
     - 0.0
     - +13.7
     - 2,781 hold buffers
   * - T8, global route
     - +24.7
     - 0.0
     - +14.9
     - overflow 0
   * - T9, placement
     - +24.3
     - 0.0
     - n/a
     - 11,120 cells without buffers
   * - T9, clock tree
     - +21.9
     - 0.0
     - +15.0
     - 3,223 hold buffers; clk 498.0 ps and 43.4 ps of skew flat, hclk 332.8 ps and
       37.5 ps (estimates)

The clk group is met after the tree in both, and neither global route overflows. The
key register adds about 900 cells (256 data flops and their muxes). T8 was stopped at
the start of detailed routing, because its RTL was not the final form.

T9 then ran to the end of detailed routing, which took 179 minutes on ten threads
(6,776, 1,058, 741, 21, 9, 3 and 0 markers, so the route ends clean):

.. list-table::
   :header-rows: 1

   * - T9 stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - global route
     - +9.7
     - 0.0
     - +9.3
     - overflow 0
   * - detailed route, extracted
     - -0.2
     - -0.2
     - -1.5
     - 0 markers; hold TNS -2.0 ps

The one setup miss is ``return_action[0]``, the return register at the spine centre,
and the hold misses are an ``exact_action`` flop of the result buffer (-1.5 ps) and a
scan input there (-0.5 ps). The worst FF hold fell from +9.3 ps at global route to
-1.5 ps extracted, 10.8 ps apart (T6: 19.3 ps), so the tree stage's 15 ps hold margin
(3,223 hold buffers in T9) is not more than the layout takes, and it was left as it is. The ECO stage found 1 slew and 1 fanout miss, the
setup endpoint and 72 hold endpoints under its 6 ps margin (2 repair buffers, 1 Vt
swap, 59 hold buffers), and was stopped during the router's check of its input.

T9 is a trial, not the final top. While it routed, the ``commands`` run of the top bench
was given a phase that makes keys wait two slots, and it found the first form of the
due rule of DR-19 one edge late: the due flag went through a flop of its own before the
issue stage's ready flop, so a key that had waited behind the head was taken at its
fourth edge (latency 14). The rule now feeds the ready flop directly (commit 4d45b74),
so T9's netlist is not that of the RTL. The top is to be run again from synthesis on
that RTL. T9 was finished from its detailed route with the ECO stage bypassed in a
scratch checkout, for the routed picture and a sign-off trial of its layout.

IR study by position
--------------------

``scripts/ir_study.tcl`` now reports, for each hot-shard position and rail, the top's
drop, the hot shard's own drop at 1.25 times its power and their sum against 3%, and
the VSS straps of the spine match the VDD straps. It ran once on the databases of T6
and S10: the worst sum was 2.828% on VDD with the hot shard at south 4, and every
position passed on both rails (estimated loads). That table was not kept in this
record, and the study has not run on a top built on S11.

Sign-off trial of T9
--------------------

``signoff run signoff/jhelum_flc.toml --only ...`` on T9's final database, in the
scratch checkout that built it (so without the lock, and with the bench of the fixed
RTL against T9's older RTL), with the bench-derived checks and DRC left for the
result. It gave::

    FAIL  structure    fail drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...
    FAIL  crossings    fail unlisted/func: hresetn (asynchronous) to hreadyout_reg (hclk)
    OPEN  electrical   fail slew/func/SS: 1 pins over; worst wire15128/A 0.3387 ns (at most 0.32)
    FAIL  slack        fail hold/func/FF: -0.00154 ns, u_result.merge_action[15]_reg/QN to u_result.exact_action[567]_reg/D
                       fail setup/func/SS: -0.000163 ns, u_shard5/rsp_action[0] to return_action[0]_reg/D
    FAIL  clocks       fail port_skew/func/SS/clk: 0.040418 ns (at most 0.04), scan_tail_6/CLK at 0.4655, mean 0.4251
    PASS  placement, size, design, grid, macros, parasitics, corners, power, exceptions,
          constrained, sdc, routing, lvs, ir

The sign-off trial no longer fails T6's setup at TT, the output setup of
``scan_out[5]``, the hold of the ``hrdata`` outputs or the clock pin's slew, so those
pending rows were removed. What it found, and what follows:

- The chain tails left the chain net with its port's name, so the written netlist
  drove each ``scan_out[0]`` to ``[7]`` twice. ``flow/scan_stitch.py`` now renames
  that net; its output for the shard is unchanged byte for byte.
- The AHB slave's ``hreadyout`` flop, which samples ``hresetn`` (DR-17), is now named
  ``hreadyout_reg`` by synthesis, and the crossing entry names it so.
- The scan tail flops by the south pins are clocked 40 ps after the mean of the port
  registers, through the delay chains of the south taps, against a 40 ps limit.
- Flat timing of T9 with S11 (``make flat``, func SS) passes setup (+8.2 ps) and hold
  (+25.8 ps), but the clk skew over all flops is 111.7 ps against 100 ps: the west
  shards' flops (``u_shard0``, ``1``, ``4``, ``5``) are clocked about 39 ps after the
  east ones. The trunk's halves mirror each other, and their shard pins were 0.9 ps
  apart after the tree with placement parasitics. Routed, the one net from the
  trunk buffer at the spine centre to both arm buffers reaches ``clock_west_1/A``
  after 59.4 ps of wire with a 180.9 ps slew, and ``clock_east_1/A``, as far away,
  after 25.9 ps with 93.8 ps. Its east branch runs 113.8 um on M6, while the west
  branch took 65.6 um of M6, 55.8 um of M4 and 18 um of M2 and M3 through the
  spine's crowded west half. The trunk nets have no non-default rule and may use
  any layer from M4 up. Holding them to M6 and M7, or giving them a wide rule,
  is the next change. The same run left 16 nets of the ``scan_out`` buffers
  unannotated.

None of these was rerun, because the top must be built again on the fixed RTL.

Run T10: the final RTL
----------------------

T10 builds the top from synthesis on the RTL with the due fix and on the mended scan
stitch, with the same flow as T9. It placed at -140.8 ps (TNS -20,416 ps, ideal
clocks), against +24.3 ps for T9, and was at -147.6 ps after the tree. The worst paths
start at the status queue's synchronised read pointer, run through ten XNOR gates of
its Gray decode into the status credit, ``command_ready`` and the issue arbiter, and
end in ``u_issue.tokens``, ``u_issue.candidate_*`` and ``u_command.sequence_number``::

    u_status_queue.g_sync[2].u_read_to_writer.out_reg/QN     80.4
    _11980_ ... _11988_ (XNOR2 x 9, one buffer)              529.1
    _12002_ AO211, AND4, OA211, AOI211, 2 buffers, OR2, OAI21, OA21
    u_issue.tokens[1]_reg/D                                  885.2   slack -140.8

The same logic was in T9, whose placement report does not list it among its worst
paths, and why it became critical in T10 was not established. Registering the
decoded status count before it reaches the credit would cost the command path one
cycle and take the chain out of the arbiter's cycle. That change is not made, and T10
was not routed further.

Run T11: the cause of T10's miss, and wide trunk nets
-----------------------------------------------------

T10's placement was not a change of logic. Its netlist matches T9's within 21 cells,
but its wire length after global placement was twice T9's (489,000 um against 242,000
um, measured over all signal nets of ``3_1_global.odb``), and every worst path ran
through long wires. The top places twice: once free, and once more after the hclk logic
is held in its box (``flow/jhelum_flc_regions.tcl``). In T10 the second placement
reached 14% overflow at 400 iterations with 240,000 um, then went on toward the
placer's default stop of 10% for 1,280 more iterations while its density penalty rose
from 1e-5 to 1e16, and the wire length grew to 489,000 um::

      400 |   0.1424 |  2.404838e+05 |   -0.11% |  2.43e-05
      700 |   0.1125 |  3.150122e+05 |   +1.05% |  2.69e+00
     1300 |   0.1063 |  4.396689e+05 |   +0.34% |  3.31e+10
     1682 |   0.0999 |  4.892249e+05 |          |  9.11e+16

The top's cells fill 13% of the free area outside the shards, and the placer spread
them over the channels to take the last few percent of overflow out. T9 had reached the
same stop without that. Both placements now stop at 12% (``PLACE_OVERFLOW``), and
legalization places the rest. T11, on the same netlist as T10::

    3_1_global   wire length 248,000 um (second placement ends at iteration 506)
    3_place      setup WNS +23.9 ps (T10 -140.8 ps), ideal clocks
    4_cts        SS setup +25.0 ps, hold +15.1 ps; FF hold +10.0 ps; 2,963 hold buffers
    5_1_grt      SS setup +24.2 ps, hold +25.4 ps; FF hold +15.0 ps; overflow 0

The shard's placement and global route with the changed scripts were rebuilt and are
unchanged byte for byte, so S11 stands.

The clock trunk. Two ways of keeping the trunk nets off M4 to M2 were tried on T11
and dropped. With every non-leaf clock net held to M5 and up (``set_routing_layers
-clock``), about 600 nets of the tap trees competed for M6 in the spine, and global
route still had overflow after 60 rounds, dropping the wide rule of one net after
each 30. Routing only the trunk nets again from M5 up after the first global route
(drivers taken off and on again between ``-start_incremental`` and
``-end_incremental``) left their guides exactly as they were. The router has no
per-net layer range. The 28 nets of the trunk, its arms and the tap routes now carry
a rule of twice the width and spacing (``CLOCK_TRUNK_NETS``). With it the router put
them mostly on M4 (guides: M4 1,250 um, M5 545 um, M6 129 um), where twice the width
gives about 9 ohm/um against 11.9 ohm/um for M6 at its own width. With the short nets
into the shard pins and along the delay chains also wide, the router gave up the rule
of ``clock_u_shard4_net`` after 30 rounds, so those nets keep the default.

Port skew at global route. The global route stage of T11 measured each tap's port
registers against the mean clk register arrival (slow corner, late arrivals with the
5% derate, global route parasitics): the eight ``scan_tail_*`` flops came 46.2 ps
after the mean of 455.3 ps over 2,924 registers, and the reset synchronizer's first
stage, alone on the other south tap, 57.5 ps after it. T9's sign-off had found the
tails 40.4 ps after the mean (0.4655 ns against 0.4251 ns). In that sign-off,
grouped by tap, ``clk_gates_3`` (1,000 flops, no delay buffer) came at 406.7 ps,
while the tree stage had estimated it 10 ps under its target, and the tails at
465.4 ps on their 19 delay buffers: a big group without a chain, which the shared
chain cannot slow without slowing all, sets the mean low, and the tails sit at the
target. A stage between the tree and global route (``flow/jhelum_flc_balance.tcl``,
``4_2_balance``) now routes the level globally as the next stage does, measures each
tap's port registers against the mean, and shortens the delay chain of any tap whose
latest port register lies more than 20 ps after it (half of sign-off's 40 ps), by the
measured delay of its buffers. Done inside the global route stage, the incremental
route after the edits made the next repair stop with EST-0104, and a second full
global route in the same session left one gcell of overflow, so the stage is apart
and global route starts afresh from its result. In T11 it took buffers out of the
chains of both south taps::

    tap clk_flops_2_south   46.2 ps after the mean, 2 delay buffers of 20.3 ps out
    tap clk_flops_1_south   57.5 ps after the mean (the reset synchronizer), 3 out
    other taps' port registers from -7.1 to +19.5 ps, unchanged
    after (a query of the same edits on T11's first global route): -6.9 to +19.5 ps

Detailed routing of T11 on 14 threads (``ROUTE_THREADS=14``) was still running when
this record was written. Violations after each iteration, against T9's on 10 threads::

    iteration   T11 markers   T11 minutes   T9 markers   T9 minutes
    0           9,367         31.4          6,776        32.3
    1           1,546         50.1          1,058        52.1
    2           1,308         42.3            741        38.2
    3             237         32.6             21        25.9

T11 converges more slowly than T9, and its markers include a kind that T9's never
had: "Rect Only" (shapes that must be plain rectangles), 214 after the second
iteration and 159 after the third (M2 18, M3 9, M4 42, M5 90), while the other kinds
fell by more than four fifths. The trunk nets' rule of twice the width is the one
routing change between the two runs and the likely source, since a wide wire's jogs
and via landings make the shapes that rule forbids; this was read from the router's
tables, not traced to the nets. If the markers stay, the rule must change (spacing
only, or width only on the layers where the trunk runs straight) and T11 be routed
again.

T11's detailed routing was ended by the end of its session in the fourth iteration and
was not run again: T12 replaces it.

Run T12: trunk nets at twice the spacing, electrical repair after timing repair
-------------------------------------------------------------------------------

T12 is T11 from its clock tree (the same ``4_1_cts.odb``, final RTL on the S11 views)
with three changes to the route stages:

- The trunk rule keeps the layer's width and doubles only the spacing
  (``flow/global_route_setup.tcl``), so no wire is wider than the kit's vias. T11's
  "Rect Only" markers are the reason.
- Global route takes up to 60 rounds of rip-up and reroute (``flow/global_route.tcl``).
  With 30, the first global route of T12 ended with one M4 cell at (226.9, 174.4) um,
  by the AHB pins, one track over (capacity 17, usage 18, nets of the command logic and
  the ``hclk`` queue synchronizer). With 60 it ends at no overflow after 32 rounds.
- After timing repair, electrical repair runs again while a slew or capacitance miss is
  left (``GRT_REPAIR_PASSES``, 3 on the top, none on the shard), and the stage report
  counts both. T12's timing repair and its incremental route had left the ``scan_in[2]``
  net from ``wire16782`` across the spine to ``wire16480/A`` (122 um, guides mostly on
  M2 and M3) at 365.2 ps against 320 ps. Nothing checked slew after timing repair, and
  T9's one slew miss after extraction (``wire15128/A``, 338.7 ps) was of the same kind;
  the ECO stage would have mended it with a detailed route over the whole top. One pass
  inserted one buffer and left no miss. On the shard the same pass found 17 slew misses
  at the global route estimate where S11's extracted layout has none, so it stays off
  there and the signed-off shard is unchanged: its global route with the changed scripts
  was rebuilt and is the same byte for byte.

The balance stage, with the narrower trunk, measured the port registers of every tap
within 20.2 ps of the mean clk register arrival (492.7 ps; 455.3 ps in T11). It took one
20.3 ps buffer out of the reset synchronizer's chain (20.2 ps late) and left the scan
tails (8.8 ps late) as they were. The tails' own arrival is the same in T11 and T12
(501.5 ps): the wide rule of T11 made the rest of the tree about 37 ps earlier through
the trunk, which put the tails 46.2 ps after the mean there.

The shard clock pins at global route (slow corner, a query of ``5_1_grt.odb`` with
global route parasitics, estimate), T12 against T11::

    pins                          T12 (ps)        T11 (ps)
    west, u_shard0, 1, 4, 5       234.8 to 235.8  193.8 to 194.4
    east, u_shard2, 3, 6, 7       247.7 to 248.1  198.0 to 198.2

The wide rule was worth about 40 ps of insertion and 9 ps of skew between the rows of
pins at this estimate. T9's routed split, 39 ps the other way, came from the detailed
route of the west arm, which this estimate does not see.

.. list-table::
   :header-rows: 1

   * - T12 stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - Other
   * - global route
     - +24.9
     - +27.6
     - +15.0
     - overflow 0 after 32 rounds; slew and capacitance misses 0; trunk guides M4
       1,247 um, M5 521 um, M6 129 um

   * - detailed route, extracted
     - +9.9
     - +18.9
     - -1.1
     - 0 markers; FF hold TNS -1.1 ps (one endpoint)

Detailed routing on 14 threads took 150 minutes (8,045, 1,159, 854, 65, 4, 4 and 0
markers after its iterations, against T9's 6,776, 1,058, 741, 21, 9, 3 and 0 on ten
threads), with no "Rect Only" marker in any iteration. The worst setup paths end in
``hash_valid[7]`` and ``return_tag[3]`` (+9.9 ps), the one hold miss in
``u_result.wildcard_hold_action[12]`` (-1.1 ps at FF). The setup loss from global route
to extraction is 15.0 ps (T9: 9.9 ps) and the FF hold loss 16.1 ps (T9: 10.8 ps).

The clock after routing, from a query of ``5_2_route.odb`` with its extracted SPEF
(slow corner, late arrivals; the flow's timing, not sign-off)::

    shard clock pins              201.0 to 210.4 ps (u_shard2 and 6 latest, 0, 1, 4, 5 at 201.0 to 201.5)
    mean over 2,924 clk registers 455.0 ps
    scan_tail_0 to 7              490.5 to 490.8 ps, 35.5 to 35.8 ps after the mean
    reset synchronizer, first     477.7 ps, 22.7 ps after the mean

The west and east shard pins are now 9.4 ps apart at most, against T9's 39 ps, so the
trunk's twice-spacing rule and this route leave the west arm without the detour of T9.
The scan tails stay under sign-off's 40 ps, but by 4.2 ps only. The balance stage's
estimate was wrong in its mean: global route put the mean at 492.7 ps and the tails at
501.5 ps, and the extracted layout gives 455.0 ps and 490.8 ps, so the bulk of the
tree came out 37.7 ps earlier and the tails 10.7 ps earlier than global route said.
Global route does not predict the clock tree's own wires within a few ps on this
level, and the stage's 20 ps limit is measured on that estimate. Flat timing and
sign-off's port skew were not run on T12 at this record.

The ECO stage on T12 found one fanout miss and the hold endpoint, and inserted one
buffer for the fanout and four hold buffers (margin 6 ps). Its detailed route stopped
after 17 minutes of its first iteration with DRT-1231 (no access point on
``u_result.exact_action[18]_reg/SE``). The stage takes that net's wires off and starts
the router again, which begins its first iteration over the whole level anew: the
second start had 907 markers after it and 871 after the next, and then stopped with DRT-1231 again (``u_result.g_entry[10].wildcard_action_stored[7]_reg/SE``), so the stage started a third time. Each start costs about 45 minutes on the top; taking the wires off every net at a reported pin before the first route would save the restarts. The stage was still
routing when this record was written, so T12 has no final database, sign-off, flat
timing, scan shift or IR study yet.

A later attempt mended the hold miss without new wires: the ECO stage gave the cells
on each hold path their higher-threshold twin (same outline and pins), so that the
router need not run. A query of ``5_2_route.odb`` showed one L-to-R swap of
``input11899`` taking the miss from -1.1 ps to +1.9 ps. In the stage, the swaps took
``u_result.wildcard_hold_action[12]`` to +5.4 ps (margin 6 ps), and OpenROAD then
crashed with signal 11 before the next endpoint, in two runs. The cause was not found,
and the change was reverted, so the stage is as described above. The same attempt left
out the fanout limit in the ECO: the one fanout miss was a net of 29 loads that met
its slew and capacitance limits, which are the limits that sign-off applies.

ECO swaps before repair
-----------------------

The swaps now run first in the ECO stage, before the incremental global route and
before any repair, while every net is still timed on its extracted parasitics. A swap
leaves every wire in place, so those parasitics stay valid. Three queries ran the swap
loop on shard databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Order
     - Result
   * - global route, placement estimates
     - swaps alone, margin 15 ps
     - 279 endpoints worked, no crash (stopped by hand)
   * - global route, placement estimates
     - incremental global route started, then swaps
     - 68 endpoints worked, no crash (stopped by hand)
   * - detailed route and its SPEF
     - swaps, then the stage's incremental global route and repair
     - 3 swaps took FF hold from +2.6 to +6.6 ps, setup unchanged, no crash

None of them ran the order that crashed on T12 (repair first, then swaps inside the
incremental global route), so the cause of that crash is still unknown, and the stage
no longer uses that order. The ECO also sets no fanout limit now.

The top's ECO hold margin is 2 ps, where the shard keeps 6 ps. The shard's margin covers
the amount by which flat timing of the top reads hold inside a shard worse, and the
top's ECO changes no path inside a shard. Sign-off reads hold on the extracted layout
as the flow does (S9 and T9 agreed to the picosecond). On T12 the four endpoints under
6 ps were all ``wildcard_hold_action`` registers fed from the ``wc_action`` ports, and a
hold buffer there costs a detailed route over the whole top.

T12 rebuilt by the release run
------------------------------

The release run (``make signoff`` on a clean checkout of b91ec70) rebuilt the top on
the rebuilt shard. Global route gave the figures of T12 (+24.9 ps setup, +15.0 ps FF
hold, overflow 0), and detailed routing on fourteen threads ran T12's marker sequence
to 0 in 56 minutes, ending at +9.9 ps setup and -1.1 ps FF hold, so this is T12 again.

The first ECO run swapped two cells and then started the router, because the fill
beside each swapped cell took the R flavour and the stage counted that as changed fill.
Its route stopped with DRT-1231 after a few minutes and was stopped by hand. Fill is now
compared by footprint (b91ec70), and the second run reports::

    [INFO FLW-0045] hold at u_result.wildcard_hold_action[12]_reg/D: 2.3 ps after threshold swaps
    [INFO FLW-0045] hold at u_result.wildcard_hold_action[2]_reg/D: 4.8 ps after threshold swaps
    [INFO FLW-0046] 2 threshold swaps for hold
    [INFO FLW-0039] ECO round 1 changed no wire and no fill cell; detailed route skipped

.. list-table::
   :header-rows: 1

   * - T12
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Markers
   * - detailed route, extracted
     - +9.9
     - +18.9
     - -1.1
     - 0
   * - after the ECO stage (2 swaps)
     - +9.9
     - +19.4
     - +2.3
     - 0

The ECO stage took 2 minutes, against 45 minutes for each start of its router before.

T13: the release build
----------------------

The release sign-off of T12 failed only the gate simulation from all ones, which the
RTL fix DR-22 (commit 19215c9) mends. T13 is the top built again from synthesis on
that RTL by the same ``make signoff`` run, with the shard as it was.

.. list-table::
   :header-rows: 1

   * - T13
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Markers
   * - after the tree (placement parasitics)
     - +18.8
     - +16.6
     - +12.6
     - n/a
   * - global route
     - +15.9
     - +26.3
     - +3.1
     - overflow 0
   * - detailed route, extracted
     - +20.5
     - +17.1
     - +4.2
     - 0

The tree stage gave 515.5 ps of flat clk insertion with 65.1 ps of skew, and 3,423
hold buffers. The balance stage took two delay buffers out of the south scan tail tap
(35.6 ps after the mean of 707 port registers at global route). Detailed routing on
fourteen threads ran 7,284, 1,065, 817, 15, 1, 1 and 0 markers in 48 minutes. The worst
setup endpoint is ``u_result.exact_done[0]``, and the worst FF hold endpoints are the
key input register's bit 80. Timing was met at both corners with no slew or
capacitance miss, so the ECO stage left the routed database as it was::

    [INFO FLW-0041] ECO not run: timing met and no slew or capacitance miss at its input

On this build global route read setup 4.6 ps pessimistic and FF hold 1.1 ps
pessimistic against the extracted layout, where T12 read them 15.0 and 16.1 ps
optimistic. The difference between the two builds lies in placement, and it was not
studied further.

T14: the release build of release 1.2
-------------------------------------

T14 is the top built again from synthesis on the AHB slave of DR-28 (a017ca5),
with the flow of T13 and the shard S11 as it was, by ``make signoff``. The slave
change is a few gates, and the top kept T13's shape: 2,832 hold buffers at the
tree (margin 15 ps), 503.6 ps of flat ``clk`` insertion with 49.9 ps of skew on
placement parasitics, and four delay buffers taken out of the port register taps.

.. list-table::
   :header-rows: 1

   * - T14
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Markers
   * - after the tree (placement parasitics)
     - +7.9
     - +28.2
     - +11.3
     - n/a
   * - global route
     - +12.6
     - +28.5
     - +12.6
     - overflow 0
   * - detailed route, extracted
     - -1.0
     - +22.1
     - +7.4
     - 0
   * - after the ECO stage (1 threshold swap)
     - +7.3
     - +22.1
     - +7.4
     - 0

Detailed routing on twelve threads ran 6,990, 972, 753, 42, 5, 4 and 0 markers in
66 minutes. It left one setup miss, -1.0 ps at SS into ``issue_key[102]``, where
global route had read +12.6 ps. The ECO stage then sized one cell up, and the
detailed route over the whole top that the new footprint brought had 430 markers at
70% of its first pass after ten minutes, so it was stopped. The stage now tries the
lower-threshold twin of each cell on such a path first (0d5a664), as it already did
the higher-threshold twin for hold::

    [INFO FLW-0048] setup at issue_key[102]_reg/D: 7.3 ps after threshold swaps
    [INFO FLW-0049] 1 threshold swaps for setup
    [INFO FLW-0039] ECO round 1 changed no wire and no fill cell; detailed route skipped

Sign-off of that database then failed one clock item::

    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.043573 ns (at most 0.04), scan_tail_5/CLK at 0.4468,
          mean 0.4032; 8 of 395 port registers over

The eight scan tail flops by the south pins, which the balance stage had put 21.5 ps
after the mean at global route, were 43.6 ps after it on the extracted layout (T13:
within 40 ps). The ECO stage now reads the port registers against the mean as the
balance stage does, and where a tap lies more than 36 ps after it, gives the clock
buffers between its route buffer and the latest register their lower-threshold twin
(6ff36ca). Its reading of the scan tails was 42.3 ps, 1.3 ps under sign-off's::

    [INFO FLW-0050] port registers: latest 42.3 ps after the mean (scan_tail_5), earliest -17.4 ps
    [INFO FLW-0051] 3 threshold swaps for port registers, latest 35.9 ps after the mean (scan_tail_6)
    [INFO FLW-0039] ECO round 1 changed no wire and no fill cell; detailed route skipped
