# Jhelum-FLC

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC: the on-die cache of its 8,192 hottest flows, in front of the DRAM flow table. Each 128-bit key from the parser is hashed by two H3 functions to one of eight shards and a bucket in each of two ways. A shard is a cuckoo table of 2 ways x 256 buckets x 2 slots in six SRAMs, with a 12-entry flop stash and an insert engine that software drives over a 32-bit AHB-Lite port. The top merges the exact result with the wildcard classifier's result and returns results in packet order, one lookup per cycle at 1.25 GHz in ASAP7.

![placed top](runs/pictures/jhelum_flc_placed.png)

The placed top (run T2, whose floorplan later runs keep): eight shards in two rows, the south row mirrored, with the top's logic in the spine between them (key register and hash at the west end, command logic purple, result buffer green at the east end). The placed and the routed shard are in `runs/pictures/`.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists them with their commits. The shard's figures are from its first full sign-off run (S9). Figures that rest on the fakerams' typical-only timing and power views are estimates, which sign-off notes for every path that touches an SRAM.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lookup rate | at least 952 per 1000 cycles | 957.6 | top bench, workload |
| Key to merged result | at most 13 cycles | 10 | top bench, latency |
| Core clock at SS, shard | 800 ps | WNS -9.2 ps after extraction (10 endpoints) | S9, sign-off |
| Hold at FF, shard | met | -1.6 ps on seven scan-in pins | S9, sign-off |
| Core clock at SS, top | 800 ps | WNS -30.0 ps from key_valid into the issue register (118 endpoints); flat with the shards -36.5 ps | T4, sign-off and `make flat` |
| Hold, top | met | -8.4 ps (wc_action at SS) and -6.1 ps (scan-in pins at FF); flat -13.6 ps | T4, sign-off and `make flat` |
| Shard utilization | 54% | 54.0% at synthesis, 57.2% placed | S5 |
| SLVT share | at most 28% over all levels | 5.96% over the final levels (shard 5.83%, top 7.34%) | S9, T4, `make slvt` |
| Channels between shards | at most 12 um | 11.124 um | T2 |
| Outline | about 3:2 | 496.9 x 334.8 um, 1.48:1 | T2 |
| Shard size | 26,000 cells planned | 14,204 synthesized at STASH_DEPTH 12 | S9 |
| Top size | 16,000 cells planned | 10,305 synthesized | T1 |
| Insertion and skew | 600 ps and 100 ps from `clk`, flat | 469.2 ps and 75.6 ps at SS, 344.5 ps and 86.8 ps at FF, flat over 37,182 sinks | T4 with S9, `make flat` |
| Static IR drop, shard | 0.4% of the 3% | 0.463% on VSS (estimate) | S9, sign-off |
| Static IR drop, top | 3% at 1.25 x peak load, eight positions | 2.69% to 2.90% on the final top against the top's 2.5% share (estimate) | T4, `make ir-study` |
| Scan | every chain shifts | 12 top chains through all shards (4,304 to 4,312 flops) and the shard's 4 pass | T4, S9, `make scan` |
| Shard sign-off | SIGNOFF PASS | SIGNOFF OPEN: routing, IR, slack and clock slew open | S9 |
| Top sign-off | SIGNOFF PASS | not signed off: see `runs/signoff_runs.rst` and `signoff/pending` | T4 |

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table;
- the Python reference model and both Murphi models (`make model`, outside CI);
- the whole RTL of both levels, frozen as described below;
- both benches, with sign-off's coverage and mutant bars met at both levels (shard 99.6% of lines and 99.0% of branches, top 99.5% and 98.5%; mutants shard 28/30 and 19/20, top 26/30 and 15/20), and coverage and mutants in CI;
- both levels from RTL to GDS, the shard's abstract and per-corner Liberty views, and a first complete sign-off run of each level (`runs/signoff_runs.rst`);
- the project's own checks: scan shift through every chain (`make scan`), flat timing of the top with all eight shards (`make flat`), the shard's clock share (`make clock-share`), the feed points (`make sources`), the eight-position IR study (`make ir-study`), the four-state reset run (`make xcheck`) and the SLVT share (`make slvt`), each seen to fail on a bad input.

Open: every item in `signoff/pending`, with its figure, and the top's Liberty hand-off views (its LEF is written, but the slow-corner session ended without writing its view and was not traced). The two-corner loading code is repeated in the three stages that repair hold (`flow/cts.tcl`, `flow/jhelum_flc_cts.tcl`, `flow/route_common.tcl`). Nothing is signed off.

## RTL freeze

The RTL is frozen at commit b0db75f. The last changes before it came from the clock tree and routing runs: clock gates split to at most 64 flops with an early re-probe enable (S6 to S8), and the issue select and the two late-accept counts at the top (T3, T4). From here on an RTL change needs a reason from a report, a review or a failing test, and both benches, coverage and mutants are run again.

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

- Test (what CI runs): `make ci`
- Everything, from the committed files to GDS, hand-off views, sign-off and the project's own checks: `make signoff`
- A level to GDS and its hand-off views: `make LEVEL=flc_shard handoff`, `make LEVEL=jhelum_flc handoff` (stages: `synth`, `floorplan`, `place`, `cts`, `route`, `final`)
- Floorplan and scan check of a placed level: `make LEVEL=flc_shard check`, `make LEVEL=jhelum_flc check`
- Own checks of the final levels: `make LEVEL=flc_shard scan`, `make LEVEL=jhelum_flc scan`, `make LEVEL=jhelum_flc flat`, `make clock-share`, `make LEVEL=jhelum_flc sources`, `make LEVEL=jhelum_flc ir-study`, `make xcheck`, `make slvt`
- Protocol models: `make model`
