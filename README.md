# Jhelum-FLC

Jhelum-FLC is the exact-match flow cache of a 2x400GbE SmartNIC: the on-die cache of its 8,192 hottest flows, in front of the DRAM flow table. Each 128-bit key from the parser is hashed by two H3 functions to one of eight shards and a bucket in each of two ways. A shard is a cuckoo table of 2 ways x 256 buckets x 2 slots in six SRAMs, with a 12-entry flop stash and an insert engine that software drives over a 32-bit AHB-Lite port. The top merges the exact result with the wildcard classifier's result and returns results in packet order, one lookup per cycle at 1.25 GHz in ASAP7.

![placed shard](runs/pictures/flc_shard_placed.png)

The placed shard (run S3): SRAMs in blue, stash cells green, engine orange, re-probe queue purple. The spine edge, with every signal pin on M5, is at the bottom.

## Targets and results

Figures come from the commit that adds this table. Timing before the clock tree uses ideal clocks; the top's timing rests on the placed shard's views and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lookup rate | at least 952 per 1000 cycles | 957.6 | top bench, workload |
| Key to merged result | at most 13 cycles | 10 | top bench, latency |
| Core clock at SS, shard | 800 ps, WNS from -40 ps at this stage | +8.8 ps placed | S3 |
| Core clock at SS, top | 800 ps, WNS from -40 ps at this stage | open | |
| Shard utilization | 54% | 54.0% at synthesis, 57.3% placed | S3 |
| SLVT share | at most 28% | 0% in the shard | S3 |
| Shard size | 26,000 cells planned | 14,101 synthesized at STASH_DEPTH 12 | S1 |
| Insertion and skew | 600 ps and 100 ps | no clock tree yet | |
| Static IR drop | 3% at 1.25 x peak load | not analysed yet | |
| Hold at FF | met | not analysed yet | |
| Sign-off | SIGNOFF PASS at both levels | not signed off | |

## What is closed and what is open

Closed: the specification and interface, the review table, the reference model, the whole RTL of both levels, the shard bench (seven runs pass), the shard's flow through placement on its designed floorplan with scan flops and clock gates.

Open, each listed in `signoff/pending` where sign-off judges it:
- Two runs of the top bench, `core_reset` and `fabric_reset`, fail on the RTL.
- The top's placement and its timing.
- Clock trees, routing, GDS, hand-off views, IR drop and the full sign-off run at both levels.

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

The project needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Python 3, KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off. The protocol models need rumur (`make model`, outside CI).

## Commands

- Test (what CI runs): `make ci`
- A level through placement: `make LEVEL=flc_shard place`, `make LEVEL=jhelum_flc place`
- Floorplan and scan check of the placed shard: `make LEVEL=flc_shard check`
- Protocol models: `make model`
