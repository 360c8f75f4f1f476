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

Run S11
-------

S11 is the shard of the release build (``make signoff`` on a clean checkout of 8cd3fb9).
Against S10 it changes the grid, the wire values of the routed estimates and the ECO:

- Grid (``flow/flc_shard_pdn.tcl``). The M5 straps are centred on M3 tracks (offset
  0.297 um, pitch 3.24 um, 0.096 um apart from the next track's wires), and an extra
  VDD and VSS pair stands at each row end by the SRAM keep-outs. The M3 spacing markers
  of S10 lay where a via stack under a strap sat between two M3 tracks. Read on S10's
  placement with the same loads, the drop estimate fell from 0.454% and 0.465% to
  0.174% and 0.180%.
- Wire values (``flow/layer_rc.tcl``, written by ``scripts/layer_rc.py`` from the kit's
  extraction rules). The platform's values put M2 resistance 55% above extraction and
  M6 capacitance 9% below it, so the global route read the paths on M2 and M6 wrongly.
- ECO (``flow/eco.tcl``) in place of the route fix: repair on the extracted layout with
  5 ps of setup and 6 ps of hold margin, placement of the changed cells only, and an
  incremental detailed route of the nets whose pins changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - placement
     - +12.2
     - 0.0
     - +18.3 (ideal clocks)
     -
   * - clock tree
     - +11.6
     - 0.0
     - +10.7
     - insertion 301.6 ps, skew 62.9 ps (placement estimate); 3,006 hold buffers
   * - global route
     - +18.0
     - 0.0
     - +12.0
     - overflow 0
   * - detailed route, extracted
     - +5.8
     - 0.0
     - +2.6
     - 0 markers, 236,071 um of wire

Detailed routing ran 7,457, 1,292, 870, 17, 9, 3 and 0 markers and took 93 minutes on
twelve threads (13.5 hours of processor time, against about 7 for S10 on ten threads).
No marker is left, so the via stacks under the straps no longer meet M3 wires.

The same path before and after the new wire values (slow corner, setup slack):

.. list-table::
   :header-rows: 1

   * - Run
     - Path
     - Global route
     - Extracted
     - Loss
   * - S10
     - ``key_q`` into ``rsp_action[14]``
     - +19.3 (the stage's WNS)
     - -12.3
     - 31.6
   * - S11
     - ``rsp_action[11]``
     - +12.0
     - +5.8
     - 6.2

The S11 global-route figure was read by routing the stage's output database again
with the same settings (a query script outside the flow), because the stage's report
lists only its ten worst endpoints; the stage's own worst, ``engine_address[5]``,
read +18.0 there and +23.6 in the query, so the query is good to about 6 ps.

The ECO on S11 found one slew and seven fanout misses (``repair_design``, 4 buffers) and
one hold endpoint under its 6 ps margin (1 buffer), and no setup miss. Its incremental
route first stopped with DRT-1231 on ``u_engine.g_path[5].bucket_q[6]_reg/SI``, whose
net it had not touched: the stage read only the router's ``inst/pin (`` form of that
message, not ``Pin inst/pin does not have access point``, and gave up (mended in
100c8ea). Run again, the route took that net's wires off and ended after about 50 minutes
with 500 markers: 489 M1 and M2 spacing between VSS and the root nets of the gated
clocks (``clknet_0_...slice_clock``), which repair had not touched, 6 end-of-line
keep-outs, 4 shorts and 1 end-of-line spacing. Detailed routing of the same database
had left none. The first pass of the ECO's route already counted 626, so the markers
come from loading the routed database in a new session and routing it again, not
from the five new buffers; the cause was not found in this session. A second ECO
round had started, because the first did not meet its own margins, and was stopped.

The ECO was therefore not kept. The shard was finished (``final``, GDS and views) from
the detailed route of S11, with the ECO stage bypassed by hand in a scratch checkout,
and that database is the one signed off below. ``flow/eco.tcl`` now keeps its input
database whenever its route leaves more markers than the input had, so that ``make``
builds the same result; that branch has not run yet. Sign-off's electrical check
found no slew miss on this database and does not limit fanout, so nothing that the
ECO would have mended is missed.

ECO stage on S11, reproduced
----------------------------

The router's own DRC (``drt::check_drc``) on the detailed route of S11, read into a new
session with nothing changed, counts 290 markers: 186 end-of-line keep-outs, 48 metal
spacing, 32 corner spacing, 17 end-of-line spacing and 7 minimum width. The routing
stage ended at 0 on the same wires, and sign-off's DRC finds none in the GDS. So the
ECO's route starts from markers that exist only in the router's view of a database
read again, and its count cannot be set against the routing stage's. A trial that left
the supply pins of fill unconnected during the ECO's route, to test whether the
decaps' pins caused the clock-root markers, counted 782 at the first pass against 626
with them connected, so that was not the cause and the change was dropped.

The ECO stage now runs only where it has work that sign-off would see: timing met at
both corners and no slew or capacitance miss at its input leave the input database
as the stage's result. Where it does route, its result is judged by the router's check
of the written result against the same check of its input, each in a session of its
own (``flow/eco_markers.tcl``), and no longer against the routing stage's count. That
check gives 290 on S11's route in 5.5 minutes on four threads, and fails when its
database is missing. No ECO that routes has run since. The fallback ended with a top-level ``return``, which openroad
refuses in a script, so the branch that had never run would have failed; it now exits.
On the shard the stage reports::

    [INFO FLW-0041] ECO not run: timing met and no slew or capacitance miss at its input

and the final database, its GDS, SPEF, LEF and Liberty views are byte for byte those of
the signed-off S11. A clean checkout built S11 through detailed routing to the same
database (same digest) in the previous release run, so ``make`` on a clean checkout
now rebuilds the signed-off shard. The full clean-checkout ``make signoff`` of both levels
has not been run.

Own checks on the final S11 shard: ``make LEVEL=flc_shard clock-share`` passes with
298.6 ps of insertion against the 300 ps share and 69.5 ps of skew (SS, extracted), and
``make LEVEL=flc_shard scan`` shifts its 4 chains (36 s).

Release rebuild
---------------

The release run (``make signoff`` on a clean checkout of 957643d, whose shard inputs are
those of S11) rebuilt the shard from synthesis. Detailed routing ran 7,457, 1,292, 870,
17, 9, 3 and 0 markers, the sequence of S11, in 33 minutes on ten threads. The stage
reports +5.8 ps setup at SS and +2.6 ps hold at FF, the ECO stage was not run (timing
met, no slew or capacitance miss), and ``signoff run`` on the result gave::

    SIGNOFF PASS flc_shard: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

That early run had no lock beside the checkout to compare; the release run's own
sign-off of the shard does.
