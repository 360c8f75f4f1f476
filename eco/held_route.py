# The detailed route that holds the nets away from the ECO (incremental.Session.held_route),
# in an OpenROAD session of its own: the router keeps its design between runs in one
# session. Reads its settings from the JSON file named on the command line.
import json
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import incremental  # noqa: E402

with open(sys.argv[1]) as file:
    params = json.load(file)
tech = Tech()
design = Design(tech)


def log(line):
    print(f"held_route: {line}", flush=True)


session = incremental.Session(design, None, log)
session.tcl(f"set_thread_count {params['threads']}")
session.tcl(f"read_db {params['input']}")
block = design.getBlock()
session.block = block
for command in params["setup"]:
    session.tcl(command)
cells = [block.findInst(name) for name in params["cells"]]
if None in cells:
    raise SystemExit("held_route: a new cell of the round is not in the database")
session.hold(cells, params["halo"], set(params["layers"]), params["input"], set(params["keep_layers"]))
result = {"held": len(session.held), "access": [], "violations": -1, "routed": []}
try:
    result["violations"] = session.detailed_route(params["arguments"], retries=1)
except incremental.AccessFailure as failure:
    result["access"] = failure.nets
routed = [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]
session.release_all()
if not result["access"]:
    session.tcl(f"write_db {params['output']}")
    result["routed"] = [net.getName() for net in routed]
with open(params["result"], "w") as file:
    json.dump(result, file)
