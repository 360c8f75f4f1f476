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
