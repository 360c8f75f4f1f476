Top placement
=============

The top was synthesized with the eight shards as black boxes from the placed shard's
slow view, then floorplanned, given its grid and placed. Its own logic is 10,305
cells (buffers and ties aside) against the 16,000 of the plan::

    stage 1_synth, level jhelum_flc, mode merged, corner SS
    cells 10958, of which buffers 652, ties 1; without them 10305
    standard cells 1823.7 um2, macros 141174.5 um2

The die is 496.9 x 334.8 um (1.48:1), with two rows of four shards, 11.124 um
channels and a 30.24 um spine that holds all top cells. The placed figures below rest
on the unrouted shard's views, ideal clocks and a typical-only SRAM view, so they are
estimates::

    stage 3_place, level jhelum_flc, mode merged, corner SS
    setup WNS -2.1 ps, TNS -2.1 ps, hold WNS 16.9 ps (ideal clocks)
    cells 12970, of which buffers 2661, ties 4; without them 10305
    SLVT 650 of 12970 cells (5.0%)

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - SLVT in the top
   * - density 0.7, repair without SLVT
     - -35 to -107
     - 0%
   * - density 0.55, repair with SLVT
     - -2.1 (-13.8 in a repeat at another thread count)
     - 5.0%

After the shard was placed again (run S5, same function, a new netlist after the
assertion guards), the top was rebuilt on the new shard views with unchanged
settings (run T3)::

    stage 3_place, level jhelum_flc, mode merged, corner SS
    setup WNS -22.7 ps, TNS -1242.7 ps, hold WNS 16.7 ps (ideal clocks)
    SLVT 954 of 12931 cells (7.4%)

Every violating endpoint is a bit of the issue register ``issue_key``. The spread
between -2.1 ps and -22.7 ps on the same top RTL shows how sensitive that one path
is to where placement puts the issue logic.

Density 0.55 spread the spine's logic along its length, which shortened the key and
result paths, and letting repair use SLVT sped up the few cells on them. The worst
paths are RTL structure and are the first candidates for a spare latency cycle if
the clock tree costs margin:

- ``key_valid`` through the issue decision to the 152-bit issue register
  (``issue_key``), which crosses about 200 um of spine in one cycle;
- ``wc_valid`` to the ``wildcard_owed`` counter in the result buffer, with 150 um of
  channel wire;
- the result buffer's 32-to-1 read mux to ``res_action``.

Not checked: IR drop of the grid, DRC of its via arrays (no GDS yet), the clock tree
and hold repair.
