Sign-off runs
=============

Release run of 1.2: S11 and T14
-------------------------------

``make signoff`` ran in one build folder beside the lock and was started again as
fixes landed, each stage kept by its digests where its inputs had not changed. The
shard was built from empty on 1a203d1; its inputs did not change after that, so it
is S11 again (+5.8 ps setup at SS, +2.6 ps hold at FF). The top was built from
synthesis on a017ca5 (T14). The starts:

* a017ca5: the top's detailed route left -1.0 ps at SS, and the ECO stage's route over
  the whole top was stopped (see the top routing record);
* 0d5a664: setup met by one threshold swap, and the top's sign-off failed only the
  port skew of the scan tails (43.6 ps after the mean, 40 ps allowed);
* 6ff36ca: three threshold swaps on the scan tails' clock path, then the final stage,
  views and sign-off of both levels, and the own checks.

The power and drop of the shard at peak SRAM load (below) and the new top moved
recorded figures, which were renewed with ``--record`` (f498a94 and 460b5d4). The
runs on 6ff36ca::

    signoff run signoff/flc_shard.toml -j 8
    SIGNOFF PASS flc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/jhelum_flc.toml -j 8
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1513 s
    SIGNOFF PASS jhelum_flc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars, each in a folder of its own::

    signoff run signoff/flc_shard.toml --release
    SIGNOFF PASS flc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/jhelum_flc.toml --release
    SIGNOFF PASS jhelum_flc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  =======================  =======================
Figure                                 T13 (release 1.0)        T14 (release 1.2)
=====================================  =======================  =======================
setup at SS                            +17.5 ps                 +7.3 ps
hold at FF                             +3.7 ps                  +4.5 ps
port registers after the mean, SS      within 40 ps             37.6 ps
power (workload, shards as counted)    192.6 mW (22.78 each)    295.6 mW (35.66 each)
drop on VDD, VSS                       1.07%, 1.05%             1.67%, 1.64%
synthesized cells                      11,869                   11,848
cell area                              3,150.7 um2              3,136.9 um2
=====================================  =======================  =======================

Own checks in the same run, all passing: the shard's floorplan check, scan shift
(4 chains), clock share and the four-state reset run; the top's floorplan check,
scan shift (12 chains, 579 s), flat timing (func SS setup +0.3 ps inside shard 3 at
``rsp_action[11]``, hold +22.5 ps; func FF hold +2.6 ps), feed points, the IR
study (worst 2.297% on VDD with the hot shard at south 4, against 3%), the SLVT
share (6.08%) and the hand-off. The IR study's new reading of ``power.macro_mw`` was
seen to stop on a configuration that names a macro it does not know (FLW-0042).

Shard drop at peak SRAM load
----------------------------

The shard's sign-off configuration had no ``power.macro_mw``, so its drop was
judged at the power that the fakerams' typical Liberty gives in the workload
(2.14 to 2.19 mW for each 256x128, 2.29 to 2.40 mW for each 256x64), below the
5 mW and 3 mW that the requirements count at peak load. ``macro_mw`` now adds
2.86 mW and 0.72 mW, which raises the lowest of each to the requirement. Both
runs below are ``signoff run signoff/flc_shard.toml --only power,ir`` on the S11
layout, rebuilt from empty on 1a203d1 with the figures of S11 (+5.8 ps setup at
SS, +2.6 ps hold at FF).

=======================  ===============================  ===============================
Figure                   Liberty SRAM power               with ``macro_mw``
=======================  ===============================  ===============================
``power_mw``             22.782                           35.662
drop on VDD              0.26014 % at clkbuf_1_1__f_clk   0.26014 % at clkbuf_1_1__f_clk
drop on VSS              0.19471 % at                     0.19471 % at
                         clkbuf_2_3_0_clk_regs            clkbuf_2_3_0_clk_regs
worst SRAM pin, VDD      0.669 mV (way 0 action)          0.870 mV (way 0 action)
worst SRAM pin, VSS      0.654 mV (way 0 action)          0.850 mV (way 0 action)
=======================  ===============================  ===============================

The drop is fed at the 84 M6 pin shapes of each net, and the SRAMs draw their
current through the M5 straps to their M4 bars, which share no resistance with
the rails of the leaf clock buffers below the M6 straps. So the worst node and
its drop do not move, and the shard meets its 0.4% share at peak load with the
grid of S11.

Before the sign-off figure was known, a grid with the M5 pairs at half pitch
over each SRAM (one macro grid for each SRAM, its pairs on the core straps' M3
tracks) was tried as an estimate: the grid was built again on the placed
database of that build, cells at 10% activity, the SRAMs at 5 mW and 3 mW, fed
over the whole of M6. The worst SRAM pin dropped 0.98 mV instead of 1.46 mV on
VDD and 0.99 mV instead of 1.43 mV on VSS. The grid built again there read
0.48% at a standard cell also without the change, so only the SRAM pins were
compared. Since the SRAMs do not set the shard's drop, the grid stayed as it
was. The routed build of that grid was stopped in its detailed route (1,169
violations after the first pass, against 870 for the grid of S11).

Release run: S11 and T13
------------------------

``make signoff`` ran on a clean checkout beside the lock. It rebuilt both levels
from the committed files, and was started again each time a fix landed: the ECO
stage's swap order (957643d), its fill comparison (b91ec70), DR-22 (19215c9) and
the sign-off configuration (0598fb5). At each restart the stages whose inputs had not
changed were kept by their digests, so the shard is the build of the first start and
the top was built from synthesis on 19215c9.

The first top built this way was T12 again. Its sign-off failed the gate
simulation from all ones in every run, on both netlists, and the RTL bench from all
ones failed the same way::

    FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from ones: ... CHECK FAILED: hreadyout 1 hresp 1
          while hresetn is low, 3 edges after it fell

That is DR-22, and T13 is the top built again on its fix. The sign-off of T13
inside ``make signoff`` failed one unlisted crossing (``hresetn`` to ``hresp_reg``,
which DR-22 added) and five pending rows under which nothing failed, and was
stopped during DRC. With the crossing listed beside ``hreadyout_reg`` and the rows
removed, it was run again on the same databases::

    signoff run signoff/flc_shard.toml -j 8
    SIGNOFF PASS flc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/jhelum_flc.toml -j 8 --record
    figures: synth_cells=11869 die_area_um2=1.6636e+05 cell_area_um2=3150.7
             wire_length_um=3.029e+05 power_mw=192.57 setup_slack_ns=0.017541
             hold_slack_ns=0.003658 timed_endpoints=18786
    SIGNOFF PASS jhelum_flc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The stop also cut off the rest of ``make signoff``. Its own checks were then run in
the order of the Makefile, and the top's floorplan check failed every shard chain for
the scan tail flop that ends it, which the check did not know. With that fixed
(e544ed8) it passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make LEVEL=flc_shard check``, ``make LEVEL=jhelum_flc check``
     - pass
   * - ``make LEVEL=flc_shard scan``
     - 4 chains of 1,073 flops pass
   * - ``make LEVEL=jhelum_flc scan``
     - 12 chains pass, 8 of 4,293 flops through the four shards of a row (485 s)
   * - ``make LEVEL=jhelum_flc flat``
     - pass: func SS setup +8.2 ps, hold +12.0 ps, clk 481.3 ps and 80.4 ps of skew;
       func FF hold +2.6 ps, clk 341.5 ps and 84.7 ps
   * - ``make LEVEL=flc_shard clock-share``
     - pass: 298.6 ps against 300 ps, 69.5 ps of skew
   * - ``make LEVEL=jhelum_flc sources``
     - pass: 70 bumps, 280 VDD and 280 VSS points
   * - ``make LEVEL=jhelum_flc ir-study``
     - pass: 16 rows, worst 2.463% on VDD with the hot shard at south 4 (top
       1.957%, shard 0.506%), estimated loads; the table is ``runs/ir_study.rst``
   * - ``make xcheck``
     - pass
   * - ``make slvt``
     - pass: 6.05% over all levels (shard 6.46%, top 2.39%)

The release bars were then run on the same databases, each in a folder of its own,
from the checkout at e544ed8 (shard) and 16647ab (top). Up to 1e0ec8a the commits
after them changed only records, the README and two pending rows of the project's
own checks::

    signoff run signoff/flc_shard.toml --release -j 6
    SIGNOFF PASS flc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/jhelum_flc.toml --release -j 6
    SIGNOFF PASS jhelum_flc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Last, ``make signoff`` ran once more without a break on the same checkout at 1e0ec8a.
Every build stage was up to date by its digests. It ran both sign-offs, all of the
project's own checks and the hand-off, and ended with exit status 0::

    SIGNOFF PASS flc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jhelum_flc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    ir_study: PASS, every position within 3.0%
    check_gds: flc_shard placed 8 times, 8573546 shapes as in build/flc_shard/6_final.gds

Release 1.0 is declared on these runs, at commit 1e0ec8a.

Run S11
-------

The shard of run S11 (see the shard routing record for how its final database was
made), signed off from the checkout of this record with ``build/flc_shard`` holding
that database.

The first ``signoff run signoff/flc_shard.toml -j 14 --record`` (about 12 minutes) ended
in SIGNOFF FAIL with 25 checks passed, and every failed item was a pending row with
nothing under it: the setup row of S10, the M3 marker row and the IR row. They were
removed, as was the project's ``clock_report`` row, and the run was repeated. Figures of
the first run::

    slack     setup/func/SS: +0.00577 ns, key_q[0] to rsp_action[11]; hold at FF +0.002578 ns
    routing   no marker
    ir        drop/VDD 0.26014 % at clkbuf_1_1__f_clk, drop/VSS 0.19471 % at
              clkbuf_2_3_0_clk_regs (at most 0.4), static, workload power
    clocks    slew at TT 29.7 ps (at most 60); port skew at SS 29.8 ps (at most 40)
    power     22.78 mW on the workload at TT
    mutants   28 of 30 (all) and 19 of 20 (control) caught; coverage 99.6% of lines,
              99.0% of branches; gatesim passes on both netlists from every start
    drc       the deck on 42 of 208 windows, no judged marker
    figures:  synth_cells=15271 die_area_um2=17647 cell_area_um2=3427.5
              wire_length_um=2.3607e+05 power_mw=22.782 setup_slack_ns=0.00577
              hold_slack_ns=0.002578

The second ``signoff run signoff/flc_shard.toml -j 14 --record`` (about 10 minutes), with
those rows removed, ended in::

    SIGNOFF PASS flc_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

with the same figures, which it wrote to ``runs/signoff.csv``. The mutant survivors are
10 and 20 (the bucket version, which no port shows) and 90 (``walk_end`` stuck at 0 as
the condition of the drain job in the engine); the last wants a better test, which was
not written in this session.

``signoff run signoff/flc_shard.toml --release -j 6`` (18 minutes) on the same database
then applied the release bars and compared the figures with ``runs/signoff.csv``::

    SIGNOFF PASS flc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

The top's ``--release`` run was not made, since the top has not been routed on S11.

Runs S10 and T6
---------------

The second round runs on the routed shard of run S10 and the top of run T6, both
synthesized with the RTL's registers kept.

``signoff run signoff/flc_shard.toml -j 4 --record`` (17 minutes) ended in SIGNOFF
OPEN: 24 checks pass, and routing, IR and slack are open. A first run without
``--record`` had shown the same misses and four pending rows with nothing under them,
which were removed::

    OPEN  slack    setup/func/SS: -0.012286 ns, key_q[22] to rsp_action[14]; 13 of 9366 endpoints
    OPEN  routing  rules/Metal_Spacing/M3: VSS and _05121_ at (71.632, 19.963), VSS and
                   net4582 at (61.913, 51.856)
    OPEN  ir       drop/VDD 0.45443 %, drop/VSS 0.465 % (at most 0.4), at leaf buffers of
                   the register clock tree
    figures: synth_cells=15271 cell_area_um2=3423 wire_length_um=2.3545e+05 power_mw=22.694
             setup_slack_ns=-0.012286 hold_slack_ns=0.004622

Clock slew at TT now reads 31.2 ps (60 ps allowed), hold passes at every corner with
+4.6 ps at FF, and the SRAM markers are gone. Mutants catch 28 of 30 and 19 of 20,
coverage is 99.6% of lines and 99.0% of branches.

``signoff run signoff/jhelum_flc.toml -j 12 --record`` (29 minutes, DRC most of it) ended
in SIGNOFF OPEN: 25 checks pass, and slack, clocks, electrical and levels are open. A
first pass with ``--only`` and without DRC, mutants and the function checks had shown
eight pending rows with nothing under them, which were removed, and the new misses,
which got rows::

    OPEN  slack       setup/func/SS: -0.20694 ns, haddr[2] to hrdata[24]; 46 of 8769 endpoints
                      output_setup/func/SS: -0.018788 ns, u_shard7/scan_out[1] to scan_out[5]
                      setup/func/TT: -0.023474 ns on the same haddr path
                      output_hold at FF, func and shift: -0.00546 ns on 19 hrdata ports
    OPEN  clocks      slew/func/TT and slew/shift/TT: 78.129 ps (at most 60) at hrdata[10]_reg/CLK
    OPEN  electrical  slew at 3 pins, worst 0.5127 ns at wire10450/A (at most 0.32)
    OPEN  levels      flc_shard: build/signoff/flc_shard/report.json says OPEN
    figures: synth_cells=10982 cell_area_um2=2992.2 wire_length_um=2.8099e+05 power_mw=190.33
             setup_slack_ns=-0.20694 hold_slack_ns=-0.00546

Gatesim (every test from three random starts and from all ones, on both netlists), rtl
(every register paired and proved), power (190.3 mW on the workload) and IR (1.07% on
VDD and 1.05% on VSS against 2%) pass now, as do routing (no marker), DRC on the whole
deck, LVS, hold inside the top at every corner, the sdc check with the scan ports' 5%
share, mutants (26 of 30 and 16 of 20) and coverage (99.5% and 98.5%). T4's gatesim
failure was not a reset lag between bench and interface, as its pending row guessed,
but the one-hot AHB phase that synthesis had made, which started multi-hot from all
ones.

Own checks on S10 and T6:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make LEVEL=flc_shard scan``
     - 4 chains of 1,073 flops pass (22 s)
   * - ``make LEVEL=jhelum_flc scan``
     - 12 chains pass, 8 of them through the four shards of a row, 4,292 flops each (713 s)
   * - ``make LEVEL=jhelum_flc flat``
     - fails: func SS setup -206.9 ps on the AHB read path, FF hold -5.5 ps on the
       ``hrdata`` outputs; clk insertion 498.9 ps and skew 66.6 ps at SS, 370.3 ps and
       79.7 ps at FF, pass
   * - ``make LEVEL=flc_shard clock-share``
     - fails its own share: 284.5 ps against 250 ps, skew 58.8 ps
   * - ``make LEVEL=jhelum_flc ir-study``
     - VDD passes at 2.16% to 2.36%; VSS fails at 2.69% to 2.86% against 2.5%, at the
       result buffer's clock buffers (estimated loads)
   * - ``make LEVEL=jhelum_flc sources``
     - 70 bumps, 280 VDD and 280 VSS points, unchanged
   * - ``make slvt``
     - 7.03% over all levels (shard 6.73%, top 9.79%)
   * - ``make LEVEL=flc_shard check``, ``make LEVEL=jhelum_flc check``
     - pass

``make xcheck`` was not run again, since the RTL did not change.

Runs S9 and T4
--------------

The first complete ``signoff run`` of each level, on the routed shard of run S9 and the
routed top of run T4, with the RTL of the freeze (b0db75f). Both ran with ``--record``,
so ``runs/signoff.csv`` held their figures until the next round. Every miss stood in ``signoff/pending``
with its figure.

Shard
~~~~~

``signoff run signoff/flc_shard.toml -j 4 --record`` (15 minutes) ended in
SIGNOFF OPEN: 23 checks pass, and routing, IR, slack and clocks are open::

    FAIL  slack   setup/func/SS: -0.00923 ns, compare_key[0] to rsp_action[15]; 10 of 9402 endpoints
                  hold/func/FF and hold/shift/FF: -0.001635 ns on 7 scan-in pins
    FAIL  routing rules/Metal_Spacing/M4: 2 markers at the action SRAMs' top pins
    FAIL  ir      drop/VSS: 0.46343 % (at most 0.4)
    FAIL  clocks  slew/func/TT and slew/shift/TT: 83.645 ps (at most 60) on 63 re-probe flops
    figures: power_mw=22.728 cell_area_um2=3276.5 wire_length_um=2.3608e+05

The flow's own final report gave the same setup and hold figures to the picosecond.
Lock, design, bench, coverage, mutants (28 of 30 and 19 of 20), gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, LVS, DRC, power, corners,
parasitics, electrical, sdc, constrained and exceptions pass.

Top
~~~

``signoff run signoff/jhelum_flc.toml -j 10 --record`` started once with a netlist that
Yosys refused (a net and a clock buffer of one name), which stopped every netlist check.
The final stage was mended and run again, and the run below is the second.

``signoff run signoff/jhelum_flc.toml -j 10 --record`` (36 minutes, DRC most of it)
ended in SIGNOFF FAIL: 20 checks pass, eight fail and ``levels`` is open because the
shard's run is OPEN. The pending rows for the top were written while this run was in
progress, so it printed FAIL rather than OPEN; every failed item has its row now. It was
not run again in this session::

    FAIL  slack       setup/func/SS: -0.029961 ns, key_valid to issue_key[18]; 118 of 8765 endpoints
                      hold/func and hold/shift at SS, TT, FF: down to -0.008427 ns (wc_action) and
                      -0.006141 ns (scan-in pins at FF)
    FAIL  electrical  slew at 62 pins (SS), worst 0.5158 ns at place5289/A (at most 0.32)
    FAIL  sdc         input_delay/func and output_delay/func: the scan ports take [0, 0] ns
    FAIL  routing     rules/Metal_Spacing/M5: 9 markers against VDD at y = 152.464 um
    FAIL  gatesim     every run from an all-ones start: hreadyout 1 hresp 1 while hresetn is
                      low, 3 edges after it fell
    ERROR power, ir   the workload fails on the final netlist: core not ready 3000 cycles
                      after reset
    FAIL  rtl         registers: 1018 of 3570 registers' next states differ from the RTL
    OPEN  levels      flc_shard: build/signoff/flc_shard/report.json says OPEN
    figures: synth_cells=10943 die_area_um2=1.6636e+05 cell_area_um2=2609.1
             wire_length_um=2.8801e+05 setup_slack_ns=-0.029961 hold_slack_ns=-0.008427

Lock, design, bench, coverage, mutants (26 of 30 and 15 of 20), size, equiv, structure,
crossings, placement, macros, grid, LVS, DRC (on 347 of 1,734 windows), corners,
parasitics, clocks, constrained, exceptions and goals pass. The gatesim, power and rtl
failures were not traced in this session.

Own checks
~~~~~~~~~~

Run on the same final levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make LEVEL=flc_shard scan``
     - 4 chains of 1,076 to 1,078 flops pass (27 s)
   * - ``make LEVEL=jhelum_flc scan``
     - 12 chains pass, 8 of them through all the shards of a row (597 s)
   * - ``make LEVEL=jhelum_flc flat``
     - fails: func SS setup -36.5 ps (``req_key`` into the far shards), hold -13.6 ps; clk
       insertion 469.2 ps and skew 75.6 ps at SS, 344.5 ps and 86.8 ps at FF, pass
   * - ``make clock-share``
     - fails its own share: 280.1 ps against 250 ps, skew 62.7 ps
   * - ``make LEVEL=jhelum_flc ir-study``
     - fails: 2.69% to 2.90% against 2.5%, estimated loads, at the result buffer's clock
       buffers
   * - ``make slvt``
     - 5.96% over all levels
   * - ``make LEVEL=flc_shard check``, ``make LEVEL=jhelum_flc check``
     - pass
   * - ``make xcheck``
     - pass, 0 unknown in 1,578 samples
