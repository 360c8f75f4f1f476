import json
import os
import random
import re
import subprocess
import sys

import odb

old_path, new_path, output = sys.argv[1:4]
work = os.path.dirname(output)
liberty_files = os.environ["ECO_LIBERTY"].split()


# ENDPOINTS AND LEAVES
# Each netlist is cut at its registers, clock gates, hardened blocks and ports. A leaf is
# a value that the cut logic reads (a flop output, an input port, a block output) and an
# endpoint one that it computes (a flop or clock gate input, an output port, a block
# input). Both carry the same names in the two netlists, since registers keep theirs.
def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("DFF", "SDF", "ICG"))


def clock_source(net):
    if net is None:
        return "none"
    if net.getBTerms():
        return "port " + net.getBTerms()[0].getName()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return "undriven"
    return "cell " + drivers[0].getInst().getName()


def cut(block):
    leaves = {}
    endpoints = {}
    clocks = {}
    registers = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            leaves[net.getName()] = "port:" + bterm.getName()
        else:
            endpoints["port:" + bterm.getName()] = net
    for inst in block.getInsts():
        if not sequential(inst):
            continue
        name = inst.getName()
        master = inst.getMaster()
        if master.getName().startswith(("DFF", "SDF")):
            registers[name] = master.getName()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getSigType() == "CLOCK" or pin == "CLK":
                clocks[f"{name}/{pin}"] = clock_source(net)
            elif iterm.isOutputSignal():
                if not master.getName().startswith("ICG"):
                    leaves[net.getName()] = f"{name}/{pin}"
            elif iterm.isInputSignal():
                endpoints[f"{name}/{pin}"] = net
    return leaves, endpoints, clocks, registers


# CUT LOGIC AS VERILOG
# Internal nets are named n<number> and hidden in Yosys before the proof, so that only
# the ports are matched between the two netlists.
def escaped(name):
    return "\\" + name + " "


def write_cut(block, module, leaves, endpoints, inputs, outputs, path):
    numbers = {}

    def net_name(net):
        if net.getName() in leaves:
            return escaped("leaf:" + leaves[net.getName()])
        return "n%d" % numbers.setdefault(net.getName(), len(numbers))

    lines = []
    for inst in block.getInsts():
        if sequential(inst):
            continue
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins.append(f".{iterm.getMTerm().getName()}({net_name(net)})")
        lines.append(f"  {inst.getMaster().getName()} {escaped(inst.getName())}({', '.join(pins)});")
    for endpoint in outputs:
        lines.append(f"  assign {escaped('end:' + endpoint)} = {net_name(endpoints[endpoint])};")
    ports = [escaped("leaf:" + leaf) for leaf in inputs] + [escaped("end:" + endpoint) for endpoint in outputs]
    with open(path, "w") as file:
        file.write(f"module {module}({', '.join(ports)});\n")
        for leaf in inputs:
            file.write(f"  input {escaped('leaf:' + leaf)};\n")
        for endpoint in outputs:
            file.write(f"  output {escaped('end:' + endpoint)};\n")
        for number in range(len(numbers)):
            file.write(f"  wire n{number};\n")
        file.write("\n".join(lines) + "\nendmodule\n")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# SIMULATION
# Both cut netlists are simulated on the same 256 random leaf values, one bit of an
# integer a pattern, with each cell's function taken from Liberty.
def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    # A constant output (tie cells) is every pattern at once.
                    expression = {"1": "MASK", "0": "0"}.get(expression.strip(), expression)
                    functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def simulate(block, leaves, functions, values):
    drivers = {}
    for inst in block.getInsts():
        if sequential(inst):
            continue
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                drivers[iterm.getNet().getName()] = iterm
    signature = {}

    def value(net):
        name = net.getName()
        if name in signature:
            return signature[name]
        if name in leaves:
            signature[name] = values[leaves[name]]
            return signature[name]
        source = drivers.get(name)
        if source is None:
            signature[name] = 0
            return 0
        inst = source.getInst()
        function = functions.get((inst.getMaster().getName(), source.getMTerm().getName()))
        if function is None:
            raise SystemExit(f"netlist_diff: no Liberty function for {inst.getMaster().getName()}")
        inputs = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                inputs[iterm.getMTerm().getName()] = value(iterm.getNet())
        signature[name] = eval(function, {"__builtins__": {}}, {"MASK": MASK, **inputs}) & MASK
        return signature[name]

    return value, drivers


def cone_nets(endpoints, leaves, drivers):
    nets = {}
    front = list(endpoints)
    while front:
        net = front.pop()
        if net.getName() in nets or net.getName() in leaves:
            continue
        nets[net.getName()] = net
        source = drivers.get(net.getName())
        if source is not None:
            front += [iterm.getNet() for iterm in source.getInst().getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
    return nets


# PROOF
# Each compared point gets an $equiv cell, and equiv_simple proves each on its cone down
# to the leaves. A point left unproven computes something new.
def prove_once(name, outputs):
    write_cut(old_block, "gold", old_leaves, old_endpoints, inputs, outputs, f"{work}/{name}_old.v")
    write_cut(new_block, "gate", new_leaves, new_endpoints, inputs, outputs, f"{work}/{name}_new.v")
    script = f"{work}/{name}.ys"
    with open(script, "w") as file:
        for lib in liberty_files:
            file.write(f"read_liberty -ignore_miss_func {lib}\n")
        file.write(f"read_verilog {work}/{name}_old.v {work}/{name}_new.v\n")
        file.write("hierarchy -check\nflatten gold gate\nrename -hide w:* i:* o:* %u %d\n")
        file.write("opt_clean gold gate\nequiv_make gold gate equiv\nhierarchy -top equiv\n")
        file.write("equiv_simple\nequiv_status\n")
    run = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"netlist_diff: yosys failed, see {work}/{name}.log\n{run.stderr[-2000:]}")
    with open(f"{work}/{name}.log") as file:
        status = file.read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                      status)
    if found is None:
        sys.exit(f"netlist_diff: no equiv_status summary in {work}/{name}.log")
    total, proven, unproven = (int(count) for count in found.groups())
    failed = sorted(set(re.findall(r"Unproven \$equiv \S+: \\end:(\S+)_gold \\end:\S+_gate", status)))
    if total != len(outputs) or len(failed) != unproven:
        sys.exit(f"netlist_diff: {total} equivalences for {len(outputs)} points, {len(failed)} of {unproven} "
                 "unproven ones named")
    return failed


# equiv_simple cuts a cone at every other compared point inside it and takes that point
# as equal, proved or not. A first pass held hreadyout equal through the changed next
# state of the AHB phase, which its cone reads, while the simulation saw it differ. The
# unproven points are therefore left out and the rest proved again, until no further
# point fails, so that every cut rests on a proved point.
def prove(name, outputs):
    failed = []
    remaining = list(outputs)
    for round in range(1, 20):
        found = prove_once(f"{name}{round}", remaining)
        if not found:
            return sorted(failed)
        failed += found
        remaining = [output for output in remaining if output not in set(found)]
    sys.exit(f"netlist_diff: the {name} proof still finds new unproven points after 19 rounds")


old_block = load(old_path)
new_block = load(new_path)
old_leaves, old_endpoints, old_clocks, old_registers = cut(old_block)
new_leaves, new_endpoints, new_clocks, new_registers = cut(new_block)
inputs = sorted(set(old_leaves.values()) | set(new_leaves.values()))
common = sorted(set(old_endpoints) & set(new_endpoints))
changed = prove("diff", common)

# The simulation is a second opinion: an endpoint that it sees differ must be unproven.
functions = liberty_functions(liberty_files)
generator = random.Random(1)
values = {leaf: generator.getrandbits(PATTERNS) for leaf in inputs}
old_value, old_drivers = simulate(old_block, old_leaves, functions, values)
new_value, new_drivers = simulate(new_block, new_leaves, functions, values)
differing = {name for name in common if old_value(old_endpoints[name]) != new_value(new_endpoints[name])}
if not differing <= set(changed):
    sys.exit(f"netlist_diff: the simulation sees {sorted(differing - set(changed))[0]} change, "
             "which the proof holds equal")

# SHARED LOGIC
# A net of a new cone that computes what a net of the released synthesis computes is
# taken from the released layout rather than copied, so that the patch neither
# duplicates logic nor removes it and builds it again. Candidates come from the
# simulation, and each is proved.
old_by_signature = {}
for net in old_block.getNets():
    if net.getName() in old_drivers and net.getName() not in old_leaves:
        old_by_signature.setdefault(old_value(net), net)
added_endpoints = [new_endpoints[name] for name in set(new_endpoints) - set(old_endpoints)]
copied = cone_nets([new_endpoints[name] for name in changed] + added_endpoints, new_leaves, new_drivers)
candidates = {}
for name, net in copied.items():
    signature = new_value(net)
    if signature not in (0, MASK) and signature in old_by_signature:
        candidates[name] = old_by_signature[signature]
for name, net in candidates.items():
    old_endpoints["match:" + name] = net
    new_endpoints["match:" + name] = copied[name]
failed = {name[len("match:"):] for name in prove("match", sorted("match:" + name for name in candidates))}
matches = {}
for name, net in candidates.items():
    if name not in failed:
        source = old_drivers[net.getName()]
        matches[name] = f"{source.getInst().getName()}/{source.getMTerm().getName()}"
for name in candidates:
    del old_endpoints["match:" + name]
    del new_endpoints["match:" + name]

# CLOCKS
# A register whose clock comes from another port or gate has changed as well.
clocks_changed = sorted(pin for pin, source in new_clocks.items() if pin in old_clocks and old_clocks[pin] != source)

added = sorted(set(new_endpoints) - set(old_endpoints))
removed = sorted(set(old_endpoints) - set(new_endpoints))


def register_of(endpoint):
    return endpoint.split("/")[0]


result = {
    "endpoints": {"compared": len(common), "changed": sorted(set(changed)), "added": added, "removed": removed},
    "clocks_changed": clocks_changed,
    "matches": matches,
    "registers": {
        "changed": sorted({register_of(end) for end in changed if register_of(end) in old_registers}),
        "added": sorted(set(new_registers) - set(old_registers)),
        "removed": sorted(set(old_registers) - set(new_registers)),
    },
}
with open(output, "w") as file:
    json.dump(result, file, indent=1)
    file.write("\n")
print(f"netlist_diff: {len(matches)} nets of the new cones shared with the released logic, "
      f"{len(failed)} candidates not proved")
print(f"netlist_diff: {len(common)} endpoints compared, {len(result['endpoints']['changed'])} changed, "
      f"{len(added)} added, {len(removed)} removed, {len(clocks_changed)} clocks changed; registers changed {len(result['registers']['changed'])}, "
      f"added {len(result['registers']['added'])}, removed {len(result['registers']['removed'])}")
