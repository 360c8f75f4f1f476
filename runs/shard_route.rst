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

Run S10
-------

S10 took the shard from synthesis to GDS again with the fixes that S9's sign-off run
called for (``make LEVEL=flc_shard handoff``):

- Synthesis keeps the RTL's registers and state codes (no FSM recoding, memories mapped
  word by word, no merged flops). The engine state is five flops again instead of a
  one-hot code, and the netlist has 15,277 cells against 15,163.
- Each action SRAM stands one halo (2.16 um) below the key SRAM above it.
- The M5 straps stand 3.24 um apart instead of 5.4 um.
- After the tree is built, a leaf buffer that stands more than 10 um from the centre of
  its flops moves there (23 buffers). In S9 the builder had left the re-probe slices'
  leaf buffers up to 59 um away.
- The repair margins are 30 ps for setup and 12 ps for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - clock tree
     - +14.8
     - 0.0
     - +6.6
     - insertion 288.2 ps, skew 50.0 ps, 3,013 hold buffers
   * - global route
     - +19.3
     - 0.0
     - +12.0
     - overflow 0
   * - detailed route, extracted
     - -12.3
     - -60.9
     - +4.6
     - 4 markers, 235,448 um of wire

Detailed routing took 44 minutes on ten threads and ran 7,890, 1,295, 1,128, 23, 5, 4 and
4 markers. Two of the four were M3 spacing between a signal and the VSS via stacks under
the closer M5 straps. The other two were the router's own recheck markers. The route fix
stage then took the nets at the markers off and routed again, but the router went
through the whole shard from its first pass. That pass alone took 10 minutes and left 499
markers, so it was stopped. The stage now only counts the markers unless ``ROUTE_FIX`` is
set.

What S10 mended, against S9's sign-off run:

- The M4 markers at the stacked SRAMs are gone.
- TT clock slew passes. The worst clock pin is at 31 ps against 60 ps.
- FF hold passes with +4.6 ps.

What it did not mend:

- Setup is still missed on ``rsp_action`` (-12.3 ps, 13 endpoints). Global route read
  +19.3 ps there, and the extracted layout 30 ps less, so the 30 ps margin was not
  reached by repair and did not cover the loss.
- The drop moved to the register tree's leaf buffers and stayed at 0.45% to 0.47%
  against 0.4%. Closer M5 straps did not lower it, which places it in the cells' own
  rails and vias rather than between the straps.
- The insertion is 284.5 ps on the extracted layout (``make clock-share``), over the
  shard's 250 ps share.
