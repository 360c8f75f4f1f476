=================
Integration notes
=================

Jhelum-FLC is delivered as one hard macro, ``jhelum_flc``, of 496.908 x 334.8 um
with eight copies of the hardened shard ``flc_shard`` inside. The chip has one
instance. It sits between the parser, the wildcard classifier and the action
engine on the core clock ``clk``, and on the fabric's AHB-Lite bus on the
fabric clock ``hclk``. The interface document specifies the ports, registers
and reset behaviour. These notes give what the chip owner must provide and what
is handed over.

Every figure below names the run that made it. The views come from the
release run of release 1.2: the shard S11 and the top T14 on it, both built by
``make signoff`` from the committed files and both with SIGNOFF PASS. The grid figures that no
later run measured again are those of T6, whose grid is the same.

Hand-off views
==============

``make LEVEL=jhelum_flc handoff`` builds the views from the committed files
into ``build/jhelum_flc/handoff``. The grid file needs the table of the IR
study, so ``make LEVEL=jhelum_flc ir-study`` must have run on the same
database first.

==========================  ===================================================
File                        Content
==========================  ===================================================
``jhelum_flc.gds``          the whole macro, with the eight shards merged and
                            the SRAMs as empty cells of the kit's names
``flc_shard.gds``           the shard alone
``jhelum_flc.lef``          abstract: signal pins, supply pins on M9 at the
                            bumps, one blockage over the outline per layer
``jhelum_flc_slow.lib``     timing model at SS, 0.63 V, 100 C
``jhelum_flc_typical.lib``  timing model at TT, 0.70 V, 25 C
``jhelum_flc_fast.lib``     timing model at FF, 0.77 V, 0 C
``jhelum_flc.v``            netlist of the top, with scan
``flc_shard.v``             netlist of the shard, with scan
``jhelum_flc.spef``         extracted parasitics of the top
``flc_shard.spef``          extracted parasitics of the shard
``jhelum_flc_func.sdc``     constraints of the ``func`` mode
``jhelum_flc_shift.sdc``    constraints of the ``shift`` mode
``flc_shard_func.sdc``      the shard's ``func`` constraints
``flc_shard_shift.sdc``     the shard's ``shift`` constraints
``bumps.csv``               bump list (``x_um``, ``y_um``, ``net``)
``jhelum_flc_grid.toml``    bump grid, M8 and M9 straps, and the supply that
                            the IR study assumed at each hot-shard position
==========================  ===================================================

How the views are made:

* Each Liberty corner is written by ``write_timing_model`` in an OpenROAD
  session of its own, from the routed top, its parasitics and the shard's
  Liberty view of the same corner. The model is written in the flow's merged
  mode (``func`` clocks, ``scan_en`` and ``test_mode`` free), so it carries the
  scan ports' arcs too. Every file says in its ``comment`` that it is an
  estimate (see Estimates).
* The SDC files are written by ``write_sdc`` from the routed database, one
  session per mode, with every choice of the mode made. The port budgets are
  input and output delays against the clock pin of the register whose arrival
  is nearest the mean of its clock (``-reference_pin``), so these files serve
  timing with the netlists and parasitics. Read that way, the ``func`` files
  give the sign-off setup figures again (checked on T6 and S10, not repeated
  on T14).
  The Liberty model's arcs already hold the block's own clock latency, and the
  chip's constraints apply to them.
* The hand-off checks that each shard cell in ``jhelum_flc.gds`` holds exactly
  the shapes of ``flc_shard.gds``, layer by layer, and that the top places it
  as often as its DEF does (eight times).

Clocks
======

=========  ==========  ===================  ===================  ======
Pin        Period      Insertion, skew, SS  Insertion, skew, FF  Run
=========  ==========  ===================  ===================  ======
``clk``    800 ps      475.7 ps, 78.6 ps    335.0 ps, 85.5 ps    T14/S11
``hclk``   2.0 ns      317.6 ps, 42.6 ps    206.7 ps, 32.3 ps    T14/S11
=========  ==========  ===================  ===================  ======

The figures are the late rising edge from the pin to every flop and SRAM clock
pin, measured flat over the top and all eight shards with extracted parasitics
(``make LEVEL=jhelum_flc flat``). The limits are 600 ps of insertion and 100 ps
of skew. Both clocks enter on M5 at the south edge, near x = 248.4 um, and run
at 10 ns in the ``shift`` mode. The uncertainty is 25 ps for setup and 8 ps for
hold.

The port budgets are taken against the clock at the neighbours' flops, so the
chip's tree must deliver ``clk`` to the parser, classifier and action engine
with the block's insertion (about 476 ps at SS). Note that the clock tree
path in the Liberty model ends at the shard clock pins (205 to 218 ps for
``clk`` at SS in T6, not measured again on T14), since the model sees a shard as one cell. Use the flat figures
above to balance the chip's tree.

Fabric clock and crossings
--------------------------

``hclk`` is asynchronous to ``clk``, and no phase relation is assumed. Only
three things cross between them: the four-entry command queue (``hclk`` to
``clk``), the four-entry status queue (``clk`` to ``hclk``) and the reset
indications. The queues pass Gray pointers, and every crossing bit passes a
two-flop synchronizer. The SDC bounds each crossing by one ``clk`` period
without clock latency and checks no hold across it. The chip needs no
constraint of its own between the two clocks.

Ports
=====

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to
see 10 fF. A budget is the share of the period used outside the block, applied
as the maximum input or output delay. The minimum is 0 ps. The budget of an
interface also applies to its ready signal.

================================  =====  ==========  =========  =========
Interface                         Clock  Budget      Edge       Layer
================================  =====  ==========  =========  =========
key (``key_*``, parser)           clk    320 ps      west       M4
wildcard result (``wc_*``)        clk    400 ps      north      M5
merged result (``res_*``)         clk    360 ps      east       M4
AHB-Lite (``h*``)                 hclk   1.0 ns      south      M5
scan, ``shift`` mode              both   5.0 ns      south      M5
scan, ``func`` mode               both   5% of the   south      M5
                                         period
================================  =====  ==========  =========  =========

The key pins lie on the west edge at the spine (y = 164.3 to 170.5 um), the
result pins on the east edge at the spine (y = 166.8 to 168.1 um), the
wildcard pins on the north edge near its east end (x = 370.4 to 371.7 um), and
the AHB, clock, reset, scan and test pins on the south edge between
x = 243.4 and 253.5 um.

``rst_n`` and ``hresetn`` get one period of their own clock to reach the first
synchronizer stage, and no hold check.

Resets
======

``rst_n`` and ``hresetn`` are active low and independent, and either can be
asserted alone during traffic. Each is sampled by a two-flop synchronizer in
its own domain, so its minimum pulse is one period of its own clock (800 ps
and 2.0 ns). ``rst_n`` may be asynchronous. ``hresetn`` must be deasserted
synchronously to ``hclk``, as AHB-Lite requires. At power-up both are
asserted.

Core reset alone. ``key_ready``, ``wc_ready`` and ``res_valid`` are low at the
fourth ``clk`` edge that samples ``rst_n`` low and after it, and stay low until
the clear after reset is done, at least 256 ``clk`` cycles after ``rst_n`` rises.
Transfers at the first three edges are discarded with every packet in flight.
A key offered in the first cycle in which ``key_ready`` is high again is
accepted. The AHB side keeps working. ``CMD_GO`` gets ERROR while the fabric
side sees the core in reset, and every command cut off by the reset reads back
as ABORTED.

Upstream rule. After ``rst_n``, the parser, classifier and action engine must
discard every packet in flight before ``key_ready`` rises. The block pairs
wildcard results with keys by order only, so a wildcard result left over from
before the reset would be paired with a new packet. The classifier must also
deliver wildcard results in packet order, each within 20 cycles of its key's
acceptance. A key first waits in the block's two-entry key input register, for
two slots at most, and ``wc_ready`` rises only at the fourth edge after the key
leaves it, so a wildcard result can be held back by that wait.

Fabric reset alone. The lookup path runs on without a break. The AHB port
samples ``hresetn`` at each edge as well as through its synchronizer, so it
never ends a transfer while the logic behind it is in reset (DR-17). A transfer
whose address phase meets ``hresetn`` low ends with OKAY and has no effect; a
master in reset drives IDLE, so only a master that ignores the reset reaches
this case. A transfer whose address phase falls in the two ``hclk`` cycles
after ``hresetn`` rises, while the synchronizer still holds the slave in reset,
is held with ``hreadyout`` low and then served as if its address phase came at
the third edge after ``hresetn`` rises, with the values after the reset. After
every edge that samples ``hresetn`` low the port shows ``hreadyout`` 1 and
``hresp`` 0, whatever state the slave powered up in (DR-22). After
the reset, ``CMD_GO`` writes and reads of ``CMD_INFO`` may wait for the reset
handshake with the core, at most 9 ``hclk`` plus 5 ``clk`` periods after the
last edge that samples ``hresetn`` low, or 12 ``hclk`` plus 10 ``clk`` periods
while the handshake of an earlier pulse is still running. Sequence numbers
start again at 0.

The interface document (section Resets) gives the edge-by-edge rules.

Scan and test
=============

The block is full scan with twelve chains. Each shard chain passes through the
four shards of one row.

=====  =====  ======================================================  ======
Chain  Clock  Content                                                 Flops
=====  =====  ======================================================  ======
0-3    clk    chain c of ``u_shard0`` to ``u_shard3`` in series,      4,293
              then ``scan_tail_c``
4-7    clk    chain c-4 of ``u_shard4`` to ``u_shard7`` in series,    4,293
              then ``scan_tail_c``
8      clk    top ``clk`` flops                                       972
9      clk    top ``clk`` flops                                       972
10     clk    top ``clk`` flops                                       972
11     hclk   top ``hclk`` flops                                      970
=====  =====  ======================================================  ======

The lengths are those of T14 on S11, shifted through by ``make LEVEL=jhelum_flc
scan``, which found chains 0 to 7 inverted from ``scan_in`` to ``scan_out``
and chains 8 to 11 not inverted. Each of chains 0 to 7 ends at a flop next to its
``scan_out`` port, so that the last stage before the port does not lie inside a
shard across the die.

The shift is run as follows:

* hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` and ``hclk`` at
  10 ns (100 MHz);
* shift 4,293 ``clk`` cycles, the length of the longest chain, and at least
  970 ``hclk`` cycles for chain 11;
* take ``scan_en`` to 0 for the capture, with ``test_mode`` still at 1.

Every clock gate is transparent while ``scan_en`` is 1, and the SRAM chip
enables are blocked, so a shift never writes a memory. The SRAMs are not in the
chains, and the block has no memory BIST. While ``test_mode`` is 1,
``key_ready``, ``wc_ready`` and ``res_valid`` stay low, so the neighbours see
no transfer. In functional operation ``scan_en`` and ``test_mode`` must be held
at 0. The ``shift`` SDC is the timing of the shift. The capture is not a
sign-off mode.

Grid and bumps
==============

The supply enters from bumps on a 50 um grid over the whole outline, VDD and
VSS in a checkerboard. Every bump column has a VDD and a VSS strap on M9, 3 um
west and east of the column, and each bump lands on the strap of its own net.
The abstract has one M9 pin for each bump, where the strap of the bump's net
runs under the 16 um pad. The chip connects the supply there and nowhere else.

Bump grid (T6):

==============  =====================================
Origin          (23.454, 17.4) um, a VDD bump
Pitch           50 um in x and y
Pad             16 um square
Grid            10 columns by 7 rows
Bumps           70, of which 35 VDD and 35 VSS
==============  =====================================

Straps (T6). The offset is the centre line of the first strap, from the die's
south-west corner.

=====  ==========  =====  =====  =======  =========  =====
Layer  Direction   Net    Width  Pitch    Offset     Count
=====  ==========  =====  =====  =======  =========  =====
M9     vertical    VDD    2 um   50 um    20.454 um  10
M9     vertical    VSS    2 um   50 um    26.454 um  10
M8     horizontal  VDD    2 um   10.8 um  6.94 um    31
M8     horizontal  VSS    2 um   10.8 um  1.54 um    31
=====  ==========  =====  =====  =======  =========  =====

Below M8 the top has M7 vertical straps that join the shards' M6 supply pins,
and M5 and M6 straps and M1 and M2 rails in the spine and channels.

The IR limit is 3% per rail at 1.25 times peak-load power (2.4% at peak load),
counted from the bumps. It is shared as 0.4% inside a shard and 2.0% for the
top, at peak load. The package and
chip drop above the bumps is the chip owner's. Peak load sends every lookup to
one shard while its engine runs kickouts, so the hot shard can be any of the
eight. The grid file lists, for each hot-shard position, the power that the IR
study assumed, split into the hot shard, the other shards and the top cells,
and the supply current.

===============================================  ========================  ==========
Figure                                           Value                     Run
===============================================  ========================  ==========
Drop at the workload's 295.6 mW (sign-off),      1.67% VDD, 1.64% VSS      T14
each shard at its peak 35.66 mW
Shard's own drop at its peak 35.66 mW            0.26% VDD, 0.19% VSS      S11
Load assumed by the IR study, every position     146.8 mW, 210 mA per      T14
                                                 rail at 0.70 V
Hot shard in that load                           44.6 mW                   T14
Top and hot-shard drop with the hot shard at     VDD 1.39% to 2.30%,       T14
each position                                    VSS 1.46% to 2.06%
===============================================  ========================  ==========

All of these rest on estimated loads. The table of every position and rail is
``runs/ir_study.rst``.

Keep-outs and routing layers
============================

=========  =================================================================
Level      Layers
=========  =================================================================
shard      signals on M1 to M6, supply straps on M5 and M6
top        signals on M1 to M7, supply rails and straps on M1, M2 and M5 to
           M9, with M8 and M9 for supply only
chip       no routing over the macro on any layer, signal pins reached from
           outside the edge, supply only at the M9 bump pins
=========  =================================================================

The abstract blocks M1 to M9 and the threshold implant layers over the whole
outline, one rectangle per layer, so the chip can neither route nor place over
the macro. The signal pins are on M4 on the west and east edges and on M5 on the
north and south edges, at the edge itself.

Estimates
=========

The following rest on estimates and will move once real views exist:

* SRAM timing. The kit's fakerams have a typical Liberty view only, which the
  shard reads at every corner. Every path through an SRAM, the shard's Liberty
  views and therefore every corner of ``jhelum_flc_*.lib`` rest on it, and the
  Liberty files say so in their ``comment``. The SS and FF figures of paths
  that touch an SRAM are estimates.
* SRAM clock pins. The flat insertion and skew use the typical view's clock pin
  capacitance at SS and FF.
* Power and drop. The SRAMs count at least at the requirement's 5 mW (256x128)
  and 3 mW (256x64) when accessed every cycle, their typical Liberty power with
  ``power.macro_mw`` added, and the shard logic at an estimated figure, so every
  drop figure and the supply current are estimates.
* The GDS holds the SRAMs as empty cells of the kit's names, since the kit has
  no layout for them.

Open items
==========

Both levels are signed off (SIGNOFF PASS, also with ``signoff run --release``)
on the release run's S11 and T14, release 1.2. Every power and drop figure
rests on estimated SRAM loads, and every SRAM path on the typical-only view
(see Estimates).
