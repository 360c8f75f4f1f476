Sign-off runs
=============

The first complete ``signoff run`` of each level, on the routed shard of run S9 and the
routed top of run T4, with the RTL of the freeze (b0db75f). Both ran with ``--record``,
so ``runs/signoff.csv`` holds their figures. Every miss stands in ``signoff/pending``
with its figure.

Shard
-----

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
---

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
----------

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
