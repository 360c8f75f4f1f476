ECO of the hit statistics (E1)
==============================

Release 1.1 adds the hit statistics to the routed top of release 1.0 as an ECO.
This record covers what ran of it. The ECO's sign-off was not reached.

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

Not run
-------

The incremental route, repair, final stage and GDS of the ECO'd top, the ECO's
sign-off (also with ``--release``), the own checks on the ECO'd top, its
hand-off views, and the count of hold buffers on it (the released top has 3,423
from its tree stage). ``signoff/jhelum_flc_eco.frozen.toml`` still has an empty
exception list and no bounds on the cells added and removed, because
``make eco-frozen`` writes them from a finished ECO build.
