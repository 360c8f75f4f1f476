import fnmatch
import re
import subprocess
import sys
import tomllib

import odb

database, settings_file = sys.argv[1:3]

# SETTINGS
# Plain assignments only. References to settings read earlier are expanded, while
# make functions such as the outline call are left as text.
settings = {}
with open(settings_file) as file:
    text = file.read().replace("\\\n", " ")
for line in text.splitlines():
    match = re.match(r"^(?:override\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = re.sub(r"\$\(([A-Z_]+)\)",
                                          lambda reference: settings.get(reference.group(1), reference.group(0)),
                                          match.group(2))
level = settings["TOP"]
with open(f"signoff/{level}.limits.toml", "rb") as file:
    limits = tomllib.load(file)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(name, problems):
    problems = list(problems)
    print(f"{'FAIL' if problems else 'PASS'}  {name}")
    for problem in problems[:10]:
        print(f"        {problem}")
    if len(problems) > 10:
        print(f"        and {len(problems) - 10} more")
    if problems:
        failures.append(name)


def um(value):
    return value / micron


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# OUTLINE
# The die follows from the shard abstract, so the check derives it with the flow's own
# script and compares.
aspect_tolerance = 0.05


def outline_problems():
    for name, box in (("die", die), ("core", core)):
        result = subprocess.run(["python3", "flow/jhelum_flc_outline.py", name, settings["SHARD_LEF"],
                                 settings["CHANNEL"], settings["SPINE"]], capture_output=True, text=True)
        if result.returncode:
            yield f"the {name} outline cannot be derived: {result.stderr.strip()}"
            continue
        wanted = [float(value) for value in result.stdout.split()]
        found = [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]
        if any(abs(a - b) > 0.002 for a, b in zip(wanted, found)):
            yield f"{name} is {found}, the shard abstract gives {wanted}"
    ratio = die.dx() / die.dy()
    print(f"      die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {ratio:.3f} to 1")
    if abs(ratio - 1.5) > 1.5 * aspect_tolerance:
        yield f"the die is {ratio:.3f} to 1, more than {100 * aspect_tolerance:g}% from 3:2"


check(f"outline as derived from the shard abstract, 3:2 within {100 * aspect_tolerance:g}%", outline_problems())


# SHARD ROWS
# Four shards a row, west to east. The south row is mirrored about the x axis so that
# both rows turn their pin edge towards the spine.
shards = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        shards[inst.getName()] = inst
rows = {"north": [f"u_shard{index}" for index in range(4)], "south": [f"u_shard{index}" for index in range(4, 8)]}
complete = sorted(shards) == sorted(rows["north"] + rows["south"])


# The shards stand flush with the die edges and reach into the top's core margin of two
# rows. Their own rows are set in by the same margin, so a shard is held to the die.
def row_problems():
    if not complete:
        yield f"shards found {sorted(shards)}, expected u_shard0 to u_shard7"
        return
    for row, orient in (("north", "R0"), ("south", "MX")):
        boxes = [shards[name].getBBox() for name in rows[row]]
        for name, box in zip(rows[row], boxes):
            inst = shards[name]
            if inst.getMaster().getName() != "flc_shard":
                yield f"{name} is a {inst.getMaster().getName()}"
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                yield f"{name} is {inst.getPlacementStatus()}, not fixed"
            if inst.getOrient() != orient:
                yield f"{name} is {inst.getOrient()}, not {orient}"
            if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax()
                    and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
                yield f"{name} leaves the die"
        if any(a.xMin() >= b.xMin() for a, b in zip(boxes, boxes[1:])):
            yield f"the {row} row is not {', '.join(rows[row])} from west to east"
        if len({box.yMin() for box in boxes}) != 1:
            yield f"the {row} row is not level"
    north = min(shards[name].getBBox().yMin() for name in rows["north"])
    south = max(shards[name].getBBox().yMax() for name in rows["south"])
    if north <= south:
        yield "the north row does not stand above the south row"
    names = sorted(shards)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(shards[first].getBBox(), shards[second].getBBox()):
                yield f"{first} overlaps {second}"


check("shards placed, fixed, in two rows, south row mirrored", row_problems())


def grid_problems():
    row = next(iter(block.getRows()))
    site_width, row_height = row.getSite().getWidth(), row.getSite().getHeight()
    m5 = tech.findLayer("M5")
    tracks = set(block.findTrackGrid(m5).getGridX())
    for name, inst in sorted(shards.items()):
        x, y = inst.getLocation()
        if (x - core.xMin()) % site_width or (y - core.yMin()) % row_height:
            yield f"{name} at ({um(x):.3f}, {um(y):.3f}) is off the {um(site_width):g} x {um(row_height):g} um site grid"
        off_track = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            layers = {shape.getTechLayer().getName()
                      for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()}
            box = iterm.getBBox()
            if layers == {"M5"} and (box.xMin() + box.xMax()) // 2 not in tracks:
                off_track.append(iterm.getMTerm().getName())
        if off_track:
            yield f"{name} has {len(off_track)} M5 pins off the top's tracks, for example {off_track[0]}"


check("shards on the site grid, their M5 pins on the top's tracks", grid_problems())


def facing_problems():
    if not complete:
        yield "not every shard is there to measure"
        return
    for row in ("north", "south"):
        for name in rows[row]:
            inst = shards[name]
            box = inst.getBBox()
            edge = box.yMin() if row == "north" else box.yMax()
            away = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND")
                    and (iterm.getBBox().yMin() if row == "north" else iterm.getBBox().yMax()) != edge]
            if away:
                yield f"{name} ({inst.getOrient()}) has {len(away)} pins off its spine edge, for example {away[0]}"


check("every shard turns its pin edge to the spine", facing_problems())

spine = channels = None
if complete:
    spine = (max(shards[name].getBBox().yMax() for name in rows["south"]),
             min(shards[name].getBBox().yMin() for name in rows["north"]))
    channels = {(first, second): (shards[first].getBBox().xMax(), shards[second].getBBox().xMin())
                for row in rows.values() for first, second in zip(row, row[1:])}

channel_limit = 12.0


def channel_problems():
    if spine is None:
        yield "not every shard is there to measure"
        return
    print(f"      spine {um(spine[1] - spine[0]):.3f} um, channels "
          + ", ".join(f"{um(east - west):.3f}" for west, east in channels.values()) + " um")
    if spine[1] <= spine[0]:
        yield "no spine between the rows"
    for (first, second), (west, east) in channels.items():
        if um(east - west) > channel_limit:
            yield f"the channel between {first} and {second} is {um(east - west):.3f} um"


check(f"spine between the rows, channels at most {channel_limit:g} um", channel_problems())


def cell_problems():
    boxes = [(name, inst.getBBox()) for name, inst in shards.items()]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, shard in boxes:
            if overlap(box, shard):
                yield f"{inst.getName()} lies on {name}"


check("no top cell on a shard", cell_problems())


# PINS BY INTERFACE
# Each entry gives the edge and the stretch of it that the interface may use.
interfaces = {
    "key": (["key_valid", "key_ready", "key_data"], "west", "spine"),
    "result": (["res_valid", "res_ready", "res_action", "res_src"], "east", "spine"),
    "wildcard": (["wc_valid", "wc_ready", "wc_hit", "wc_action"], "north", ("u_shard2", "u_shard3")),
    "AHB": (["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata",
             "hready", "hreadyout", "hresp", "hrdata"], "south", ("u_shard5", "u_shard6")),
    "scan and test": (["scan_en", "test_mode", "scan_in", "scan_out"], "south", ("u_shard5", "u_shard6")),
    "clocks and resets": (["clk", "rst_n", "hclk", "hresetn"], "south", "centre"),
}
centre_tolerance = 1.0


def on_edge(box, edge):
    return {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
            "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[edge]


def in_stretch(box, stretch):
    if stretch == "spine":
        return spine[0] <= box.yMin() and box.yMax() <= spine[1], \
            f"y {um(spine[0]):.3f} to {um(spine[1]):.3f}"
    if stretch == "centre":
        middle = (die.xMin() + die.xMax()) / 2
        return abs((box.xMin() + box.xMax()) / 2 - middle) <= centre_tolerance * micron, \
            f"{centre_tolerance:g} um of x {um(middle):.3f}"
    west, east = channels[stretch]
    return west <= box.xMin() and box.xMax() <= east, f"the channel between {stretch[0]} and {stretch[1]}"


def pin_problems(ports, edge, stretch):
    if spine is None:
        yield "not every shard is there to measure"
        return
    for bterm in ports:
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            yield f"{name} has no pin"
        for pin in pins:
            if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                yield f"{name} is not placed"
            for box in pin.getBoxes():
                inside, where = in_stretch(box, stretch)
                if not on_edge(box, edge):
                    yield f"{name} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) is not on the {edge} edge"
                elif not inside:
                    yield f"{name} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) is outside {where}"


signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
grouped = set()
for interface, (names, edge, stretch) in interfaces.items():
    ports = [bterm for bterm in signals if re.sub(r"\[\d+\]$", "", bterm.getName()) in names]
    grouped.update(bterm.getName() for bterm in ports)
    label = {"spine": "at the spine", "centre": "at its centre"}.get(stretch)
    label = label or f"between {stretch[0]} and {stretch[1]}"
    check(f"{interface} pins on the {edge} edge {label} ({len(ports)} pins)",
          pin_problems(ports, edge, stretch) if ports else ["no such ports"])
check("every signal port in an interface",
      (f"{bterm.getName()} belongs to no interface" for bterm in signals if bterm.getName() not in grouped))


# ROUTING LAYERS
signal_layer = tech.findLayer(limits["routing"]["top_layer"])
supply_layer = tech.findLayer(limits["routing"]["top_supply_layer"])


def shape_layer(shape):
    if not shape.isVia():
        return shape.getTechLayer()
    via = shape.getTechVia() or shape.getBlockVia()
    return via.getTopLayer()


def layer_problems():
    if tech.findLayer(settings["TOP_ROUTING_LAYER"]).getRoutingLevel() > signal_layer.getRoutingLevel():
        yield f"TOP_ROUTING_LAYER is {settings['TOP_ROUTING_LAYER']}, above {signal_layer.getName()}"

    # Pins
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        highest = supply_layer if supply else signal_layer
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > highest.getRoutingLevel():
                    yield f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, above {highest.getName()}"
                    break

    # Wires and straps
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        highest = supply_layer if supply else signal_layer
        layers = {shape_layer(shape) for swire in net.getSWires() for shape in swire.getWires()}
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layers.add(decoder.getLayer())
        for layer in layers:
            if layer is not None and layer.getRoutingLevel() > highest.getRoutingLevel():
                yield f"net {net.getName()} has a wire on {layer.getName()}, above {highest.getName()}"


check(f"signals up to {signal_layer.getName()}, supplies up to {supply_layer.getName()}", layer_problems())


# SCAN
buffers = {"BUF": "A", "HB": "A", "INV": "A"}
clock_cells = {**buffers, "ICG": "CLK"}


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Walks back from a net through the given cells to the first other driver or input port,
# and counts the inverters on the way.
def trace(net, through):
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], inversions
        driver = driver_of(net)
        if driver is None:
            return None, inversions
        master = driver.getInst().getMaster().getName()
        pin = next((pin for prefix, pin in through.items() if master.startswith(prefix)), None)
        if pin is None:
            return driver, inversions
        inversions += master.startswith("INV")
        net = driver.getInst().findITerm(pin).getNet()
    return None, inversions


def describe(source):
    if isinstance(source, odb.dbBTerm):
        return f"port {source.getName()}"
    if isinstance(source, odb.dbITerm):
        return f"{source.getInst().getName()}/{source.getMTerm().getName()}"
    return "nothing"


cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
flops = [inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF", "ASYNC_DFF"))]
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]


def scan_enable_problems():
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    if plain:
        yield f"{len(plain)} flops are not scan flops, for example {plain[0]}"
    enables = [inst.findITerm("SE") for inst in cells if inst.findITerm("SE") is not None]
    enables += [inst.findITerm("scan_en") for inst in shards.values()]
    for iterm in enables:
        source, inversions = trace(iterm.getNet(), buffers)
        if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en" or inversions % 2:
            yield f"{describe(iterm)} comes from {describe(source)}" + (" inverted" if inversions % 2 else "")
    print(f"      {len(scan_flops)} scan flops, {len(enables)} scan enables traced")


check("every top flop a scan flop, every SE on scan_en", scan_enable_problems())

clock_of = {}


def clock_problems():
    for inst in scan_flops:
        source, _ = trace(inst.findITerm("CLK").getNet(), clock_cells)
        clock_of[inst.getName()] = source.getName() if isinstance(source, odb.dbBTerm) else None
        if clock_of[inst.getName()] not in ("clk", "hclk"):
            yield f"{inst.getName()} is clocked from {describe(source)}"
    for name, inst in sorted(shards.items()):
        source, _ = trace(inst.findITerm("clk").getNet(), clock_cells)
        if not isinstance(source, odb.dbBTerm) or source.getName() != "clk":
            yield f"{name}/clk is clocked from {describe(source)}"
    counts = {clock: sum(1 for found in clock_of.values() if found == clock) for clock in ("clk", "hclk")}
    print(f"      top flops by clock {counts}")


check("every flop and shard clocked from clk or hclk", clock_problems())

# Chains 0 to 7 run through one shard chain in each shard of a row. The others hold the
# top's own flops, one clock a chain.
chain_clock = {int(port): clock for entry in settings["SCAN_CHAINS"].split()
               for clock, ports in [entry.split(":")] for port in ports.split(",")}
shard_chains = {port: [(f"u_shard{4 * (port // 4) + column}", port % 4) for column in range(4)]
                for port in range(8)}
not_last = settings.get("SCAN_NOT_LAST", "").split()
# With a tail cell, each shard chain ends in one such flop by its port, on the tail clock.
tail_cell = settings.get("SCAN_TAIL_CELL", "")
tail_clock = settings.get("SCAN_TAIL_CLOCK", "")


def walk(port, seen):
    links = []
    source, _ = trace(block.findBTerm(f"scan_out[{port}]").getNet(), buffers)
    while isinstance(source, odb.dbITerm):
        inst, pin = source.getInst(), source.getMTerm().getName()
        shard_pin = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if (inst.getName(), pin) in seen:
            return links, f"reaches {inst.getName()}/{pin} a second time"
        seen.add((inst.getName(), pin))
        if inst.getMaster().getName().startswith("SDFH") and pin == "QN":
            links.append(inst)
            source, _ = trace(inst.findITerm("SI").getNet(), buffers)
        elif inst.getMaster().isBlock() and shard_pin:
            links.append((inst.getName(), int(shard_pin.group(1))))
            source, _ = trace(inst.findITerm(f"scan_in[{shard_pin.group(1)}]").getNet(), buffers)
        else:
            return links, f"runs into {inst.getName()}/{pin}"
    if not isinstance(source, odb.dbBTerm) or source.getName() != f"scan_in[{port}]":
        return links, f"starts at {describe(source)}, not at scan_in[{port}]"
    return links[::-1], None


def chain_problems():
    wanted = sorted(set(shard_chains) | set(chain_clock))
    ports = {bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_(in|out)\[\d+\]", bterm.getName())}
    expected = {f"scan_{direction}[{port}]" for direction in ("in", "out") for port in wanted}
    for name in sorted(ports ^ expected):
        yield f"{name} is {'missing' if name in expected else 'on no chain'}"
    seen = set()
    lengths = {}
    for port in wanted:
        if not {f"scan_in[{port}]", f"scan_out[{port}]"} <= ports:
            continue
        links, problem = walk(port, seen)
        lengths[port] = len(links)
        if problem:
            yield f"chain {port} {problem}"
            continue
        if port in shard_chains:
            tails = links[len(shard_chains[port]):]
            tails_wanted = 1 if tail_cell else 0
            tails_right = all(isinstance(link, odb.dbInst) and link.getMaster().getName() == tail_cell
                              and clock_of.get(link.getName()) == tail_clock for link in tails)
            if links[:len(shard_chains[port])] != shard_chains[port] or len(tails) != tails_wanted \
                    or not tails_right:
                names = [link if isinstance(link, tuple) else link.getName() for link in links[:6]]
                yield f"chain {port} runs through {names}, not {shard_chains[port]} and {tails_wanted} {tail_cell or 'tail'} flop"
            continue
        flops_on_chain = [link for link in links if isinstance(link, odb.dbInst)]
        if len(flops_on_chain) != len(links) or not links:
            yield f"chain {port} holds {len(links) - len(flops_on_chain)} shards and {len(flops_on_chain)} flops"
            continue
        strays = [inst.getName() for inst in links if clock_of.get(inst.getName()) != chain_clock[port]]
        if strays:
            yield f"chain {port} ({chain_clock[port]}) holds {len(strays)} flops of another clock, for example {strays[0]}"
        last = links[-1].getName()
        if any(fnmatch.fnmatch(last, pattern) for pattern in not_last):
            yield f"chain {port} ends on {last}"
    print(f"      chain lengths {lengths}")
    missing = [inst.getName() for inst in scan_flops if (inst.getName(), "QN") not in seen]
    if missing:
        yield f"{len(missing)} scan flops are on no chain, for example {missing[0]}"


check("chains from scan_in to scan_out, one clock each, none ending on a first stage", chain_problems())

print(f"check_floorplan_top: {len(failures)} of the checks failed" if failures
      else "check_floorplan_top: all checks passed")
sys.exit(1 if failures else 0)
