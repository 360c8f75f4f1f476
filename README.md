# Jhelum-FLC

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC: the on-die cache of its 8,192 hottest flows, in front of the DRAM flow table. Each 128-bit key from the parser is hashed by two H3 functions to one of eight shards and a bucket in each of two ways. A shard is a cuckoo table of 2 ways x 256 buckets x 2 slots in six SRAMs, with a 12-entry flop stash and an insert engine that software drives over a 32-bit AHB-Lite port. The top merges the exact result with the wildcard classifier's result and returns results in packet order, one lookup per cycle at 1.25 GHz in ASAP7.

**Status: release 1.2, at commit 460b5d4, is the signed-off release.** It is release 1.0 with two repairs. The AHB slave now drops its response state after every OKAY that `hresetn` forces, so that an IDLE or BUSY after a short fabric reset gets OKAY without a wait state (DR-28); release 1.0 answered such an IDLE with ERROR or a wait state. The shard is now signed off with its SRAMs at the requirement's peak-load power, and meets its share of the drop there with the grid it had. The shard is the layout of S11, built again from the same files, and the top is T14, built on the repaired slave. Both levels give SIGNOFF PASS, also with `signoff run --release`, and the project's own checks pass (release run of S11 and T14, `runs/signoff_runs.rst`). Release 1.1, the hit statistics as an ECO on the routed top, is not declared: its patch carries the same repair and applies to the top of release 1.2, but its route has not yet ended clean (see Release 1.1 below).

## Releases

| Release | Commit | Content | Sign-off | How to build |
|---|---|---|---|---|
| 1.0 | 1e0ec8a | the flow cache: eight shards S11 and the top T13, RTL to GDS and hand-off views | SIGNOFF PASS at both levels, also with `--release` (`runs/signoff_runs.rst`); replaced by 1.2, because its AHB slave has the fault of DR-28 and its shard drop was judged below peak SRAM load | `git checkout 1e0ec8a && make signoff` |
| 1.1 | not declared | hit statistics over AHB-Lite (`STATS_SNAP` and six shadow words), ID revision 0x02, as an ECO on the released top | open: on T13 the patched top routed to 2 markers (E4), but the repair after routing, final stage and the ECO's sign-off (`signoff/jhelum_flc_eco.toml`) have not run through; not yet run on T14 | `make signoff SIGNOFF_ECO=1` builds release 1.2 and then the ECO; the ECO alone: `make LEVEL=jhelum_flc eco-final eco-abstract`, then `signoff run signoff/jhelum_flc_eco.toml` |
| 1.2 | 460b5d4 | release 1.0 with the AHB slave's response after a short `hresetn` repaired (DR-28) and the shard signed off at peak SRAM power: eight shards S11 and the top T14, RTL to GDS and hand-off views | SIGNOFF PASS at both levels, also with `--release` (`runs/signoff_runs.rst`) | `git checkout 460b5d4 && make signoff` |

![top with its shards](runs/pictures/jhelum_flc_routed.png)

The routed top of run T14 with the routed S11 shard in each of the eight places: two rows of four shards, the south row mirrored, and the top's logic in the spine between them (key input register and hash at the west end, issue brown, AHB slave and command logic purple over the centre channel that carries the AHB pins, result buffer dark blue at the east end). Inside each shard the six SRAMs (grey), the stash (green), both ways, the re-probe queue and the insert engine. Drawn by `make picture-routed`.

## Release 1.2: targets and results

Each figure names the run that made it; `runs/runs.rst` lists the runs, and their records name the commits they were built from. S11 and T14 are the release run's levels (`runs/signoff_runs.rst`): S11 is the shard of release 1.0, built again from the same files, and T14 the top built on the AHB slave of DR-28. Figures that rest on the fakerams' typical-only timing and power views are estimates, which sign-off notes for every path that touches an SRAM. Each drop figure gives the load at which it was measured.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lookup rate | at least 952 per 1000 cycles | 957.6 | top bench, workload |
| Key to merged result | at most 13 cycles | 11 (`bench_latency_cycles`); 11 to 13 when the key waits for reserved slots | top bench, latency and commands |
| AHB response after a short fabric reset | IDLE and BUSY get a zero-wait OKAY, ERROR takes two cycles | met for each transfer that gets ERROR at edge 1, pulses of one to three cycles, and a second pulse during the handshake; a bus monitor checks every run | top bench, `fabric_reset_transfer` (DR-28) |
| Core clock at SS, shard | 800 ps | +5.8 ps (`rsp_action[11]`) | S11, sign-off |
| Hold at FF, shard | met | +2.6 ps | S11, sign-off |
| Core clock at SS, top | 800 ps | +7.3 ps (`issue_key[102]`) | T14, sign-off |
| Hold, top | met | +4.5 ps at FF (`u_result.wildcard_hold_action[13]`) | T14, sign-off |
| Port registers against the mean clk arrival | within 40 ps | 37.6 ps at SS (the scan tails) | T14, sign-off |
| Flat timing, top with eight shards | met in both modes at SS and FF | func SS setup +0.3 ps (inside shard 3, `rsp_action[11]`), hold +22.5 ps; func FF hold +2.6 ps | T14 with S11, `make flat` |
| Shard utilization | 54% | 54.0% at synthesis | S11 |
| Outline, shard | at most 17,800 um2 | 17,647 um2 | S11, sign-off |
| Outline, top | at most 168,000 um2, about 3:2 | 496.9 x 334.8 um = 166,365 um2, 1.48:1 | T14, sign-off |
| Channels between shards | at most 12 um | 11.124 um | T14, `make check` |
| SLVT share | at most 28% over all levels | 6.08% (shard 6.46%, top 2.52%) | S11, T14, `make slvt` |
| Shard size | 26,000 cells planned | 15,271 synthesized at STASH_DEPTH 12 | S11 |
| Top size | 16,000 cells planned | 11,848 synthesized | T14 |
| Insertion and skew | 600 ps and 100 ps from `clk`, flat | 475.7 ps and 78.6 ps at SS, 335.0 ps and 85.5 ps at FF; `hclk` 317.6 ps and 42.6 ps at SS | T14 with S11, `make flat` |
| Shard clock share | 300 ps of the 600 ps | 298.6 ps and 69.5 ps of skew, routed | S11, `make clock-share` |
| Static IR drop, shard | 0.4% of the 3%, at peak load | 0.260% on VDD, 0.195% on VSS at 35.66 mW, the workload with each SRAM raised to at least 5 mW (256x128) or 3 mW (256x64) by `power.macro_mw` (estimate) | S11, sign-off |
| Static IR drop, top | 2% to the shard pins and top cells, at peak load | 1.67% on VDD, 1.64% on VSS at the workload's 295.6 mW, each shard copy at the shard's 35.66 mW (estimate) | T14, sign-off |
| Static IR drop, study | 3% at 1.25 x peak load, each of eight positions, top and shard drop added | at 146.8 mW (hot shard 44.58 mW, 1.25 times its 35.66 mW peak): worst 2.297% on VDD with the hot shard at south 4 (top 1.971%, shard 0.325%), every position and rail in `runs/ir_study.rst` (estimate) | T14 with S11, `make ir-study` |
| Scan | every chain shifts | the shard's 4 chains; 12 top chains of up to 4,293 flops, 8 of them through the four shards of a row | S11, T14, `make scan` |
| Shard sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, also with `--release`) | S11 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, also with `--release`) | T14 |

## Release 1.1: hit statistics as an ECO

Software reads three 48-bit counters of merged results by class (exact, wildcard, no hit) through a coherent snapshot: a `STATS_SNAP` write, a poll until bit 0 is 0, then six shadow words at 0x028 to 0x03C. The specification (Hit statistics, Engineering change) and the interface give the whole behaviour, including each reset in the middle of a snapshot. The design review's section on the hit statistics (DR-23 to DR-27) came before the RTL, and each row names the bench run that covers it.

The change is built the way an ECO is: the RTL and scripts of the released levels stay as they are, and `eco/stats.patch` (RTL, bench and the counter proof) is applied by make to a copy under `build/eco/source`. The copy is synthesized with the top's own script and settings, `eco/netlist_diff.py` proves every register's next state of the released synthesis against the new one, and `eco/route.py` patches the released routed top without moving a released cell, stitches the new flops into the chains of their clock, hangs them on leaf nets of the released tree, places them, and routes incrementally. Before the route, the new cones are repaired on placement estimates with every released cell held, so that the top is routed once. The detailed route holds every released net away from the patch as fixed wires, in an OpenROAD session of its own, and routes only the changed nets and those with a wire within a micron of a new cell; a held clock net keeps its non-default rule's doubled spacing by obstructions around its shapes on M3 to M7. The router then runs on the whole database, with the non-default rules taken off for that pass, to mend what it could not see against the held wires. The top's own ECO and final stages then run on the result.

| Item | Result | Run |
|---|---|---|
| Patched bench, 12 runs | pass; 957.6 lookups per 1000 cycles, latency 11 cycles; since a017ca5 the patch carries the repair of DR-28 and its bench the response cases and bus monitor | `signoff run signoff/jhelum_flc_eco.toml --only lock,design,bench,coverage,mutants`, on the patch of 31953b1 and again in CI on f498a94 |
| Coverage, patched | 99.4% of lines, 98.4% of branches | same |
| Mutants, patched | 28 of 30, 16 of 20 in control logic; the two in the high counter bits are caught by the counter proof | same (also on f498a94), and `make eco-counter-proof` |
| Netlist difference | 5,579 endpoints compared, 38 changed (`hrdata[31:0]`, `hreadyout`, `hresp`, `u_ahb.data_write`, `u_ahb.held_bad`, `u_ahb.phase[1:0]`), 306 flops added, none removed | `make LEVEL=jhelum_flc eco-diff` |
| Released top rebuilt from empty | same figures as T13: +20.5 ps setup at SS, +4.2 ps hold at FF after the final stage | `make signoff` from an empty build on 96421df |
| Patch of the released routed top | 261 released cells removed, 1,679 added (306 flops on 45 leaf nets of the released tree, chains 8 to 11 longer by 84, 139, 80 and 3 flops), no released cell moved | E1, `make LEVEL=jhelum_flc eco-route` on 3e74a99 |
| New cones before the route, placement estimates | setup at SS from -151.8 ps to +25.6 ps after repair (90 cells resized, 13 buffers), hold at FF +18.0 ps | E1 |
| Detailed route of the patched top, whole top (E1) | open: does not converge; 3,034 violations after the last of 12 passes (T13: 0 after the seventh), mostly M2 shorts where the read mux packed bins by the AHB slave to 571 signal pins; on those wires setup at SS -67.6 ps, hold at FF -4.2 ps | E1, `runs/eco_stats.rst` |
| Patch with a pin density limit | busiest bin 349 pins, new cones from -148.9 ps to +29.4 ps at SS and +18.1 ps hold at FF after three rounds of repair (estimates); 2,506 nets to route again | E2 on c9e1f75 |
| Held route of the patch (E2) | 13,905 released nets held, 7,256 routed; the router's passes went 9,568 to 4 violations in 43 minutes. The router on the whole database then found 1,237 violations and mended none in three passes: its end-of-line markers came from the router's patches (RECT), which the hold had left out on the held wires (kept since 10fa8c7), its spacing markers from the clock rule (E3) | E2, `runs/eco_stats.rst` |
| Held route with patches kept (E3) | as E2's second run, 9,550 to 3 violations; the router on the whole database then kept 1,174 spacing markers. On the released top alone that router reports 511, every one at a net of the clock's non-default rule; the 633 on M3 to M6 came from held clock nets, which as fixed wires had lost the rule's doubled spacing | E3, `runs/eco_stats.rst` |
| Held route with the clock rule kept (E4) | held route 10,125 to 18 violations in 50 minutes; the whole-database pass 60 to 2 in 11 minutes (two corner spacing markers on M3), no antenna violation; stage 5,208 s | E4 on c54ed25 |
| Patched top on extracted wires, before repair | setup at SS -88.2 ps (`hrdata` through the new read mux; shadow copies -40.8 ps), hold at FF -19.3 ps and at SS -12.3 ps at the released `u_result.wildcard_hold_action` registers, 33 slew and capacitance misses | E4, `5_1_patch.rpt` |
| ECO sign-off | not run | `signoff/jhelum_flc_eco.toml` |

What is open for release 1.1: the whole ECO on the top of release 1.2 (T14), whose synthesis differs from T13's in the AHB slave, so the frozen list below must be written again from its patch stage (`make LEVEL=jhelum_flc eco-frozen`); on T13, the route after the repair (on d2fd23e the repair resized 81 patch cells and added 12 buffers, and its held route still had 840 violations after eight passes when the session ended; the cause is not known), whether sign-off's DRC accepts the two corner spacing markers that the route leaves, the final stage and GDS, the ECO's sign-off with its `[frozen]` exceptions (written by `make eco-frozen` from the ECO's own patch), the own checks on the ECO'd top (`eco-check`, `eco-scan`, `eco-flat`, `eco-ir-study`, `eco-xcheck`, `eco-slvt`), its hand-off (`eco-handoff`) and the hold-buffer count of the ECO'd top. The frozen list in `signoff/jhelum_flc_eco.frozen.toml` was computed from the patch stage of e8c3109 by the rule of `eco/report.py`, and the ECO's final stage compares the two; E2's patch stage added the same 1,703 cells.

## Build time

The release run of 1.2 (`make signoff` in one build folder, started again as fixes landed, `runs/signoff_runs.rst`) did not run in one piece. The shard took 61 minutes from empty to its hand-off views on 1a203d1, beside a second shard build. The top took 86 minutes from synthesis to its routed database on a017ca5, 66 of them in detailed routing on twelve threads. The last start, on 6ff36ca, went from the ECO stage through the final stage, views, both sign-offs and every own check in 63 minutes with every step passing: the top's sign-off 25 minutes (its DRC the longest check), scan 10 minutes, flat timing 14 and the IR study 4. Added up, a run from empty takes about 3.5 hours on this 15-core machine; that sum was not measured in one run.

Earlier, a `make signoff` from an empty build on a clean checkout of 94ec189 (run E2, on this 15-core machine with nothing else running for its first hour) went through release 1.0 in 185 minutes with every step passing: the shard to its hand-off views in 55 minutes, then the top to its views in 79 minutes with the shard's sign-off (6.5 minutes) and own checks beside it, then the top's sign-off in 24 minutes and its own checks and hand-off in 27 more (scan 9 minutes, flat timing 13, IR study 4). Earlier from-empty runs took longer beside other work: 1 h 58 min for the shard and 2 h 56 min for the top on 96421df, and 5 h 31 min for the sequential `make signoff` on f0c7ca4. With `SIGNOFF_ECO=1` the ECO of release 1.1 starts as soon as the released top is built, beside the levels' sign-off: in E2 its patch stage and the incremental global route took 22 minutes and the held route 43 minutes. The router's passes over the whole database (about 10 minutes each in E2), the ECO's final stage and views, its sign-off and its own checks come on top. A whole `make signoff SIGNOFF_ECO=1` has not yet gone through, so its time is not known. In E1 the ECO's detailed route over the whole top took 4 h 16 min without converging.

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table;
- the Python reference model and both Murphi models (`make model`, outside CI);
- the whole RTL of both levels, frozen as described below, with four changes after the freeze (DR-17, DR-18 to DR-21, DR-22 and DR-28);
- both benches, with sign-off's coverage and mutant bars met at both levels, and coverage and mutants in CI. Sharper `commands` and `stash` runs of the top bench (after release 1.0) raise the top's draw from 27 to 29 of 30; every remaining survivor at both levels has a written reason in the specification (Verification) why no port shows it;
- both levels from RTL to GDS and their hand-off views, each with SIGNOFF PASS, rebuilt by `make signoff` from the committed files;
- the shard's drop at peak load: its sign-off counts each SRAM at the requirement's 5 mW or 3 mW (`power.macro_mw`), and the top counts each shard copy at that power;
- the ECO stage (`flow/eco.tcl`): it mends a hold miss first by higher-threshold twins, a setup miss and port registers clocked too late by lower-threshold twins, all of which change no wire. On T12 it closed FF hold without a detailed route, and on T14 a setup miss of 1.0 ps (one swap) and the scan tails' 43.6 ps after the mean (three swaps on their clock path); on S11 and T13 it had nothing to mend;
- the project's own checks on the final levels, each seen to fail on a bad input: scan shift through every chain (`make scan`), flat timing of the top with all eight shards (`make flat`), the shard's clock share (`make clock-share`), the floorplans (`make check`), the feed points (`make sources`), the eight-position IR study (`make ir-study`), the four-state reset run (`make xcheck`) and the SLVT share (`make slvt`).

Open:
- the release run of 1.2 did not go through in one piece: it was started three times in one build folder (a017ca5, 0d5a664, 6ff36ca) as the ECO stage's two threshold-swap steps landed, and a run from an empty build on 460b5d4 has not been made. The records of f498a94 and 460b5d4 and the later documents change no build input;
- `flow/eco.tcl` repeats the port-register procedures of `flow/jhelum_flc_balance.tcl`, because moving them into a shared file would change the balance stage's inputs and route the top again, and its setup and hold swap loops have the same shape; merging them changes the ECO stage's digest, so both wait for the next layout run;
- release 1.1 (see above);
- every figure of IR drop and power rests on estimated SRAM loads and typical-only views;
- `signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit b0db75f. The last changes before it came from the clock tree and routing runs: clock gates split to at most 64 flops with an early re-probe enable (S6 to S8), and the issue select and the two late-accept counts at the top (T3, T4). From here on an RTL change needs a reason from a report, a review or a failing test, and both benches, coverage and mutants are run again. Four changes have come since. The AHB slave holds a transfer whose address phase meets the fabric reset and serves it after the reset (DR-17, commit ff1f937). The top has a two-entry key input register at edge 0 and registers the wildcard accept, because the late `key_valid` and `wc_valid` missed by up to 90.9 ps after the tree (DR-18); a fresh review of the changed plan gave DR-19 to DR-21, and the latency is 11 cycles (commits cddb600 and 4d45b74). The slave answers OKAY after every edge that samples `hresetn` low, because from an all-ones start a parked transfer was replayed before the reset bridge acted and its ERROR ran on into the reset (DR-22, commit 19215c9, found by sign-off's gate simulation). The slave drops its response state at the edge after each edge that samples `hresetn` low, because a state left from a transfer that the forced OKAY had ended formed the response of the next IDLE (DR-28, commits 989d271 and a017ca5, found by working a short pulse through the RTL). After each, both benches, coverage and mutants ran again and pass their bars in CI.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `flc_h3_pkg.sv` is written by `scripts/gen_h3.py` |
| `tb/` | the top bench `flc_tb`, the shard bench `flc_shard_tb` and plain-write SRAM models |
| `tests/` | generators of the benches' directed cases, and the cases in `tests/cases/` |
| `model/` | Python reference model, key solver, and the Murphi models in `model/murphi/` |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `flow/` | the OpenROAD and Yosys stages, one settings file per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `eco/` | release 1.1: the patch `stats.patch`, the ECO's make stages (`eco.mk`) and its scripts |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA (`sta`), KLayout, Verilator 5, Icarus Verilog, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off. The protocol models need rumur (`make model`, outside CI). The counter proof of release 1.1 needs SymbiYosys (`sby`) with Yices.

## Commands

- Test (what CI runs): `make ci`. Beside the checks of the released levels it applies the ECO's patch to a copy, proves the statistics counter and runs the patched design's function checks with coverage and mutants. It runs the reference model's tests, the function checks of both levels with coverage and mutants, the shard through placement with its floorplan check and early sign-off, and the scan shift through the placed shard's chains. The top is then synthesized against views of that placed shard and gets its own early sign-off on the netlist. The views take their parasitics from placement, so they are estimates, and they are kept under `build/ci/flow` apart from the routed build.
- Everything, from the committed files to GDS, hand-off views, sign-off and the project's own checks of both levels: `make signoff`; `make signoff SIGNOFF_ECO=1` adds the ECO of release 1.1 with its sign-off, checks and hand-off
- A level to GDS and its hand-off views: `make LEVEL=flc_shard handoff`, `make LEVEL=jhelum_flc handoff` (stages: `synth`, `floorplan`, `place`, `cts`, `route`, `final`)
- Floorplan and scan check of a placed level: `make LEVEL=flc_shard check`, `make LEVEL=jhelum_flc check`
- Own checks of the final levels: `make LEVEL=flc_shard scan`, `make LEVEL=jhelum_flc scan`, `make LEVEL=jhelum_flc flat`, `make clock-share`, `make LEVEL=jhelum_flc sources`, `make LEVEL=jhelum_flc ir-study`, `make xcheck`, `make slvt`
- Release 1.1 ECO: `make LEVEL=jhelum_flc eco-source eco-synth eco-diff eco-route eco-repair eco-final eco-abstract`, the sign-off list `make LEVEL=jhelum_flc eco-frozen`, the counter proof `make eco-counter-proof`, own checks `make eco-check eco-scan eco-flat eco-ir-study eco-xcheck eco-slvt`, views `make LEVEL=jhelum_flc eco-handoff` and the picture `make LEVEL=jhelum_flc eco-picture`
- Protocol models: `make model`
