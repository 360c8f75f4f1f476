=================
Integration notes
=================

Jhelum-FLC is delivered as one hard macro, ``jhelum_flc``, with eight copies of
the hardened shard inside. The chip has one instance. It sits between the
parser, the wildcard classifier and the action engine on the core clock, and on
the fabric's AHB-Lite bus on the fabric clock. The ports, registers and reset
behaviour are specified in the interface document, and the floorplan, clocking
and grid in the specification. These notes collect what the chip owner has to
provide and what is handed over.

Clocks
======

=========  ===========================  =========================================
Pin        Frequency                    Notes
=========  ===========================  =========================================
``clk``    1.25 GHz (800 ps)            core clock for the lookup path
``hclk``   500 MHz (2.0 ns)             AHB clock, asynchronous to ``clk``
=========  ===========================  =========================================

Both clocks enter at the centre of the south edge and run at 10 ns in scan
shift. No phase relation between them is assumed. The block's insertion delay
from the ``clk`` pin to its flops and SRAM clock pins is at most 600 ps, with
at most 100 ps of skew, so that it matches the parser, classifier and action
engine. The chip's tree should deliver ``clk`` to those neighbours with the
same insertion. The measured figure will be given with the timing model.

Resets
======

``rst_n`` and ``hresetn`` are active low and independent, and either can be
applied alone during traffic. Each must stay low for at least one period of its
own clock. ``hresetn`` must be deasserted synchronously to ``hclk``, as
AHB-Lite requires. ``rst_n`` may be asynchronous.

After ``rst_n`` the block clears its table, which takes at least 256 ``clk``
cycles. ``key_ready`` rises when it is done, and ``CMD_INFO[16]`` shows it to
software. After ``hresetn`` the lookup path is undisturbed, and command
sequence numbers start again at 0.

Upstream rule
-------------

After ``rst_n``, the parser, classifier and action engine must discard every
packet in flight before ``key_ready`` rises. The block pairs wildcard results
with keys only by order, so a wildcard result left over from before the reset
would otherwise be paired with a new packet. The classifier must also deliver
wildcard results in packet order, within 20 cycles of the key's acceptance.

Port budgets
============

The budgets are the part of the cycle that the neighbours may use, taken
against the clock at their flops. Every input is assumed to be driven by a
BUFx4_ASAP7_75t_R and every output to see 10 fF.

=============================  ========  ==========================================
Interface                      Budget    Edge
=============================  ========  ==========================================
key (parser)                   320 ps    west, at the spine
wildcard result (classifier)   400 ps    north, near the east end
merged result (action engine)  360 ps    east, at the spine
AHB-Lite                       1.0 ns    south
scan (``shift`` mode)          5.0 ns    south
=============================  ========  ==========================================

The budget applies to both directions of an interface, the ready signal
included. The minimum delay is 0 ps. ``scan_en`` and ``test_mode`` must be held
at 0 in functional operation.

Hand-off views
==============

``make LEVEL=jhelum_flc handoff`` builds the views below from a clean checkout
into ``build/jhelum_flc/handoff``, and ``make LEVEL=flc_shard handoff`` does the
same for the shard. The shard's own GDS is merged into the top's.

===================  =============================================
View                 Content
===================  =============================================
GDS                  the full macro, with the eight shards merged
                     and the SRAMs as empty cells of the kit's
                     names
LEF                  abstract with signal pins and the supply
                     straps, every used layer blocked
Liberty              timing model per corner (SS 0.63 V 100 C,
                     TT 0.70 V, FF 0.77 V), each written alone
netlist              final Verilog netlist with scan
SPEF                 extracted parasitics of the top, from the
                     kit's one set of extraction rules
SDC                  constraints of the ``func`` and ``shift``
                     modes (the mode is chosen by ``SIGNOFF_MODE``)
bump list            VDD and VSS bump positions (x, y, net)
===================  =============================================

The bump grid has a 50 um pitch over the whole outline, with VDD and VSS
alternating in a checkerboard on M9. Under every bump column run one VDD and
one VSS M9 strap, and each bump lands on the strap of its own net. The grid
is centred on the die: the south-west bump is a VDD bump at (23.454, 17.4) um,
the pitch is 50 um both ways, and each pad is 16 um square. There are 70
bumps, 35 of each net. The block takes 2.4% of
static IR drop at peak load (3.0% at 1.25 times), counted from its bumps. The
package and chip-level drop above the bumps is the chip owner's.

Scan
====

The block is full scan with twelve chains, and shifts at 100 MHz in the
``shift`` mode with ``scan_en`` and ``test_mode`` at 1.

=========  ===================================================================
Chain      Content
=========  ===================================================================
0 to 3     one chain of each north-row shard, ``u_shard0`` to ``u_shard3``
4 to 7     one chain of each south-row shard, ``u_shard4`` to ``u_shard7``
8 to 10    the top's ``clk`` flops
11         the top's ``hclk`` flops
=========  ===================================================================

Chains 0 to 7 are planned at about 3,000 flops each. The chain lengths will be
fixed by the stitching after the first synthesis. Every clock gate is
transparent while ``scan_en`` is 1. The SRAMs are not in the chains, and their
chip enables are blocked while ``scan_en`` is 1. The block has no memory BIST.
While ``test_mode`` is 1, ``key_ready``, ``wc_ready`` and ``res_valid`` stay
low, so the neighbours see no transfer during scan test.
