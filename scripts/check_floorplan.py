import fnmatch
import re
import sys
import tomllib

import odb

database, settings_file = sys.argv[1:3]

# SETTINGS
settings = {}
with open(settings_file) as file:
    text = file.read().replace("\\\n", " ")
for line in text.splitlines():
    match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
level = settings["TOP"]
with open(f"signoff/{level}.limits.toml", "rb") as file:
    limits = tomllib.load(file)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()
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


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
core = block.getCoreArea()
die = block.getDieArea()


# OUTLINE AND UTILIZATION
def outline_problems():
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = [float(value) for value in settings[name].split()]
        found = [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]
        if any(abs(a - b) > 0.3 for a, b in zip(wanted, found)):
            yield f"{name} is {found}, the settings say {wanted}"


check("outline as set", outline_problems())

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * area / (core.dx() * core.dy())
target = float(settings["UTILIZATION"])
tolerance = float(settings["UTILIZATION_TOLERANCE"])
print(f"      utilization {utilization:.1f}% of a {um(core.dx()):.3f} x {um(core.dy()):.3f} um core")
check(f"utilization within {tolerance:g} points of {target:g}%",
      [f"{utilization:.1f}%"] if abs(utilization - target) > tolerance else [])


# MACROS
def macro_problems():
    grid = tech.getManufacturingGrid()
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            yield f"{name} is {inst.getPlacementStatus()}, not fixed"
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            yield f"{name} leaves the core"
        if box.xMin() % grid or box.yMin() % grid:
            yield f"{name} is off the manufacturing grid"
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                yield f"{first.getName()} overlaps {second.getName()}"


check("macros placed, fixed, on grid, apart", macro_problems())

halo = round(float(settings["MACRO_HALO"]) * micron)


def keepout_problems():
    zones = [(inst, inst.getBBox()) for inst in macros]
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for inst, box in zones:
        covered = any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo
                      and b.xMax() >= box.xMax() + halo and b.yMax() >= box.yMax() + halo
                      for b in blockages)
        if not covered:
            yield f"{inst.getName()} has no placement blockage over its {um(halo):g} um halo"
    for cell in cells:
        cell_box = cell.getBBox()
        for inst, box in zones:
            if (cell_box.xMin() < box.xMax() + halo and box.xMin() - halo < cell_box.xMax()
                    and cell_box.yMin() < box.yMax() + halo and box.yMin() - halo < cell_box.yMax()):
                yield f"{cell.getName()} lies in the keep-out of {inst.getName()}"


check(f"keep-outs of {um(halo):g} um around macros", keepout_problems())


# SRAM PLAN
# Each way has a column (slot 0 key over the action memory) at its outer edge and its slot 1
# key back to back with the other way's in the middle. The pins of a pair face the way's
# channel and every address pin faces the spine (south).
def pin_side(inst, names):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    flips = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
    if inst.getOrient() not in flips:
        return None
    flip_x, flip_y = flips[inst.getOrient()]
    xs, ys = [], []
    for mterm in master.getMTerms():
        if not any(fnmatch.fnmatch(mterm.getName(), name) for name in names):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append(flip_x * ((shape.xMin() + shape.xMax()) / 2 - width / 2))
                ys.append(flip_y * ((shape.yMin() + shape.yMax()) / 2 - height / 2))
    return sum(xs) / len(xs), sum(ys) / len(ys)


def sram_problems():
    plan = {
        (0, "key0"): ("east", "west edge"), (0, "action"): ("east", "west edge"),
        (0, "key1"): ("west", "middle"), (1, "key1"): ("east", "middle"),
        (1, "key0"): ("west", "east edge"), (1, "action"): ("west", "east edge"),
    }
    found = {}
    for inst in macros:
        name = inst.getName().replace("\\", "")
        way = re.search(r"g_way\[(\d)\]", name)
        key = re.search(r"g_key\[(\d)\]", name)
        role = "action" if inst.getMaster().getName() == "fakeram_256x64" else f"key{key.group(1) if key else '?'}"
        found[(int(way.group(1)) if way else -1, role)] = inst
    if set(found) != set(plan):
        yield f"SRAMs found {sorted(found)}"
        return
    middle = (core.xMin() + core.xMax()) / 2
    for (way, role), (facing, place) in plan.items():
        inst = found[(way, role)]
        box = inst.getBBox()
        if pin_side(inst, ["addr_in*"]) is None:
            yield f"way {way} {role} is turned ({inst.getOrient()})"
            continue
        x, _ = pin_side(inst, ["rd_out*", "wd_in*"])
        _, address = pin_side(inst, ["addr_in*"])
        if (x > 0) != (facing == "east"):
            yield f"way {way} {role} ({inst.getOrient()}) has its pins facing {'east' if x > 0 else 'west'}, not {facing}"
        if address > 0:
            yield f"way {way} {role} ({inst.getOrient()}) has its address pins away from the spine"
        edge = {"west edge": abs(box.xMin() - core.xMin()), "east edge": abs(box.xMax() - core.xMax()),
                "middle": min(abs(box.xMin() - middle), abs(box.xMax() - middle))}[place]
        if edge > 0.6 * micron:
            yield f"way {way} {role} is {um(edge):.2f} um from the {place}"
    for way in (0, 1):
        key, action = found[(way, "key0")].getBBox(), found[(way, "action")].getBBox()
        if core.yMax() - key.yMax() > 0.3 * micron or found[(way, "key1")].getBBox().yMax() < key.yMax() - 0.3 * micron:
            yield f"way {way} keys are not against the north edge"
        if abs(key.yMin() - halo - action.yMax()) > 0.3 * micron or action.xMin() != key.xMin():
            yield f"way {way} action memory is not stacked one halo under its slot 0 key"


if level == "flc_shard":
    check("SRAM columns, orientation and pin faces", sram_problems())


# PINS
def pin_problems():
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = layer_number(limits["routing"]["top_supply_layer"])
    clock = None
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        pins = bterm.getBPins()
        if not pins:
            yield f"{name} has no pin"
            continue
        for pin in pins:
            if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                yield f"{name} is not placed"
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    if layer_number(layer) > supply_layer:
                        yield f"{name} is on {layer}, above {limits['routing']['top_supply_layer']}"
                    continue
                if layer != "M5":
                    yield f"{name} is on {layer}, not M5"
                if box.yMin() != die.yMin():
                    yield f"{name} is not on the south edge"
                if layer_number(layer) > top_layer:
                    yield f"{name} is above {limits['routing']['top_layer']}"
                if name == "clk":
                    clock = (box.xMin() + box.xMax()) / 2
    if clock is None:
        yield "clk has no pin"
    elif abs(clock - (die.xMin() + die.xMax()) / 2) > 1.0 * micron:
        yield f"clk is at {um(clock):.2f} um, not at the centre of the south edge"


if level == "flc_shard":
    check("every signal pin on M5 on the south edge, clk at its centre", pin_problems())


# ROUTING LAYERS
def layer_problems():
    allowed = limits["routing"]["top_layer"]
    if layer_number(settings["TOP_ROUTING_LAYER"]) > layer_number(allowed):
        yield f"TOP_ROUTING_LAYER is {settings['TOP_ROUTING_LAYER']}, above {allowed}"
    supply = layer_number(limits["routing"]["top_supply_layer"])
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    if layer is not None and layer_number(layer.getName()) > supply:
                        yield f"{net.getName()} has a strap on {layer.getName()}"
                        break
        elif net.getWire() is not None:
            yield f"{net.getName()} is routed already, which this check does not read"


check(f"signals up to {limits['routing']['top_layer']}, supplies up to {limits['routing']['top_supply_layer']}",
      layer_problems())


# SCAN
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Walks back from a net through buffers and inverters, as repair left them.
def source_of(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms() and any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"][0]
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV", "HB")):
            return driver
        net = driver.getInst().findITerm("A").getNet()
    return None


def scan_problems():
    flops = [inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    if plain:
        yield f"{len(plain)} flops are not scan flops, for example {plain[0]}"
    for inst in flops:
        if inst.getMaster().getName().startswith("SDFH"):
            source = source_of(inst.findITerm("SE").getNet())
            if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en":
                yield f"{inst.getName()}/SE is not driven from scan_en"

    chains = [int(port) for entry in settings["SCAN_CHAINS"].split()
              for port in entry.split(":")[1].split(",")]
    lengths = {}
    seen = set()
    for port in chains:
        bterm = block.findBTerm(f"scan_out[{port}]")
        source = source_of(bterm.getNet()) if bterm else None
        length = 0
        while isinstance(source, odb.dbITerm):
            flop = source.getInst()
            if not flop.getMaster().getName().startswith("SDFH") or flop.getName() in seen:
                yield f"chain {port} runs into {flop.getName()}"
                break
            seen.add(flop.getName())
            length += 1
            source = source_of(flop.findITerm("SI").getNet())
        else:
            if not isinstance(source, odb.dbBTerm) or source.getName() != f"scan_in[{port}]":
                yield f"chain {port} does not start at scan_in[{port}]"
        lengths[port] = length
    print(f"      chain lengths {lengths}")
    missing = len(flops) - len(seen)
    if missing:
        yield f"{missing} scan flops are on no chain"
    if lengths and max(lengths.values()) - min(lengths.values()) > 0.05 * max(lengths.values()):
        yield f"chains differ by more than 5%: {lengths}"


check("scan flops swapped, SE on scan_en, chains stitched", scan_problems())

print(f"check_floorplan: {len(failures)} of the checks failed" if failures else "check_floorplan: all checks passed")
sys.exit(1 if failures else 0)
