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
