# Jhelum-FLC

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC: the on-die cache of its 8,192 hottest flows, in front of the DRAM flow table. Each 128-bit key from the parser is hashed by two H3 functions to one of eight shards and a bucket in each of two ways. A shard is a cuckoo table of 2 ways x 256 buckets x 2 slots in six SRAMs, with a 12-entry flop stash and an insert engine that software drives over a 32-bit AHB-Lite port. The top merges the exact result with the wildcard classifier's result and returns results in packet order, one lookup per cycle at 1.25 GHz in ASAP7.

**Status: release 1.0, at commit 1e0ec8a.** Both levels give SIGNOFF PASS, also with `signoff run --release` (shard 29 checks, top 30), and the project's own checks pass. The release run is `make signoff` on a clean checkout, which rebuilt the shard (S11 again) and the top (T13) from the committed files. It was restarted as fixes that it brought up landed, and its sign-off of the top, two own checks and the hand-off were finished by hand on the same databases (`runs/signoff_runs.rst`).

![top with its shards](runs/pictures/jhelum_flc_routed.png)

The routed top of run T13 with the routed S11 shard in each of the eight places: two rows of four shards, the south row mirrored, and the top's logic in the spine between them (key input register and hash at the west end, issue brown, AHB slave and command logic purple over the centre channel that carries the AHB pins, result buffer dark blue at the east end). Inside each shard the six SRAMs (grey), the stash (green), both ways, the re-probe queue and the insert engine. Drawn by `make picture-routed`.

## Targets and results

Each figure names the run that made it; `runs/runs.rst` lists the runs, and their records name the commits they were built from. S11 and T13 are the release run's levels, from commit 0598fb5 for the flow and e544ed8 for the top's floorplan check (`runs/signoff_runs.rst`). Figures that rest on the fakerams' typical-only timing and power views are estimates, which sign-off notes for every path that touches an SRAM.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lookup rate | at least 952 per 1000 cycles | 957.6 | top bench, workload |
| Key to merged result | at most 13 cycles | 11 (`bench_latency_cycles`); 11 to 13 when the key waits for reserved slots | top bench, latency and commands |
| Core clock at SS, shard | 800 ps | +5.8 ps (`rsp_action[11]`) | S11, sign-off |
| Hold at FF, shard | met | +2.6 ps | S11, sign-off |
| Core clock at SS, top | 800 ps | +17.5 ps | T13, sign-off |
| Hold, top | met | +3.7 ps | T13, sign-off |
| Flat timing, top with eight shards | met in both modes at SS and FF | func SS setup +8.2 ps, hold +12.0 ps; func FF hold +2.6 ps | T13 with S11, `make flat` |
| Shard utilization | 54% | 54.0% at synthesis | S11 |
| Outline, shard | at most 17,800 um2 | 17,647 um2 | S11, sign-off |
| Outline, top | at most 168,000 um2, about 3:2 | 496.9 x 334.8 um = 166,365 um2, 1.48:1 | T13, sign-off |
| Channels between shards | at most 12 um | 11.124 um | T13, `make check` |
| SLVT share | at most 28% over all levels | 6.05% (shard 6.46%, top 2.39%) | S11, T13, `make slvt` |
| Shard size | 26,000 cells planned | 15,271 synthesized at STASH_DEPTH 12 | S11 |
| Top size | 16,000 cells planned | 11,869 synthesized | T13 |
| Insertion and skew | 600 ps and 100 ps from `clk`, flat | 481.3 ps and 80.4 ps at SS, 341.5 ps and 84.7 ps at FF; `hclk` 339.5 ps and 45.5 ps at SS | T13 with S11, `make flat` |
| Shard clock share | 300 ps of the 600 ps | 298.6 ps and 69.5 ps of skew, routed | S11, `make clock-share` |
| Static IR drop, shard | 0.4% of the 3% | 0.260% on VDD, 0.195% on VSS at the workload's 22.8 mW (estimate) | S11, sign-off |
| Static IR drop, top | 2% to the shard pins and top cells | 1.07% on VDD, 1.05% on VSS at the workload's 192.6 mW (estimate) | T13, sign-off |
| Static IR drop, study | 3% at 1.25 x peak load, each of eight positions, top and shard drop added | worst 2.463% on VDD with the hot shard at south 4 (top 1.957%, shard 0.506%), every position and rail in `runs/ir_study.rst` (estimate) | T13 with S11, `make ir-study` |
| Scan | every chain shifts | the shard's 4 chains; 12 top chains of up to 4,293 flops, 8 of them through the four shards of a row | S11, T13, `make scan` |
| Shard sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | S11 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | T13 |

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table;
- the Python reference model and both Murphi models (`make model`, outside CI);
- the whole RTL of both levels, frozen as described below, with three changes after the freeze (DR-17, DR-18 to DR-21, and DR-22);
- both benches, with sign-off's coverage and mutant bars met at both levels, and coverage and mutants in CI;
- both levels from RTL to GDS and their hand-off views, each with SIGNOFF PASS, rebuilt by `make signoff` from the committed files;
- the ECO stage (`flow/eco.tcl`): it mends a hold miss first by higher-threshold twins, which change no wire, so on T12 it closed FF hold without a detailed route; on S11 and T13 it had nothing to mend;
- the project's own checks on the final levels, each seen to fail on a bad input: scan shift through every chain (`make scan`), flat timing of the top with all eight shards (`make flat`), the shard's clock share (`make clock-share`), the floorplans (`make check`), the feed points (`make sources`), the eight-position IR study (`make ir-study`), the four-state reset run (`make xcheck`) and the SLVT share (`make slvt`).

Open:
- the release run did not go through in one piece: the top's sign-off found a crossing that DR-22 added (`hresp_reg` from `hresetn`, now listed with `hreadyout_reg`) and the stale pending rows, and the top's floorplan check did not know the scan tail flops. Both were fixed, and sign-off, the floorplan check, the IR study and the hand-off were run again by hand on the same databases. A last `make signoff` over the same build on 1e0ec8a, with every stage up to date, then went through without a break and ended with exit status 0. A run from an empty build on that commit has not been made;
- every figure of IR drop and power rests on estimated SRAM loads and typical-only views;
- `signoff/pending` is empty.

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
