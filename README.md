# Jhelum-FLC

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC: the on-die cache of its 8,192 hottest flows, in front of the DRAM flow table. Each 128-bit key from the parser is hashed by two H3 functions to one of eight shards and a bucket in each of two ways. A shard is a cuckoo table of 2 ways x 256 buckets x 2 slots in six SRAMs, with a 12-entry flop stash and an insert engine that software drives over a 32-bit AHB-Lite port. The top merges the exact result with the wildcard classifier's result and returns results in packet order, one lookup per cycle at 1.25 GHz in ASAP7.

![placed top](runs/pictures/jhelum_flc_placed.png)

The placed top (run T2, whose floorplan T3 keeps): eight shards in two rows, the south row mirrored, with the top's logic in the spine between them (key register and hash at the west end, command logic purple, result buffer green at the east end). The placed shard is in `runs/pictures/flc_shard_placed.png`.

## Targets and results

Figures come from the tree of commit c50bfe3 (the RTL, benches and flow settings there; later commits change only documents). Timing before the clock tree uses ideal clocks; the top's timing rests on the placed shard's views and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lookup rate | at least 952 per 1000 cycles | 957.6 | top bench, workload |
| Key to merged result | at most 13 cycles | 10 | top bench, latency |
| Core clock at SS, shard | 800 ps, WNS from -40 ps at this stage | +7.9 ps placed | S5 |
| Core clock at SS, top | 800 ps, WNS from -40 ps at this stage | -22.7 ps placed (estimate; -2.1 ps in T2) | T3 |
| Shard utilization | 54% | 54.0% at synthesis, 57.2% placed | S5 |
| SLVT share | at most 28% over all levels | 0.65% (0% in the shard, 7.4% of the top's own cells) | S5, T3, `make slvt` |
| Channels between shards | at most 12 um | 11.124 um | T2 |
| Outline | about 3:2 | 496.9 x 334.8 um, 1.48:1 | T2 |
| Shard size | 26,000 cells planned | 14,083 synthesized at STASH_DEPTH 12 | S5 |
| Top size | 16,000 cells planned | 10,305 synthesized | T1 |
| Insertion and skew | 600 ps and 100 ps from `clk` | shard's first tree: 340 ps (over its planned 250 ps share) and 56 ps; no top tree yet | S6 |
| Static IR drop | 3% at 1.25 x peak load | not analysed yet | |
| Hold at FF | met | not analysed yet | |
| Sign-off | SIGNOFF PASS at both levels | not signed off | |

## What is closed and what is open

Closed at this commit:
- the specification, interface, integration notes and review table (DR-1 to DR-13 and three cases of a second review);
- the Python reference model and both Murphi models (`make model`, outside CI);
- the whole RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind its wrapper;
- both benches: every run passes, and sign-off's mutant bars are met at both levels (shard 28/30 and 19/20, top 27/30 and 15/20);
- both levels synthesized and placed on their designed floorplans with scan flops and clock gates, placed timing within 5% of the period, and a floorplan and scan check of each placed level (`make LEVEL=... check`).

Open:
- the clock trees (the shard's first tree misses its insertion share and setup, run S6), routing, GDS and the hand-off views beyond the placed shard's abstract and timing views;
- IR drop, hold at the fast corner, and the full sign-off run at both levels;
- the project's own scripts for scan shift, flat timing, insertion and skew, and the eight-position IR study (the four-state reset run, `make xcheck`, and the SLVT share, `make slvt`, exist and pass).

Nothing is signed off. Every sign-off check run so far passes; `signoff/pending` lists the one miss of the project's own scripts (the shard's clock insertion), and the checks not yet run need the routed layouts.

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

The project needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog (for `make xcheck`), Python 3, KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off. The protocol models need rumur (`make model`, outside CI).

## Commands

- Test (what CI runs): `make ci`
- A level through placement: `make LEVEL=flc_shard place`, `make LEVEL=jhelum_flc place`
- Floorplan and scan check of a placed level: `make LEVEL=flc_shard check`, `make LEVEL=jhelum_flc check`
- Shard clock tree with its insertion and skew check: `make LEVEL=flc_shard cts`
- Four-state reset run and SLVT share: `make xcheck`, `make slvt`
- Protocol models: `make model`
