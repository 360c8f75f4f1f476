Run table
=========

Every run that reached a stage and decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAM views and 25 ps setup
uncertainty, in the flow's merged mode. Before the clock tree the clocks are ideal.
Area is standard cells without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - flc_shard
     - synthesis
     - -38.4
     - -61.1
     - -14.5
     - n/a
     - n/a
     - 2,437.5
     - `shard synthesis <shard_synthesis.rst>`_
   * - S2
     - flc_shard
     - placement, no setup repair
     - -96
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
     - `shard placement <shard_placement.rst>`_
   * - S3
     - flc_shard
     - placement
     - +8.8
     - 0.0
     - +18.2
     - n/a
     - n/a
     - 3,017.9
     - `shard placement <shard_placement.rst>`_
   * - S4
     - flc_shard
     - placement, re-probe window rule
     - +3.0
     - 0.0
     - +18.3
     - n/a
     - n/a
     - 3,029.3
     - `protocol models <protocol_models.rst>`_
   * - T1
     - jhelum_flc
     - synthesis
     - -89.9
     - -4,329.7
     - -14.5
     - n/a
     - n/a
     - 1,823.7
     - `top placement <top_placement.rst>`_
   * - T2
     - jhelum_flc
     - placement (estimate)
     - -2.1
     - -2.1
     - +16.9
     - n/a
     - n/a
     - 2,536.1
     - `top placement <top_placement.rst>`_
   * - S5
     - flc_shard
     - placement, assertion guards and H3 functions
     - +7.9
     - 0.0
     - +18.6
     - n/a
     - n/a
     - 2,998.5
     - `top placement <top_placement.rst>`_
   * - T3
     - jhelum_flc
     - placement on the S5 views (estimate)
     - -22.7
     - -1,242.7
     - +16.7
     - n/a
     - n/a
     - 2,530.5
     - `top placement <top_placement.rst>`_
   * - S6
     - flc_shard
     - clock tree, setup and hold repair
     - -55.1
     - -158.8
     - -1.8 (FF)
     - n/a
     - n/a
     - not kept
     - `shard clock tree <shard_clock_tree.rst>`_
   * - S7
     - flc_shard
     - clock tree, 64-flop gates
     - -5.3
     - -12.6
     - +0.1
     - n/a
     - n/a
     - not kept
     - `shard clock tree <shard_clock_tree.rst>`_
   * - S8
     - flc_shard
     - clock tree, SLVT tree and gates
     - -1.5
     - -1.8
     - +2.1 (FF)
     - n/a
     - n/a
     - not kept
     - `shard clock tree <shard_clock_tree.rst>`_
   * - S9
     - flc_shard
     - routed and extracted, sign-off
     - -9.2
     - -46.9
     - -1.6 (FF)
     - 0
     - 2
     - 3,276.5
     - `shard routing <shard_route.rst>`_
   * - T4
     - jhelum_flc
     - routed and extracted, sign-off
     - -30.0
     - -1,900.8
     - -6.1 (FF)
     - 0
     - 9
     - 2,609.1
     - `top routing <top_route.rst>`_, `sign-off runs <signoff_runs.rst>`_
   * - S10
     - flc_shard
     - routed and extracted, sign-off
     - -12.3
     - -60.9
     - +4.6 (FF)
     - 0
     - 2
     - 3,423.0
     - `shard routing <shard_route.rst>`_, `sign-off runs <signoff_runs.rst>`_
   * - T5
     - jhelum_flc
     - global route, trial on the S9 views
     - -7.5
     - -7.6
     - +14.0 (FF)
     - 0
     - n/a
     - not kept
     - `top routing <top_route.rst>`_
   * - T6
     - jhelum_flc
     - routed and extracted, sign-off
     - -206.9
     - -1,724.0
     - -5.5 (FF, outputs)
     - 0
     - 0
     - 2,992.2
     - `top routing <top_route.rst>`_, `sign-off runs <signoff_runs.rst>`_
   * - S11
     - flc_shard
     - routed and extracted (flow figures before the ECO)
     - +5.8
     - 0.0
     - +2.6 (FF)
     - 0
     - 0
     - 3,427.5
     - `shard routing <shard_route.rst>`_, `sign-off runs <signoff_runs.rst>`_
   * - T7a
     - jhelum_flc
     - clock tree, trial on the S11 views (estimate)
     - -26.2
     - -93.8
     - +15.8
     - 21
     - n/a
     - not kept
     - `top routing <top_route.rst>`_
   * - T7b
     - jhelum_flc
     - clock tree, trial on the S11 views (estimate)
     - -90.9
     - -6,129.2
     - +29.5
     - 3
     - n/a
     - not kept
     - `top routing <top_route.rst>`_
   * - T8
     - jhelum_flc
     - global route, input registers in their first form, on the S11 views
     - +24.7
     - 0.0
     - +14.9
     - 0
     - n/a
     - not kept
     - `top routing <top_route.rst>`_
   * - T9
     - jhelum_flc
     - routed and extracted, trial on the S11 views; RTL before the due fix of DR-19
     - -0.2
     - -0.2
     - -1.5
     - 0
     - 0
     - not kept
     - `top routing <top_route.rst>`_
   * - T10
     - jhelum_flc
     - clock tree, final RTL on the S11 views (estimate)
     - -147.6
     - -28,603.5
     - +14.8
     - n/a
     - n/a
     - not kept
     - `top routing <top_route.rst>`_
   * - T11
     - jhelum_flc
     - global route, final RTL on the S11 views, placement stopped at 12% overflow, wide trunk nets, port registers balanced
     - +24.8
     - 0.0
     - +11.6 (FF)
     - 0
     - n/a
     - not kept
     - `top routing <top_route.rst>`_
   * - T12
     - jhelum_flc
     - ECO stage, two threshold swaps and no route, rebuilt by the release run; as T11 from its tree, with the trunk nets at twice the spacing only and electrical repair after timing repair at global route (global route: +24.9 ps, +15.0 ps FF hold, overflow 0; routed -1.1 ps FF hold); sign-off failed only the gate simulation from all ones (DR-22)
     - +9.9
     - 0.0
     - +2.3 (FF)
     - 0
     - 0
     - not measured
     - `top routing <top_route.rst>`_
   * - T13
     - jhelum_flc
     - final, release build on the RTL with DR-22 and the S11 views (global route: +15.9 ps, +3.1 ps FF hold, overflow 0); ECO not run
     - +20.5
     - 0.0
     - +4.2 (FF)
     - 0
     - 0
     - 3,150.7 (sign-off)
     - `top routing <top_route.rst>`_
   * - E1
     - jhelum_flc
     - ECO of the hit statistics on the released top (T13 rebuilt from empty, same figures): 306 new flops on 45 leaves, no released cell moved, new cones repaired before the route (-151.8 to +25.6 ps at SS on placement estimates); the detailed route did not converge (3,034 violations after 12 passes, M2 shorts in bins packed to 571 pins; setup -67.6 ps at SS on those wires); repair, final stage and sign-off not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `hit statistics ECO <eco_stats.rst>`_
   * - E2
     - jhelum_flc
     - release build from empty on 94ec189 (both levels with the figures of S11 and T13, every release 1.0 step passing in 185 minutes), then the ECO with the held route (c9e1f75): same patch as E1 with the pin density limit (+29.4 ps at SS on placement estimates after repair), held route 9,568 to 4 violations in 12 passes; the router on the whole database then kept 1,237 violations: its end-of-line markers came from the router's patches, which the hold had left out (mended in 10fa8c7), its spacing markers from the clock rule (E3); repair, final stage and sign-off not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `hit statistics ECO <eco_stats.rst>`_
   * - E3
     - jhelum_flc
     - ECO again on bce8510 in E2's build: held route as E2's second run, 9,550 to 3 violations; the router on the whole database kept 1,174 spacing markers; on the released top alone it reports 511, all at nets of the clock rule, and the 633 on M3 to M6 came from held clock nets that lost the rule's doubled spacing; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `hit statistics ECO <eco_stats.rst>`_
   * - E4
     - jhelum_flc
     - ECO on c54ed25 (held clock nets keep their rule's spacing by obstructions; the pass over the whole database without the rules): held route 10,125 to 18 violations in 50 minutes, whole-database pass 60 to 2 (corner spacing on M3) in 11 minutes, no antenna violation; on extracted wires before repair, setup at SS -88.2 ps (hrdata through the new read mux), hold -19.3 ps at FF (released u_result.wildcard_hold_action); the repair after routing stopped on RSZ-3006 (mended in d2fd23e)
     - -88.2
     - -1,589.1
     - -19.3
     - n/a
     - 2
     - n/a
     - `hit statistics ECO <eco_stats.rst>`_
   * - T14
     - jhelum_flc
     - final, release build of release 1.2 on the AHB slave of DR-28 and the S11 views (global route: +12.6 ps, +12.6 ps FF hold, overflow 0; routed -1.0 ps at SS); the ECO stage swapped one data cell and three clock buffers of the scan tails to lower thresholds, with no route; sign-off +7.3 ps setup, +4.5 ps FF hold, port registers 37.6 ps after the mean
     - +7.3
     - 0.0
     - +7.4 (FF)
     - 0
     - 0
     - 3,136.9 (sign-off)
     - `top routing <top_route.rst>`_, `sign-off runs <signoff_runs.rst>`_
