Shard routing
=============

Run S9 took the shard from its clock tree to GDS with ``make LEVEL=flc_shard final``
(commit 3003c1e and the fixes after it). It is the first routed shard, and its views
feed the top.

Two faults stopped the first routes. The SRAMs were placed with their pins 12 nm off
the M4 tracks, because the macro script counted the track grid from the core's lower
edge, and detailed routing ended with DRT-0255 at every SRAM edge. The macro script now
takes the M4 track origin from the database. After that the router reached 3 markers
on its fifth pass and cleared none of them in the stubborn-tile passes that followed,
which took 3 to 4 minutes each. It now stops after six passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - clock tree
     - -5.8
     - -14.3
     - -0.3
     - insertion 278.0 ps, skew 49.3 ps
   * - global route
     - +9.9
     - 0.0
     - +4.8
     - overflow 0
   * - detailed route, extracted
     - -9.2
     - -46.9
     - -1.6
     - 2 markers, 236,081 um of wire

Detailed routing ran 7,653, 1,342, 865, 54, 3 and 2 markers over its six passes, in
50 minutes on ten threads. The two markers left are M4 spacing between the top pin of
each action SRAM (``sram_word[0]``) and the obstruction of the key SRAM stacked on it::

    violation type: Metal Spacing
      srcs: inst:g_way\[0\].u_way.g_key\[0\].u_sram.u_ram net:g_way\[0\].u_way.sram_word[0]
      bbox = (16.6960, 67.6560) - (16.7200, 67.7040) on Layer M4

No other route moves them, since the pin lies 48 nm from the next SRAM. A gap between the
stacked SRAMs in the floorplan is the fix, and it needs the shard to be placed again.

The setup misses after extraction are on ``rsp_action`` and ``s1_stash_match`` (up to
-9.2 ps), and the hold misses at FF are scan-in pins of the compare registers (up to
-1.6 ps). Both want an ECO on the routed shard, which was not run here, because the
top's views are written from this database. The clock tree was not measured again on
the extracted layout by the project's script.
