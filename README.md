# Jhelum-FLC

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC: the on-die cache of its 8,192 hottest flows, in front of the DRAM flow table. Each 128-bit key from the parser is hashed by two H3 functions to one of eight shards and a bucket in each of two ways. A shard is a cuckoo table of 2 ways x 256 buckets x 2 slots in six SRAMs, with a 12-entry flop stash and an insert engine that software drives over a 32-bit AHB-Lite port. The top merges the exact result with the wildcard classifier's result and returns results in packet order, one lookup per cycle at 1.25 GHz in ASAP7.

![placed top](runs/pictures/jhelum_flc_placed.png)

The placed top (run T2, whose floorplan later runs keep): eight shards in two rows, the south row mirrored, with the top's logic in the spine between them (key register and hash at the west end, command logic purple, result buffer green at the east end). The placed and the routed shard (S10, with one halo between the stacked SRAMs) are in `runs/pictures/`.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists them with their commits. The shard's figures are from its sign-off run on S10, the top's from T6 built on it. Figures that rest on the fakerams' typical-only timing and power views are estimates, which sign-off notes for every path that touches an SRAM.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lookup rate | at least 952 per 1000 cycles | 957.6 | top bench, workload |
| Key to merged result | at most 13 cycles | 10 | top bench, latency |
| Core clock at SS, shard | 800 ps | WNS -12.3 ps into `rsp_action` after extraction (13 endpoints) | S10, sign-off |
| Hold at FF, shard | met | met, +4.6 ps | S10, sign-off |
| Clocks at SS, top | 800 ps (clk), 2 ns (hclk) | hclk WNS -206.9 ps on the AHB read path from `haddr` into `hrdata`; clk WNS -23.2 ps into the issue credits; flat with the shards the same | T6, sign-off and `make flat` |
| Hold, top | met | met inside; -5.5 ps at FF on the `hrdata` outputs | T6, sign-off and `make flat` |
| Shard utilization | 54% | 54.0% at synthesis, 57.5% placed | S10 |
| SLVT share | at most 28% over all levels | 7.03% over the final levels (shard 6.73%, top 9.79%) | S10, T6, `make slvt` |
| Channels between shards | at most 12 um | 11.124 um | T6 |
| Outline | about 3:2 | 496.9 x 334.8 um, 1.48:1 | T6 |
| Shard size | 26,000 cells planned | 15,271 synthesized at STASH_DEPTH 12 | S10 |
| Top size | 16,000 cells planned | 10,982 synthesized | T6 |
| Insertion and skew | 600 ps and 100 ps from `clk`, flat | 498.9 ps and 66.6 ps at SS, 370.3 ps and 79.7 ps at FF, flat | T6 with S10, `make flat` |
| Static IR drop, shard | 0.4% of the 3% | 0.454% on VDD, 0.465% on VSS (estimate) | S10, sign-off |
| Static IR drop, top | 2% to the shard pins and top cells | 1.07% on VDD, 1.05% on VSS at the workload's 190 mW (estimate) | T6, sign-off |
| Static IR drop, study | 3% at 1.25 x peak load, eight positions | VDD 2.16% to 2.36% passes, VSS 2.69% to 2.86% fails against the top's 2.5% share, at the result buffer's clock buffers (estimate) | T6, `make ir-study` |
| Scan | every chain shifts | 12 top chains pass, 8 of them through the four shards of a row (4,292 flops each), and the shard's 4 chains of 1,073 | T6, S10, `make scan` |
| Shard sign-off | SIGNOFF PASS | SIGNOFF OPEN: setup, two M3 markers and IR open | S10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: setup on the AHB read path, one clock pin's slew, three slew pins and the shard level open | T6 |

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table;
- the Python reference model and both Murphi models (`make model`, outside CI);
- the whole RTL of both levels, frozen as described below;
- both benches, with sign-off's coverage and mutant bars met at both levels (shard 99.6% of lines and 99.0% of branches, top 99.5% and 98.5%; mutants shard 28/30 and 19/20, top 26/30 and 16/20), and coverage and mutants in CI;
- both levels from RTL to GDS with their hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, and the top's bump list), and complete sign-off runs of each level (`runs/signoff_runs.rst`);
- synthesis that keeps the RTL's registers and state codes, so that the rtl proof pairs every register and the all-ones and all-zero starts behave as in the RTL;
- the project's own checks: scan shift through every chain (`make scan`), flat timing of the top with all eight shards (`make flat`), the shard's clock share (`make clock-share`), the feed points (`make sources`), the eight-position IR study (`make ir-study`), the four-state reset run (`make xcheck`) and the SLVT share (`make slvt`), each seen to fail on a bad input.

Open: every item in `signoff/pending`, with its figure. The largest is the top's AHB read path, whose address decode the placer puts in the west channel; the shard misses setup by 12.3 ps and its drop share by 0.05 points. A second routing pass on the nets at the last markers reroutes the whole level, so `route_fix.tcl` only counts them unless `ROUTE_FIX` is set; a true ECO stage for the routed levels is not written. The two-corner loading code is repeated in the three stages that repair hold (`flow/cts.tcl`, `flow/jhelum_flc_cts.tcl`, `flow/route_common.tcl`). Nothing is signed off.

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

- Test (what CI runs): `make ci`. It runs the reference model's tests, the function checks of both levels with coverage and mutants, the shard through placement with its floorplan check and early sign-off, and the scan shift through the placed shard's chains. The top is then synthesized against views of that placed shard and gets its own early sign-off on the netlist. The views take their parasitics from placement, so they are estimates, and they are kept under `build/ci/flow` apart from the routed build.
- Everything, from the committed files to GDS, hand-off views, sign-off and the project's own checks: `make signoff`
- A level to GDS and its hand-off views: `make LEVEL=flc_shard handoff`, `make LEVEL=jhelum_flc handoff` (stages: `synth`, `floorplan`, `place`, `cts`, `route`, `final`)
- Floorplan and scan check of a placed level: `make LEVEL=flc_shard check`, `make LEVEL=jhelum_flc check`
- Own checks of the final levels: `make LEVEL=flc_shard scan`, `make LEVEL=jhelum_flc scan`, `make LEVEL=jhelum_flc flat`, `make clock-share`, `make LEVEL=jhelum_flc sources`, `make LEVEL=jhelum_flc ir-study`, `make xcheck`, `make slvt`
- Protocol models: `make model`
