ECO of the hit statistics (E1 to E4)
====================================

Release 1.1 adds the hit statistics to the routed top of release 1.0 as an ECO.
This record covers what ran of it. The ECO's sign-off was not reached: the
detailed route of the patched top did not converge in E1, and in E2 the held
route of the patch converged but left markers against the released wires that
the router on the whole top did not mend (below).

Patched design
--------------

``signoff run signoff/jhelum_flc_eco.toml --only lock,design,bench,coverage,mutants
-j 4`` on a copy patched with the ``eco/stats.patch`` of 31953b1::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
          note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1120 s
    figures: bench_lookups_per_kcycle=957.6 bench_latency_cycles=11

The draw caught 28 of 30 and 16 of 20 in control logic. The survivors are the
top chunk's carry flag stuck at 0 and bit 42 of the wildcard counter stuck at 0,
which no simulation reaches and which the counter proof catches
(``make eco-counter-proof``: PASS by k-induction in under a second, and not
proved with either fault put in by hand), and four mutants of release 1.0 whose
reasons the specification gives. Coverage was 99.4% of lines and 98.4% of
branches in an earlier run of the same RTL on the statistics bench alone.

The plain 48-bit increment missed the 800 ps period at SS by about 240 ps in a
synthesis of ``flc_stats`` alone, before placement. Split into four 12-bit
chunks with registered carry flags, it had about 310 ps of slack there.

Netlist difference
------------------

``make LEVEL=jhelum_flc eco-diff`` compared the released synthesis with the
patched one, register by register, with Yosys proofs on each cone::

    5579 endpoints compared, 38 changed (hrdata[31:0], hreadyout, hresp,
    u_ahb.data_write, u_ahb.held_bad, u_ahb.phase[1:0]), 306 added, 0 removed,
    0 clocks changed

Its first version took a cut point as equal whether it had been proved or not,
so ``hreadyout`` passed through the unproved ``phase`` cut. Unproved points are
now dropped and the rest proved again until no new point fails (three rounds
here). ``u_ahb.phase[2]`` is proved unchanged.

Patch
-----

On a top built against the placed shard's views (as in CI), ``eco/route.py``
removed 263 released cells and added 1,679 (306 flops), placed them with no
released cell moved, and put 84, 140, 79 and 3 flops into chains 8 to 11. Each
new flop goes ahead of a chained flop on its own leaf, so the shift path into
it sees no skew. The moved-cell check stops the stage when a released flop is
shifted by one site, and the patch stops on a difference that removes a
register. Faults found on the way and mended: a cell with two outputs copied
twice, constants taken from one tie cell across the die, a stale marker report
read as the run's own, and a crash when the Tech object went out of scope.

On the released routed top, rebuilt from an empty build on 96421df with the
figures of T13 (+20.5 ps setup at SS, +4.2 ps hold at FF), the patch stage
removed 261 released cells and added 1,679 (306 flops), and put the 306 new
flops on 45 leaf nets of the released tree, the largest then 16 sinks (the
largest leaf of ``clk`` had 16 before, of ``hclk`` 18). The counters and the
transfer flops are placed around the result buffer (centre at 390.0 um), the
rest around the AHB slave (261.4 um).

Pre-route repair
----------------

The first trial of the patch stage timed the new cones on placement estimates
before routing (a copy of ``eco/route.py`` stopped after the scan stitching).
The 48-bit counters' chunk carries, mapped by ABC as chains of OR3x1 and
buffers, missed setup at SS by up to 151.8 ps (``u_stats.u_wildcard_count.
value[47]`` from ``u_stats.transfer_source[0]``, with the launching leaf 73 ps
later than the capturing one), and the shadow copies by up to 93.1 ps; hold at
FF had +16.7 ps. Since the detailed router reroutes the whole top (below), a
repair after routing would cost a second full route. ``eco/route.py`` now
repairs the new cones before the route: every released cell, and every net
with no pin on a new cell, is held; for the repair alone every endpoint outside
the new cones (13,949 of them, which read up to 165 ps worse on placement
estimates than on their routed wires) is a false path, which is taken away
again afterwards; repaired cells are placed again into the fill.

In run E1 (commit 3e74a99, below) one round of this repair took the new cones
from -151.8 ps to +25.6 ps at SS (repair resized 90 cells, 86 of them to a
lower threshold, and inserted 13 buffers) and hold at FF to +18.0 ps, on placement estimates.

Route of the patched top (E1)
-----------------------------

``make signoff`` on a clean checkout of fd2ebdb (the ECO scripts of 3e74a99),
over the build of 96421df, where every stage of release 1.0 was up to date:

* release 1.0's sign-off and own checks all passed again in 88 minutes (shard
  sign-off 575 s, top sign-off 2,555 s, top scan 561 s, flat timing 1,042 s,
  IR study 361 s, the others under two minutes each);
* the ECO's patch stage gave the figures above: 261 released cells removed,
  1,679 added (306 flops), no released cell moved, 2,496 nets to route again;
* the incremental global route of those nets took about 25 minutes;
* the detailed route on 12 threads rerouted the whole top in its first pass,
  as the released top's own route does (347,724 um of wire against 303,635 um
  for T13). It stopped twice with DRT-1231 (no access point) on the scan enable
  pins of released flops that the patch did not touch
  (``u_command_queue.entry[307]_reg/SE`` at once, ``res_action[2]_reg/SE`` in
  the third pass), and each stop cost a restart from the first pass. The third
  start left 17,976, 6,156, 5,441, 4,095, 3,741, 3,576, 3,369, 3,234, 3,195,
  3,100, 3,051 and 3,034 violations after passes 0 to 11, about 25 minutes a
  pass, and ended at 20:49 with 3,034 and no antenna violation; T13's own route
  went 7,284, 1,065, 817, 15 and then 0. Most are M2 shorts and end-of-line
  keep-outs (871 and 696 after pass 4), with 180 M1 spacing violations.
* extracted, with those violations still in the wires (``5_1_patch.rpt``):
  setup at SS -67.6 ps (shadow copies, ``u_stats.miss_shadow[9]``) and -48.3 ps
  on ``hrdata[4]`` from the AHB inputs, hold at FF -4.2 ps
  (``u_result.wildcard_hold_action[3]``), setup at FF +163.3 ps, hold at SS
  +3.3 ps. The run was stopped there, before the repair after routing.

The route does not converge. The cause read from the patch stage's database:
the density limit counts cell area only, and the small cells of the read mux
and the address decode by the AHB slave filled bins of 5.4 um to 571 signal
pins (up to 81 new cells in one bin), where the released top's busiest bin has
505 and nine bins in ten have at most 315. The router's markers agree: 1,398
of the 3,034 lie in five tiles of 10.8 um between x 248 and 270 um and y 151
and 184 um by the AHB slave, where those bins are, and 197 more in the tile at
x 356 um among the counters. Since then, ``eco/route.py`` holds
each bin also to 12 signal pins per square micron (``ECO_PIN_DENSITY``), a
re-placed cell gives back the area and pins of its old place, and the
pre-route repair runs in up to three rounds of repair and re-placement. On the
patch stage of the released top (not routed) the busiest bin then has 349 pins
and the new cones reach +29.4 ps at SS after three rounds (-40.5 ps and
-1.0 ps after the first two; 112 cells resized, 24 buffers), with hold at FF
+18.1 ps.

The frozen list in ``signoff/jhelum_flc_eco.frozen.toml`` (the 261 removed
cells, cells_added at most 2,747 and cells_removed at most 261) was computed
from that patch stage's database by the rule of ``eco/report.py``; the ECO's
final stage compares it with what ``eco/report.py`` writes from a finished
build and says so where they differ.

Held route and a release build from empty (E2)
----------------------------------------------

The build folder of E1 was gone on this machine, so ``make signoff`` ran on a
clean checkout of 94ec189 from an empty build (started 21:47, 15 cores, nothing
else running at first). Release 1.0's part passed every step in 185 minutes:

* the shard to its hand-off views in 3,284 s (detailed route 0 violations after
  its passes), its sign-off in 390 s (SIGNOFF PASS, 28 checks, +5.8 ps setup,
  +2.6 ps hold, the figures of S11) and its checks in under a minute;
* the top to its views in 4,758 s, with the detailed route on 14 threads going
  7,284, 1,065, 817, ... 0 violations, as T13's;
* the top's sign-off in 1,460 s (SIGNOFF PASS, 29 checks, +17.5 ps setup,
  +3.7 ps hold, the figures of T13), scan 550 s, flat timing 760 s (all four
  mode and corner runs pass), IR study 234 s (worst 2.463% on VDD, as before),
  feed points, SLVT share and hand-off under a minute each.

The ECO step that ``make signoff`` started at 00:01 with the route of 94ec189
was stopped by hand at 00:13, before its detailed route, and the ECO was run
again by ``make LEVEL=jhelum_flc eco-design eco-abstract`` in the same checkout
on c9e1f75, whose route holds the released wires:

* Before it, trials on routed blocks. On a small routed block (the flow
  scripts' ``gcd`` example on this kit), with 22 nets rerouted and three cells
  taken as new, every held net's wires came back unchanged, the router's check
  found 7 corner spacing markers between new and held wires, and the router on
  the whole database mended them (no marker in its check afterwards). On the routed shard of this
  build, with 150 cells near its centre taken as new (2,043 nets rerouted), the
  held route ended with no marker that the router saw, but the router's own
  check (``drt::check_drc``) then found 583 markers against 290 on the shard as
  released, 218 of the new ones corner spacing (some of them may come from the
  patches that the hold then left out, below); that check took 29 GB for the
  shard, too much beside the top's sign-off, so the route now ends with the
  router on the whole database, which sees every rule.
* Patch stage: the same patch as on e8c3109 (261 removed, 1,679 added, 306
  flops on 45 leaves, the largest 16 sinks), chains 8 to 11 longer by 89, 131,
  83 and 3 flops; the pre-route repair took the new cones from -148.9 ps to
  +29.4 ps at SS in three rounds (112 cells resized, 24 buffers), hold at FF
  +18.1 ps; 2,506 nets to route again.
* Held route (00:36 to 01:19, 12 threads): 13,905 released nets held as fixed
  wires, 3,930 nets with a wire on M1 to M3 within a micron of a new cell
  freed, 7,256 nets routed in all. The router's passes went 9,568, 2,692, 2,494,
  555, 283, 137, 109, 40, 33, 33, 12, 7 and 4 violations (E1: 17,976 after the
  first pass and 3,034 after twelve, in 4 h 16 min).
* The router on the whole database then found 1,237 violations (Metal Spacing
  196 on M1, 348 on M2, 151 on M3, 372 on M4; end-of-line keep-out 45) and the
  same 1,237 after each of its next three passes, about 10 minutes a pass. A
  cause, found in the released top's database (E3 showed that it explains the
  end-of-line markers only, and the spacing markers have another): the path iterator that the hold
  reads wires with leaves out the small patches (RECT) that the router adds to
  wires, 30,521 of them on 12,828 released nets, so the held nets lost them for
  the route and the new wires came too near them. The run was stopped at 02:01.
  ``eco/incremental.py`` (10fa8c7) now reads each patch from the wire's raw
  data; on the small block the held shapes grew from 2,224 to 2,486 and the
  route again ended with no marker in the router's check.
* The ECO was started again on 10fa8c7 at 02:01. The same patch stage; the
  held nets now carry 254,187 shapes against 235,353 (the patches), and 3,932
  nets were freed. The held route went 9,550, 2,779, 2,404, 643, 234, 96, 69, 51
  and 51 violations after its first nine passes (02:29 to 03:05); its tenth
  pass had run for over 13 minutes at 03:18, when this record was written, and
  the run ends with the session, before the router's pass over the whole
  database. Whether keeping the patches removes E2's 1,237 violations is
  therefore not yet known.

Clock rules at the held wires (E3)
----------------------------------

The ECO ran again from its patch stage by ``make LEVEL=jhelum_flc eco-design
eco-abstract`` on bce8510 (the scripts of 10fa8c7) in E2's build, from 03:36,
with nothing else running:

* The patch stage and the held route repeated E2's second run exactly: 13,903
  nets held, 3,932 freed, 7,258 routed; 9,550, 2,779, 2,404, 643, 234, 96, 69,
  51 and 51 violations after passes 0 to 8, then 6, 5, 3 and 3 after passes 9
  to 12 (04:02 to 05:14). Passes 7 to 12 ran on few tiles and took 4 to 15
  minutes each, mostly on one thread.
* The router on the whole database then found 1,174 violations in its first
  pass (16 minutes): Metal Spacing 197 on M1, 342 on M2, 142 on M3, 394 on M4,
  48 on M5 and 49 on M6, and two shorts. Its second pass still had 1,174 at
  90%. The end-of-line markers of E2 were gone, so the router's patches had
  been their cause, but the spacing markers were not. The run was stopped at
  05:45, since the router would have run all twelve passes without mending them.
* The same router on the released top alone (``6_final.odb`` of E2, access
  points cleared as in the hold, 12 threads, ``-droute_end_iter 1``): it first
  stopped with DRT-1231 on ``u_command_queue.entry[307]_reg/SE`` as in E1;
  with that net's wires removed it found 529 violations in pass 0 and 511 after
  pass 1, all Metal Spacing (193 on M1, 316 on M2, 2 on M3). Every one of the
  511 markers names a net with a non-default rule (the clock tree's, which
  doubles the spacing on every layer), mostly against VDD or VSS at the clock
  nets' pin vias. The released route ended with no violation and the top
  passed sign-off's DRC, so these are the rule's spacing, which the router
  checks on a database that it reads back and cannot mend at a pin.
* So E3's markers on M1 and M2 are mostly the released top's own, and the 633
  on M3 to M6 (4 on the released top) come from the ECO. Of the 187 nets with a
  clock rule, 162 were held: as special wires they lose the rule, and the held
  route put new wires at the layers' own spacing beside them.

``eco/incremental.py`` (c54ed25) now gives each held net with a non-default
rule obstructions around its shapes on M3 to M7 (``ECO_RULE_LAYERS``), wider by
the rule's spacing less the layer's, for the held route, and takes them away
afterwards. On M1 and M2 it gives none, since the released clock nets' pin vias
stand at the rails' own spacing there and a wider keep-out could close a new
pin's access. The pass over the whole database then runs with the non-default
rules taken off the nets and put back after it, so that it judges the layers'
own rules, which sign-off's DRC checks. The database after the held route is
kept (``5_1_held_routed.odb``) so that this pass can be tried again alone.

Route of the patch with the clock rule kept (E4)
------------------------------------------------

``make LEVEL=jhelum_flc eco-design eco-abstract`` on c54ed25 in the same build,
from 06:36, with nothing else running but one CI run:

* The same patch stage (261 removed, 1,679 added, 306 flops on 45 leaves,
  +29.4 ps at SS on placement estimates after three rounds of repair, 2,506
  nets to route again). The hold kept 13,903 nets with 254,187 shapes, freed
  3,932, and put 4,513 obstructions around the held clock nets' shapes on M3
  to M7.
* Held route, 07:00 to 07:50 on 12 threads: 10,125, 2,889, 2,591, 608, 287,
  135, 112, 83, 64, 54, 33, 18 and 18 violations after passes 0 to 12.
* The router on the whole database, with the 187 non-default rules taken off,
  stopped once with DRT-1231 on ``u_command_queue.entry[307]_reg/SE`` (that
  net lost its wires and the router ran again), then went 60, 19, 16, 15, 15,
  2, 2, 2, 2 and 2 violations in 11 minutes, its first pass 3 minutes. The two
  left are corner spacing on M3 (``_06460_`` against ``net10037`` at
  (175.09, 170.78) um, ``_00408_`` against ``net10944`` at (185.81, 163.95)
  um); no antenna violation. The whole stage took 5,208 s.
* Timing on the extracted wires (``5_1_patch.rpt``): setup at SS -88.2 ps
  (TNS -1,589 ps), on ``hrdata`` through the new read mux (``hrdata[8]``
  -88.2 ps, ``hrdata[14]`` -74.3 ps) and on the shadow copies in ``clk``
  (``u_stats.miss_shadow[18]`` -40.8 ps); hold at FF -19.3 ps (TNS -93.3 ps)
  and at SS -12.3 ps, at the released ``u_result.wildcard_hold_action``
  registers (E1: -4.2 ps at the same place); setup at FF +164.0 ps; 33 slew
  and capacitance misses.
* The repair after routing (``eco/repair.py``) then stopped at once: it held
  every cell of the patched top, and ``repair_design`` failed with RSZ-3006 on
  a buffer before a held load pin (``u_stats.wildcard_shadow[47]_reg/D``). It
  now holds the released cells and the nets without a pin on a patch cell, as
  the repair before the route does, and places resized and added cells into
  the fill again (d2fd23e; its run follows).

Repair after routing (E4, continued)
------------------------------------

``make`` went on in the same build on d2fd23e from 08:17: ``eco/repair.py``
resized 81 cells of the patch and added 12 buffers, with no released cell
changed; 22 nets changed their pins, and the nets of the resized cells, which
were placed again into the fill, lost their wires. Its held route held 18,814
nets (254,187 shapes before, 416,748 now, since the patch's own nets are held
too) with 5,540 obstructions for the clock rule, and freed 1,533. Its passes
went 8,791, 3,376, 3,011, 1,640, 1,378, 1,151, 1,027 and 840 violations by
09:12 (mostly M2 shorts and end-of-line keep-outs), far more than the 93
cells would suggest; the cause was not looked into before this record. The run
ends with the session, before its timing after repair is known.

Not run
-------

A route of the repaired top, and everything after it (the patched top's own
route ended with two corner spacing markers in E4): the repair's route, the final stage and GDS of the ECO'd top, the
ECO's sign-off (also with ``--release``), the own checks on the ECO'd top, its
hand-off views, and the count of hold buffers on it (the released top has 3,423
from its tree stage). Whether sign-off's DRC accepts the two corner spacing
markers is not known.
