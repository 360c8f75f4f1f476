# Jhelum-FLC

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC: the on-die cache of its 8,192 hottest flows, in front of the DRAM flow table. Each 128-bit key from the parser is hashed by two H3 functions to one of eight shards and a bucket in each of two ways. A shard is a cuckoo table of 2 ways x 256 buckets x 2 slots in six SRAMs, with a 12-entry flop stash and an insert engine that software drives over a 32-bit AHB-Lite port. The top merges the exact result with the wildcard classifier's result and returns results in packet order, one lookup per cycle at 1.25 GHz in ASAP7.

**Status: the block (`jhelum_flc`) is not signed off, and release 1.0 is not declared.** The shard is signed off at run S11 (SIGNOFF PASS), and `make` rebuilds that database from the committed files. The top gained a key input register and a registered wildcard accept (DR-18 to DR-21), which took the key and wildcard handshakes out of its clk misses: trial T9 routed clean with -0.2 ps of setup and -1.5 ps of FF hold left in the flow's own timing. T9 was built from the RTL before the last fix of the key register's due rule (commit 4d45b74). T10, the first build of the final RTL, placed at -140.8 ps because its second global placement spread the top's cells over the channels; with that placement stopped at 12% overflow, T11 on the same RTL reached +24.8 ps setup and +11.6 ps FF hold at global route. T11's trunk rule of twice the width left "Rect Only" markers in detailed routing, so T12 repeats it from the clock tree with the trunk at twice the spacing only and with electrical repair after timing repair at global route. T12 routed with no marker at +9.9 ps setup (SS) and -1.1 ps hold on one endpoint (FF) in the flow's timing of the extracted layout; its shard clock pins are within 9.4 ps of each other (T9: 39 ps) and its scan tails 35.8 ps after the mean clk arrival, under 40 ps (a query of the routed database, not sign-off; `runs/top_route.rst`). Its ECO stage (one fanout buffer, four hold buffers) was still in its detailed route at this commit, so T12's final database, sign-off, own checks and hand-off are what remain for the top. What stays open is listed below and, with its figures, in `signoff/pending`.

![top with its shards](runs/pictures/jhelum_flc_routed.png)

The routed top of trial T9 with the routed S11 shard in each of the eight places: two rows of four shards, the south row mirrored, and the top's logic in the spine between them (key input register and hash at the west end, issue brown, AHB slave and command logic purple over the centre channel that carries the AHB pins, result buffer dark blue at the east end). Inside each shard the six SRAMs (grey), the stash (green), both ways, the re-probe queue and the insert engine. Drawn by `make picture-routed`.

## Targets and results

Each figure names the run that made it; `runs/runs.rst` lists the runs, and their records name the commits they were built from. The shard's figures are from S11, built by `make signoff` from a clean checkout of commit 8cd3fb9 up to detailed routing. The ECO stage (`flow/eco.tcl`) now leaves a database that meets timing with no slew or capacitance miss as it is, so `make LEVEL=flc_shard handoff` rebuilds the signed-off S11 database, GDS and views byte for byte. The top's routed figures are from T9 on the S11 views (the flow's merged-mode timing of the extracted layout) and, where T9 was not measured, from T6 on the older S10 shard. Figures that rest on the fakerams' typical-only timing and power views are estimates, which sign-off notes for every path that touches an SRAM.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lookup rate | at least 952 per 1000 cycles | 957.6 | top bench, workload |
| Key to merged result | at most 13 cycles | 11 (`bench_latency_cycles`); 11 to 13 when the key waits for reserved slots | top bench, latency and commands |
| Core clock at SS, shard | 800 ps | +5.8 ps (`rsp_action[11]`) | S11, sign-off |
| Hold at FF, shard | met | +2.6 ps | S11, sign-off |
| Clock at SS, top, clk | 800 ps | +9.9 ps routed and extracted before the ECO stage, final RTL (flow timing, not sign-off) | T12 |
| Clock at SS, top, hclk | 2 ns | +8.4 ps on the AHB table registers (routed, flow timing) | T9 |
| Hold, top | met | -1.1 ps at FF on one endpoint, routed and extracted before the ECO stage, final RTL (flow timing) | T12 |
| Shard utilization | 54% | 54.0% at synthesis | S11 |
| Outline, shard | at most 17,800 um2 | 17,647 um2 | S11, sign-off |
| Outline, top | at most 168,000 um2, about 3:2 | 496.9 x 334.8 um = 166,365 um2, 1.48:1 | T6, T7b |
| Channels between shards | at most 12 um | 11.124 um | T6, T7b |
| SLVT share | at most 28% over all levels | 7.03% over the final levels (shard 6.73%, top 9.79%) | S10, T6, `make slvt` |
| Shard size | 26,000 cells planned | 15,271 synthesized at STASH_DEPTH 12 | S11 |
| Top size | 16,000 cells planned | 11,118 without buffers and ties | T11 |
| Insertion and skew | 600 ps and 100 ps from `clk`, flat | 498.9 ps and 66.6 ps at SS, 370.3 ps and 79.7 ps at FF, flat (routed); 498.0 ps and 43.4 ps after the tree (estimate) | T6 with S10, `make flat`; T9 |
| Shard clock share | 300 ps of the 600 ps | 301.6 ps after the tree (estimate); 298.6 ps and 69.5 ps of skew routed | S11, `make clock-share` |
| Static IR drop, shard | 0.4% of the 3% | 0.260% on VDD, 0.195% on VSS at the workload's 22.8 mW (estimate) | S11, sign-off |
| Static IR drop, top | 2% to the shard pins and top cells | 1.07% on VDD, 1.05% on VSS at the workload's 190 mW (estimate) | T6, sign-off |
| Static IR drop, study | 3% at 1.25 x peak load, each of eight positions, top and shard drop added | worst 2.828% on VDD with the hot shard at south 4 (estimate) | T6 with S10, `make ir-study` |
| Scan | every chain shifts | the shard's 4 chains (S11); 12 top chains, 8 of them through the four shards of a row (T6) | `make scan` |
| Shard sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release`; rebuilt by `make` | S11 |
| Top sign-off | SIGNOFF PASS | not run on a top of the final RTL; a trial on T9 fails setup by 0.2 ps, hold by 1.5 ps, one slew pin, the scan tails' port skew and drivers, and passes routing, LVS, IR and power | T9 trial |

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table;
- the Python reference model and both Murphi models (`make model`, outside CI);
- the whole RTL of both levels, frozen as described below, with two changes after the freeze (DR-17, and DR-18 to DR-21);
- both benches, with sign-off's coverage and mutant bars met at both levels, and coverage and mutants in CI;
- the shard from RTL to GDS and its hand-off views, signed off with SIGNOFF PASS at S11 (`runs/signoff_runs.rst`) and rebuilt by `make` from the committed files, and its own checks: scan shift of its 4 chains and its clock share;
- the key and wildcard handshake paths, which missed by up to 90.9 ps after the tree (T7b): they now end in registers of their own, and T9 routed clean within 1.5 ps of timing (`runs/top_route.rst`);
- the ECO stage (`flow/eco.tcl`) leaves a database that meets timing as it is, so `make` rebuilds the signed-off shard (`runs/shard_route.rst`);
- routed estimates that predict the extracted layout: on the shard's `rsp_action` path global route read 31.6 ps too optimistic in S10 and 6.2 ps in S11 (`runs/shard_route.rst`);
- the project's own checks, each seen to fail on a bad input: scan shift through every chain (`make scan`), flat timing of the top with all eight shards (`make flat`), the shard's clock share (`make clock-share`), the feed points (`make sources`), the eight-position IR study (`make ir-study`, top and hot-shard drop added against 3%), the four-state reset run (`make xcheck`) and the SLVT share (`make slvt`).

Open:
- the top on the final RTL: T12 is built from synthesis on it and routed with no marker; its ECO stage was in its detailed route at this commit, to be followed by final, sign-off, the own checks and hand-off. The ECO's route restarts over the whole level when the router stops with DRT-1231, which it did once on T12 after 17 minutes (`runs/top_route.rst`);
- hence the top's sign-off, flat timing, IR study, scan and hand-off on the final levels, and release 1.0;
- the ECO stage has not yet routed a change. Its route is judged by the router's own check of its input and of its result, each read again, a path that has not run. Its incremental detailed route goes over the whole level, so on the top it costs about as much as detailed routing;
- what the sign-off trial of T9 found and T12 is built to mend, none yet confirmed by a sign-off run: the scan tails' double drivers on `scan_out[0]` to `[7]` (`flow/scan_stitch.py`), the scan tail flops 40.4 ps after the mean clk arrival against 40 ps (now measured at global route by `flow/jhelum_flc_balance.tcl`: 8.8 ps in T12, so its chain was left as it was), T9's one slew pin (now repaired at global route), and a flat clk skew of 111.7 ps against 100 ps from the west arm of the trunk on M4 to M2 (the trunk nets now carry a rule of twice the spacing; twice the width as well, in T11, left Rect Only markers);
- every row in `signoff/pending`, with its figure.

## RTL freeze

The RTL is frozen at commit b0db75f. The last changes before it came from the clock tree and routing runs: clock gates split to at most 64 flops with an early re-probe enable (S6 to S8), and the issue select and the two late-accept counts at the top (T3, T4). From here on an RTL change needs a reason from a report, a review or a failing test, and both benches, coverage and mutants are run again. Three changes have come since. The AHB slave holds a transfer whose address phase meets the fabric reset and serves it after the reset (DR-17, commit ff1f937). The top has a two-entry key input register at edge 0 and registers the wildcard accept, because the late `key_valid` and `wc_valid` missed by up to 90.9 ps after the tree (DR-18); a fresh review of the changed plan gave DR-19 to DR-21, and the latency is 11 cycles (commits cddb600 and 4d45b74). The slave answers OKAY after every edge that samples `hresetn` low, because from an all-ones start a parked transfer was replayed before the reset bridge acted and its ERROR ran on into the reset (DR-22, commit 19215c9, found by sign-off's gate simulation). After each, both benches, coverage and mutants ran again and pass their bars in CI.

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

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA (`sta`), KLayout, Verilator 5, Icarus Verilog, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off. The protocol models need rumur (`make model`, outside CI).

## Commands

- Test (what CI runs): `make ci`. It runs the reference model's tests, the function checks of both levels with coverage and mutants, the shard through placement with its floorplan check and early sign-off, and the scan shift through the placed shard's chains. The top is then synthesized against views of that placed shard and gets its own early sign-off on the netlist. The views take their parasitics from placement, so they are estimates, and they are kept under `build/ci/flow` apart from the routed build.
- Everything, from the committed files to GDS, hand-off views, sign-off and the project's own checks: `make signoff`
- A level to GDS and its hand-off views: `make LEVEL=flc_shard handoff`, `make LEVEL=jhelum_flc handoff` (stages: `synth`, `floorplan`, `place`, `cts`, `route`, `final`)
- Floorplan and scan check of a placed level: `make LEVEL=flc_shard check`, `make LEVEL=jhelum_flc check`
- Own checks of the final levels: `make LEVEL=flc_shard scan`, `make LEVEL=jhelum_flc scan`, `make LEVEL=jhelum_flc flat`, `make clock-share`, `make LEVEL=jhelum_flc sources`, `make LEVEL=jhelum_flc ir-study`, `make xcheck`, `make slvt`
- Protocol models: `make model`
