import os
import sys
import time

import odb
import openroad as ord
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import incremental  # noqa: E402
import patch_netlist as eco  # noqa: E402

released_odb, new_odb, diff_path = sys.argv[1:4]
build = os.environ["BUILD"]
start = time.time()
# The design keeps no reference to its technology, so both are held here.
tech = Tech()
design = Design(tech)
summary = {"log": []}


def log(line):
    print(f"eco_route: {line}", flush=True)
    summary["log"].append(line)


def elapsed(stage):
    summary.setdefault("seconds", {})[stage] = round(time.time() - start)


# RELEASED ROUTED TOP
# A marker list left by an earlier run would be read as this one's.
if os.path.exists(f"{build}/5_1_patch_drc.rpt"):
    os.remove(f"{build}/5_1_patch_drc.rpt")
session = incremental.Session(design, None, log)
tcl = session.tcl
# openroad -python leaves the -threads option unused, and the router then runs on one thread.
tcl(f"set_thread_count {os.environ['ECO_THREADS']}")
tcl("source flow/common.tcl")
tcl("source flow/route_common.tcl")
tcl(f"load_corners {released_odb}")
block = ord.get_db_block()
session.block = block
top_layer = os.environ["TOP_ROUTING_LAYER"]
tcl(f"set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}")
places = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()
          if not eco.is_fill(inst)}
pins = session.pins()

# The incremental route starts before the edits, so that it sees every net they touch.
tcl("global_route -start_incremental")

# NETLIST PATCH
new_db = odb.dbDatabase.create()
odb.read_db(new_db, new_odb)
new_block = new_db.getChip().getBlock()
diff = eco.read_json(diff_path)
patch = eco.Patch(block, new_block, diff, log)
patch.run()
elapsed("patch")

# PLACEMENT
# Each new flop first takes a leaf net of its own clock, the nearest to its group's
# released cells that has room, and is placed among that leaf's sinks. Most flops at
# the east end are behind clock gates, so the counters spread west along the ungated
# leaves of the spine. The other new cells go to the centroid of what they connect to.
# Only fill under a new cell is removed.
groups = [entry.split(":", 1) for entry in os.environ["ECO_PLACE"].split()]
flop_targets, centroids = eco.anchors(block, groups, patch.new_flops)
for prefix, point in centroids.items():
    log(f"group {prefix}* centred at ({point[0] / patch.micron:.1f}, {point[1] / patch.micron:.1f}) um")
leaves = eco.leaf_nets(block, patch.new_flops)
# A leaf grows to at most the sinks of the largest leaf that the tree built for its clock.
added_limit = int(os.environ["ECO_LEAF_ADDED"])
total_limits = {port: max(count for _, _, count, _ in candidates) for port, candidates in leaves.items()}
log("largest leaf by clock: " + ", ".join(f"{port} {limit} sinks" for port, limit in sorted(total_limits.items())))
rows = eco.Rows(block, float(os.environ["ECO_DENSITY"]), round(float(os.environ["ECO_BIN"]) * patch.micron),
                float(os.environ["ECO_PIN_DENSITY"]))
reach = round(float(os.environ["ECO_REACH"]) * patch.micron)
flop_places = {}
summary["clock_nets"] = {}
for flop in patch.new_flops:
    name = flop.getName()
    if patch.domains[name] not in leaves:
        raise SystemExit(f"eco_route: no ungated leaf net of {patch.domains[name]} for {name}")
    leaf = eco.choose(leaves[patch.domains[name]], flop_targets[name], added_limit, total_limits[patch.domains[name]])
    if not rows.place(flop, leaf[1], reach):
        raise SystemExit(f"eco_route: no room for {name} within the reach")
    flop.findITerm("CLK").connect(leaf[0])
    summary["clock_nets"][name] = leaf[0].getName()
    flop_places[name] = eco.center(flop)
hooked = [[net.getName(), count, added] for candidates in leaves.values() for net, _, count, added in candidates if added]
summary["leaf_nets"] = sorted(hooked)
log(f"{len(hooked)} leaf clock nets take the {len(patch.new_flops)} new flops, the largest now "
    f"{max((count + added for _, count, added in hooked), default=0)} sinks")
cell_targets = eco.targets(patch, flop_places)
for inst in patch.added:
    if inst.getPlacementStatus() == "NONE" and not rows.place(inst, cell_targets[inst.getName()], reach):
        raise SystemExit(f"eco_route: no room for {inst.getName()} within the reach")
log(f"{len(rows.removed)} fill and decap cells removed under new cells")

locked = []
for inst in block.getInsts():
    if inst.getName() not in patch.added_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
new_places = {inst.getName(): inst.getLocation() for inst in patch.added}
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
moved = [inst.getName() for inst in patch.added if inst.getLocation() != new_places[inst.getName()]]
log(f"detailed placement moved {len(moved)} of {len(patch.added)} new cells")

# SCAN ENABLE AND CHAINS
# Every net of the scan enable tree may grow to the size of its largest one.
enables = eco.enable_nets(block, os.environ["SCAN_ENABLE"], patch.new_flops)
enable_limit = max(count for _, _, count, _ in enables)
for flop in patch.new_flops:
    flop.findITerm("SE").connect(eco.choose(enables, eco.center(flop), added_limit, enable_limit)[0])
chain_ports = {}
for entry in os.environ["SCAN_CHAINS"].split():
    domain, ports = entry.split(":")
    chain_ports[domain] = [int(port) for port in ports.split(",")]
summary["chains"] = eco.stitch(block, patch, chain_ports, log)
elapsed("scan")

# TIMING OF THE NEW CONES BEFORE ROUTING
# The detailed router reroutes the whole top, so timing is mended here, on placement
# estimates, and the top is routed once. Every released cell and every net without a pin
# on a new cell is held: only the new cones are sized and buffered. In a trial of the
# patch, the 48-bit counters' carry chains missed setup at the slow corner by up to
# 152 ps before this repair.
summary["repair"] = eco.repair_new_cones(session, block, patch, rows, reach, log)
elapsed("repair")

# FILL AND SUPPLIES
fill = os.environ["DECAP_CELLS"].split() + os.environ["FILL_CELLS"].split()
tcl(f"filler_placement -prefix ECO_FILL_ {{{' '.join(fill)}}}")
tcl("global_connect")
tcl("check_placement -verbose")
released_moved = [name for name, place in places.items()
                  if block.findInst(name) is not None
                  and (block.findInst(name).getLocation(), block.findInst(name).getOrient()) != place]
if released_moved:
    raise SystemExit(f"eco_route: {len(released_moved)} released cells moved, {released_moved[0]} first")
gone = sorted(name for name in places if block.findInst(name) is None)
if gone != sorted(name for name, _ in patch.removed):
    raise SystemExit(f"eco_route: {len(gone)} released cells are gone, of which the patch removed {len(patch.removed)}")
elapsed("placement")

# ROUTE
rerouted = session.reroute(pins)
patch.destroy_dead_nets()
elapsed("global route")
arguments = f"-droute_end_iter {os.environ['ROUTE_ITERATIONS']} -output_drc {build}/5_1_patch_drc.rpt -verbose 1"
new_cells = [inst for inst in block.getInsts() if inst.getName() not in places and not eco.is_fill(inst)]
violations, antennas = session.route(arguments, f"{build}/5_1_patch_antennas.rpt",
                                     incremental.hold_settings(new_cells, f"{build}/5_1_held", top_layer))
elapsed("detailed route")

# The database is written before extraction, which drops the router's patches.
tcl(f"write_db {build}/5_1_patch.odb")
elapsed("written")

# TIMING ON EXTRACTED PARASITICS
tcl(f"extract {build}/5_1_patch.spef")
tcl("set ::clock_tree_built 1")
tcl("read_constraints")
tcl(f"write_route_report 5_1_patch [dict create \"detailed route violations\" {violations} "
    f"\"antenna violations\" {antennas}]")

# PATCH RECORD
summary.update({
    "registers": diff["registers"],
    "endpoints": {key: (value if isinstance(value, int) else len(value)) for key, value in diff["endpoints"].items()},
    "cells_added": [[inst.getName(), inst.getMaster().getName()] for inst in patch.added],
    "cells_removed": patch.removed,
    "fill_removed": rows.removed,
    "nets_rerouted": len(rerouted),
    "access_nets": session.access_nets,
    "new_cells_moved_by_placer": len(moved),
    "routing_violations": violations,
    "antenna_violations": antennas,
})
elapsed("total")
eco.write_json(f"{build}/eco_patch.json", summary)
