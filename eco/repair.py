import json
import os
import shutil
import sys
import time

import odb
import openroad as ord
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import incremental  # noqa: E402
import patch_netlist as eco  # noqa: E402

build = os.environ["BUILD"]
start = time.time()
# The design keeps no reference to its technology, so both are held here.
tech = Tech()
design = Design(tech)
record = {"log": []}


def log(line):
    print(f"eco_repair: {line}", flush=True)
    record["log"].append(line)


def finish():
    record["seconds"] = round(time.time() - start)
    with open(f"{build}/eco_repair.json", "w") as file:
        json.dump(record, file, indent=1)
        file.write("\n")


# PATCHED TOP
# A marker list left by an earlier run would be read by the ECO stage as this one's.
if os.path.exists(f"{build}/5_2_route_drc.rpt"):
    os.remove(f"{build}/5_2_route_drc.rpt")
session = incremental.Session(design, None, log)
tcl = session.tcl
# openroad -python leaves the -threads option unused, and the router then runs on one thread.
tcl(f"set_thread_count {os.environ['ECO_THREADS']}")
tcl("source flow/common.tcl")
tcl("source flow/route_common.tcl")
tcl(f"load_corners {build}/5_1_patch.odb")
tcl(f"read_parasitics {build}/5_1_patch.spef")
tcl("set ::clock_tree_built 1")
tcl("read_constraints")
tcl(f"set_dont_use {{{os.environ['DONT_USE']}}}")
block = ord.get_db_block()
session.block = block
top_layer = os.environ["TOP_ROUTING_LAYER"]
tcl(f"set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}")
record["before"] = session.slacks()
record["electrical_before"] = session.electrical_misses()
log(f"before repair: {record['before']}, {record['electrical_before']} slew and capacitance misses")

# NOTHING TO MEND
# The patched database stands as it is, and the ECO stage after it finds nothing to do.
met = all(slacks[0] >= 0 and slacks[2] >= 0 for slacks in record["before"].values())
if met and record["electrical_before"] == 0:
    for extension in ("odb", "spef"):
        shutil.copyfile(f"{build}/5_1_patch.{extension}", f"{build}/5_2_route.{extension}")
    if os.path.exists(f"{build}/5_1_patch_drc.rpt"):
        shutil.copyfile(f"{build}/5_1_patch_drc.rpt", f"{build}/5_2_route_drc.rpt")
    with open(f"{build}/5_1_patch.rpt") as file:
        text = file.read()
    with open(f"{build}/5_2_route.rpt", "w") as file:
        file.write(text + "repair not run: timing met and no slew or capacitance miss\n")
    record["added"] = []
    record["after"] = record["before"]
    log("timing met and no slew or capacitance miss, no repair")
    finish()
    sys.exit(0)

# REPAIR
# Every released cell is held, and every net without a pin on a cell of the patch, so that
# no released cell changes size or place: only the patch's own cells are sized and only its
# own nets get buffers, as in the repair before the route. With every cell held, repair_design
# stopped on the routed patch of E4 (RSZ-3006: a buffer before a held load pin). The buffers'
# own nets have no parasitics until extraction (EST-0027), and the ECO margins cover them.
# A cell that repair added or resized then goes into the fill nearest to where repair left
# it, and detailed placement legalises it with every other cell locked.
with open(f"{build}/eco_patch.json") as file:
    patch_names = {name for name, _ in json.load(file)["cells_added"]}
places = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())
          for inst in block.getInsts() if not eco.is_fill(inst)}
released = {name for name in places if name not in patch_names}
pins = session.pins()
rows = eco.Rows(block, float(os.environ["ECO_DENSITY"]), round(float(os.environ["ECO_BIN"]) * block.getDbUnitsPerMicron()),
                float(os.environ["ECO_PIN_DENSITY"]))
reach = round(float(os.environ["ECO_REACH"]) * block.getDbUnitsPerMicron())
held = []
for inst in block.getInsts():
    if inst.getName() in released:
        inst.setDoNotTouch(True)
        held.append(inst)
for net in block.getNets():
    if net.isSpecial() or net.isDoNotTouch():
        continue
    if not any(iterm.getInst().getName() in patch_names for iterm in net.getITerms()):
        net.setDoNotTouch(True)
        held.append(net)
tcl("global_route -start_incremental")
if record["electrical_before"]:
    tcl("repair_design")
tcl(f"repair_timing -setup -setup_margin {os.environ['ECO_SETUP_MARGIN']}")
tcl(f"repair_timing -hold -hold_margin {os.environ['ECO_HOLD_MARGIN']}")
for item in held:
    item.setDoNotTouch(False)
added = [inst for inst in block.getInsts() if inst.getName() not in places and not eco.is_fill(inst)]
resized = [inst for inst in block.getInsts() if inst.getName() in patch_names and inst.getName() in places
           and inst.getMaster().getName() != places[inst.getName()][2]]
gone = [name for name in places if block.findInst(name) is None]
changed = [name for name in released
           if block.findInst(name) is None or (block.findInst(name).getLocation(), block.findInst(name).getOrient(),
                                               block.findInst(name).getMaster().getName()) != places[name]]
if changed:
    raise SystemExit(f"eco_repair: repair changed {len(changed)} released cells that it should have held, {changed[0]} first")
log(f"repair added {len(added)} cells, resized {len(resized)} cells of the patch and removed {len(gone)}")

# PLACEMENT
for name in gone:
    rows.remove_cell(name)
for inst in resized:
    rows.remove_cell(inst.getName())
# The nets of a cell placed again lose their wires, since their pins stay the same.
moved_nets = {iterm.getNet().getName() for inst in resized for iterm in inst.getITerms()
              if iterm.getNet() is not None and not iterm.getNet().isSpecial()}
eco.place_again(block, rows, added + resized, reach, tcl)
for name in moved_nets:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
fill = os.environ["DECAP_CELLS"].split() + os.environ["FILL_CELLS"].split()
tcl(f"filler_placement -prefix ECO_FILL_ {{{' '.join(fill)}}}")
tcl("global_connect")
tcl("check_placement -verbose")
moved = [name for name in released
         if (block.findInst(name).getLocation(), block.findInst(name).getOrient()) != places[name][:2]]
if moved:
    raise SystemExit(f"eco_repair: {len(moved)} released cells moved, {moved[0]} first")

# ROUTE
rerouted = session.reroute(pins)
arguments = f"-droute_end_iter {os.environ['ROUTE_ITERATIONS']} -output_drc {build}/5_2_route_drc.rpt -verbose 1"
violations, antennas = session.route(arguments, f"{build}/5_2_route_antennas.rpt",
                                     incremental.hold_settings(added + resized, f"{build}/5_2_held", top_layer))

# The database is written before extraction, which drops the router's patches.
tcl(f"write_db {build}/5_2_route.odb")
tcl(f"extract {build}/5_2_route.spef")
tcl("set ::clock_tree_built 1")
tcl("read_constraints")
record["after"] = session.slacks()
record["added"] = [[inst.getName(), inst.getMaster().getName()] for inst in added]
record["resized"] = [[inst.getName(), inst.getMaster().getName()] for inst in resized]
record["removed"] = gone
record["fill_removed"] = rows.removed
record["nets_rerouted"] = len(rerouted)
record["access_nets"] = session.access_nets
tcl(f"write_route_report 5_2_route [dict create \"repair cells added\" {len(added)} \"patch cells resized\" {len(resized)} "
    f"\"detailed route violations\" {violations} \"antenna violations\" {antennas}]")
log(f"after repair: {record['after']}")
finish()
