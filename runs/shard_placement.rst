Shard placement
===============

The shard was placed on its designed floorplan: core 115.884 x 151.2 um from 54% of
the synthesized cell and SRAM area, SRAMs in two facing pairs against the north
edge, all signal pins on M5 along the south (spine) edge. Scan flops were swapped in
(SDFH) before placement and stitched into four chains of 1,077 flops after global
placement. The 59 clock gates of the RTL are in place.

The first placement ran ``repair_design`` only and missed by 96 ps. The worst paths
were the stash compare (the S0 key selected by ``s0_valid`` across 128 bits and
compared with twelve entries) and the victim hash into ``engine_address``, both
built mostly from RVT cells. Adding ``repair_timing -setup`` with SLVT barred swapped
those cells to LVT and closed the block::

    stage 3_place, level flc_shard, mode merged, corner SS
    setup WNS 8.8 ps, TNS 0.0 ps, hold WNS 18.2 ps (ideal clocks)
    cells 16656, of which buffers 2550, ties 5; without them 14101
    core 17521.7 um2, standard cells 3017.9 um2, macros 7022.4 um2, utilization 57.3%

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - SLVT cells
   * - repair_design only
     - -96
     - 0
   * - with repair_timing -setup
     - +8.8
     - 0

The worst paths left are ``reprobe_req`` to its port (+8.8 ps, the flop has only QN
and needs an inverter), the stash compare (+9.4 ps) and the victim hash (+11.0 ps).
Clock skew will take some of this margin after the tree, so the stash compare and the
victim hash are the first RTL paths to pipeline further if the clock-tree run misses.

Not checked in this run: the clock tree, hold repair, routing, the IR drop of the
5.4 um strap pitch, and the shift mode apart from the early constraint check.
