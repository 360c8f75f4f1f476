import collections
import json
import math
import os
import re
import sys

import odb

release, build, report_path, frozen_path = sys.argv[1:5]
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def read_json(path):
    with open(path) as file:
        return json.load(file)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def slacks(path):
    with open(path) as file:
        text = file.read()
    figures = {}
    for corner in ("slow", "fast"):
        found = re.search(rf"^{corner}\s+setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps, TNS (\S+) ps", text, re.M)
        if found is None:
            sys.exit(f"eco report: no {corner} slacks in {path}")
        figures[corner] = [float(value) for value in found.groups()]
    return figures, text


def figure(text, name):
    found = re.search(rf"^{name} (.*)$", text, re.M)
    return found.group(1) if found else "not reported"


# Cells as sign-off counts them: every instance but fill, decap and taps.
def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() not in PHYSICAL}


def place(inst):
    return (*inst.getLocation(), inst.getOrient())


diff = read_json(f"{build}/eco_diff.json")
patch = read_json(f"{build}/eco_patch.json")
repair = read_json(f"{build}/eco_repair.json")
_, released_synth = load(f"{release}/1_2_synth.odb")
_, released = load(f"{release}/6_final.odb")
_, final = load(f"{build}/6_final.odb")
synth_cells = len(cells(released_synth))
before = cells(released)
after = cells(final)
removed = sorted(before.keys() - after.keys())
added = sorted(after.keys() - before.keys())
moved = sorted(name for name in before.keys() & after.keys() if place(before[name]) != place(after[name]))
patch_removed = sorted(name for name, _ in patch["cells_removed"])
hold_buffers = sorted(name for name in after if name.startswith("hold"))
new_hold_buffers = [name for name in added if name.startswith("hold")]

stages = [("released top", f"{release}/6_final.rpt"),
          ("patched and routed", f"{build}/5_1_patch.rpt"),
          ("after the repair", f"{build}/5_2_route.rpt"),
          ("after the ECO stage", f"{build}/5_3_eco.rpt"),
          ("final", f"{build}/6_final.rpt")]
timing = [(label, *slacks(path)) for label, path in stages]
eco_text = timing[3][2]

lines = ["ECO of the hit statistics on the released routed top", ""]

# DIFFERENCE
registers = diff["registers"]
endpoints = diff["endpoints"]
lines += [f"endpoints compared {endpoints['compared']}, changed {len(endpoints['changed'])}, "
          f"added {len(endpoints['added'])}, removed {len(endpoints['removed'])}",
          f"registers changed {len(registers['changed'])}, added {len(registers['added'])}, "
          f"removed {len(registers['removed'])}",
          f"nets of the new cones taken from the released logic {len(diff['matches'])}", ""]

# CELLS
masters = collections.Counter(master.split("_ASAP7")[0] for _, master in patch["cells_added"])
lines += [f"patch: cells added {len(patch['cells_added'])} (" +
          ", ".join(f"{name} {count}" for name, count in masters.most_common()) + ")",
          f"patch: released cells removed {len(patch['cells_removed'])}, "
          f"fill and decap cells removed {len(patch['fill_removed'])}",
          f"patch: new cells moved by detailed placement {patch['new_cells_moved_by_placer']}",
          f"repair: cells added {len(repair['added'])}",
          f"ECO stage: cells added {figure(eco_text, 'cells added')}, resized {figure(eco_text, 'cells resized')}, "
          f"removed {figure(eco_text, 'cells removed')}, moved {figure(eco_text, 'cells moved')}",
          f"final against the released top: cells added {len(added)}, removed {len(removed)}, "
          f"released cells moved {len(moved)}",
          f"hold buffers (hold*) {len(hold_buffers)}, of which added by the ECO {len(new_hold_buffers)}", ""]

# TIMING
lines.append(f"{'':24}{'SS setup WNS':>14}{'SS TNS':>12}{'FF hold WNS':>14}{'FF TNS':>12}")
for label, figures, _ in timing:
    lines.append(f"{label:24}{figures['slow'][0]:>11.1f} ps{figures['slow'][1]:>9.1f} ps"
                 f"{figures['fast'][2]:>11.1f} ps{figures['fast'][3]:>9.1f} ps")
lines.append("")

# ROUTING
lines += [f"patch: nets routed again {patch['nets_rerouted']}, after DRT-1231 {len(patch['access_nets'])}, "
          f"routing violations {patch['routing_violations']}, antenna violations {patch['antenna_violations']}",
          f"ECO stage: nets routed again {figure(eco_text, 'nets routed again')}, "
          f"detailed route violations {figure(eco_text, 'detailed route violations')}",
          f"final: antenna violations {figure(timing[4][2], 'antenna violations')}, "
          f"routed {figure(timing[4][2], 'routed')}", ""]

# SCAN CHAINS
lines.append("scan chains (flops before and after, new flop ahead of the released one):")
for port, change in sorted(patch["chains"].items(), key=lambda item: int(item[0])):
    lines.append(f"  chain {port}: {change['before']} to {change['after']}")
    lines += [f"    {flop} ahead of {neighbour}" for flop, neighbour in change["inserted"]]
lines.append("")

# CLOCK NETS
lines.append("leaf clock nets hooked (sinks before, new flops):")
lines += [f"  {net} {count} + {count_added}" for net, count, count_added in patch["leaf_nets"]]
lines.append("clock net of each new flop:")
lines += [f"  {name} {net}" for name, net in sorted(patch["clock_nets"].items())]
lines.append("")

# RUN TIME
lines.append("run time:")
for stage, seconds in patch["seconds"].items():
    lines.append(f"  patch session, {stage} reached after {seconds} s")
for name in ("eco_diff", "5_1_patch", "5_2_route", "5_3_eco", "6_final", "6_final.gds"):
    path = f"{build}/{name}.seconds"
    if os.path.exists(path):
        with open(path) as file:
            lines.append(f"  stage {name} {file.read().strip()} s")
    else:
        lines.append(f"  stage {name} not timed")
lines.append("")

# LISTS
lines.append("released cells removed (instance, cell):")
lines += [f"  {name} {master}" for name, master in patch["cells_removed"]]
lines.append("cells added by the patch (instance, cell):")
lines += [f"  {name} {master}" for name, master in patch["cells_added"]]
lines.append("cells added by the repair (instance, cell):")
lines += [f"  {name} {master}" for name, master in repair["added"]] or ["  none"]
lines.append("cells added by the ECO stage:")
by_patch = {name for name, _ in patch["cells_added"] + repair["added"]}
lines += [f"  {name} {after[name].getMaster().getName()}" for name in added if name not in by_patch] or ["  none"]
lines.append("released cells removed other than by the patch:")
lines += [f"  {name}" for name in removed if name not in set(patch_removed)] or ["  none"]
lines.append("released cells moved:")
lines += [f"  {name}" for name in moved] or ["  none"]
lines.append("fill and decap cells removed by the patch (instance, cell):")
lines += [f"  {name} {master}" for name, master in patch["fill_removed"]]

with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")

# SIGN-OFF LIST
# The goals bound the change by the difference of the two syntheses. The cells added
# may grow past the new cones by the share of buffers that the released top took on
# from synthesis to routing, and no released cell may go but those of the patch.
growth = len(before) / synth_cells
added_bound = math.ceil(len(patch["cells_added"]) * growth)
names = ",\n".join(f'  "{odb_name.replace(chr(92), "")}"' for odb_name in patch_removed)
toml = f"""# Generated by eco/report.py from the ECO build (make eco-frozen). Do not edit.
#
# The ECO removes the released cells that only the changed registers used. The patch
# added {len(patch['cells_added'])} cells for the new cones and removed {len(patch_removed)}. The released
# top grew from {synth_cells} synthesized cells to {len(before)} routed ones, {growth:.3f} times, so the
# cells added are bounded by {len(patch['cells_added'])} x {growth:.3f}, rounded up.

[frozen]
except = [
{names}
]

[[goal]]
figure = "cells_added"
max = {added_bound}

[[goal]]
figure = "cells_removed"
max = {len(patch_removed)}
"""
with open(frozen_path, "w") as file:
    file.write(toml)
print("\n".join(lines[:30]))
