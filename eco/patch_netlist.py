import fnmatch
import json
import os
import sys

import odb

SUPPLY = ("POWER", "GROUND")

# A counter's carry chain is copied cell by cell, one call a cell.
sys.setrecursionlimit(20000)


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


def is_tie(inst):
    return inst.getMaster().getName().startswith("TIE")


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def fail(message):
    raise SystemExit(f"patch_netlist: {message}")


class Patch:
    """The new synthesis copied into the released routed block, cone by cone."""

    def __init__(self, block, new_block, diff, log):
        self.block = block
        self.db = block.getDataBase()
        self.new_block = new_block
        self.diff = diff
        self.log = log
        self.micron = block.getDbUnitsPerMicron()
        self.matches = diff["matches"]
        self.removed = []
        self.added = []
        self.added_names = set()
        self.new_flops = []
        self.domains = {}
        self.copies = {}
        self.net_map = {}
        self.shared = 0
        self.ties = 0
        self.dead_nets = set()

    # LEAVES
    # A leaf of a new cone is found in the released block by its driver: a register by
    # name, a hardened block's pin, or an input port behind its input buffers.
    def leaf_net(self, new_net):
        bterms = new_net.getBTerms()
        if bterms and bterms[0].getIoType() == "INPUT":
            bterm = self.block.findBTerm(bterms[0].getName())
            if bterm is None or bterm.getNet() is None:
                fail(f"input {bterms[0].getName()} is not connected in the released block")
            net = bterm.getNet()
            for _ in range(8):
                loads = sinks(net)
                if len(loads) != 1 or len(net.getBTerms()) > 1:
                    break
                inst = loads[0].getInst()
                if not inst.getMaster().getName().startswith("BUF") or inst.getName() in self.added_names:
                    break
                net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
            return net
        source = driver(new_net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().isBlock() or is_flop(inst):
            released = self.block.findInst(inst.getName())
            if released is None:
                fail(f"{inst.getName()} drives a new cone but is not in the released block")
            pin = released.findITerm(source.getMTerm().getName())
            net = pin.getNet()
            if net is None:
                net = odb.dbNet_create(self.block, f"eco_{inst.getName()}_{source.getMTerm().getName()}")
                pin.connect(net)
            return net
        return None

    def sink_of(self, endpoint):
        if endpoint.startswith("port:"):
            return self.block.findBTerm(endpoint[5:])
        inst_name, pin = endpoint.rsplit("/", 1)
        inst = self.block.findInst(inst_name)
        if inst is None:
            fail(f"no {inst_name} in the released block")
        return inst.findITerm(pin)

    # REMOVAL
    # Each changed endpoint has let go of its old net. Cells whose outputs then drive
    # nothing are removed, repair and hold buffers included, back to the registers, ports
    # and blocks.
    def release(self, names):
        # Nets are kept by name, since a net may come up twice and be gone the second time.
        dead = list(names)
        while dead:
            net = self.block.findNet(dead.pop())
            if net is None or sinks(net) or net.getBTerms() or net.isSpecial():
                continue
            source = driver(net)
            if source is not None:
                inst = source.getInst()
                if inst.getMaster().isBlock() or is_flop(inst) or inst.getMaster().getName().startswith("ICG"):
                    continue
                outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
                if any(iterm.getNet() is not None and iterm.getNet() != net and
                       (sinks(iterm.getNet()) or iterm.getNet().getBTerms()) for iterm in outputs):
                    continue
                for iterm in signal_pins(inst):
                    upstream = iterm.getNet()
                    if upstream is not None and iterm.isInputSignal():
                        dead.append(upstream.getName())
                self.removed.append((inst.getName(), inst.getMaster().getName()))
                odb.dbInst_destroy(inst)
            self.dead_nets.add(net.getName())

    # The emptied nets are destroyed only once the incremental global route has ended.
    # Destroyed while it watched them, the router crashed in global_route -end_incremental
    # (signal 11 in updateDirtyRoutes).
    def destroy_dead_nets(self):
        for name in sorted(self.dead_nets):
            net = self.block.findNet(name)
            if net is not None and not net.getITerms() and not net.getBTerms():
                odb.dbNet_destroy(net)

    # COPY OF THE NEW CONES
    # A net is the released net that computes it (leaf or proved match), or the output of
    # a copied cell. A constant gets a tie cell at each of its loads, as placement gives
    # the released logic, since synthesis keeps one tie cell a value for the whole top.
    def released_net(self, new_net):
        name = new_net.getName()
        if name in self.net_map:
            return self.net_map[name]
        net = self.leaf_net(new_net)
        if net is None and name in self.matches:
            inst_name, pin = self.matches[name].rsplit("/", 1)
            inst = self.block.findInst(inst_name)
            if inst is not None and inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None:
                net = inst.findITerm(pin).getNet()
                self.shared += 1
        if net is None:
            source = driver(new_net)
            if source is None:
                fail(f"net {name} of the new synthesis has no driver")
            self.copy_cell(source.getInst())
            return self.net_map[name]
        self.net_map[name] = net
        return net

    def tie(self, new_inst):
        master = self.db.findMaster(new_inst.getMaster().getName())
        inst = odb.dbInst_create(self.block, master, f"eco_tie_{self.ties}")
        output = [iterm for iterm in signal_pins(inst) if iterm.isOutputSignal()][0]
        net = odb.dbNet_create(self.block, f"eco_tie_{self.ties}")
        output.connect(net)
        self.ties += 1
        self.added.append(inst)
        self.added_names.add(inst.getName())
        return net

    def input_net(self, new_net):
        source = driver(new_net)
        if source is not None and is_tie(source.getInst()):
            return self.tie(source.getInst())
        return self.released_net(new_net)

    def copy_cell(self, new_inst):
        if new_inst.getName() in self.copies:
            return
        master = self.db.findMaster(new_inst.getMaster().getName())
        if master is None:
            fail(f"no cell {new_inst.getMaster().getName()} in the released libraries")
        inst = odb.dbInst_create(self.block, master, "eco_" + new_inst.getName())
        if inst is None:
            fail(f"cannot create eco_{new_inst.getName()}, the name is taken")
        self.copies[new_inst.getName()] = inst
        self.added.append(inst)
        self.added_names.add(inst.getName())
        # Outputs first, so that a cone that loops back through another output of the same
        # cell finds its net. An output whose value the released logic already has is left
        # open, since its net has a driver of its own.
        for new_pin in signal_pins(new_inst):
            new_net = new_pin.getNet()
            if new_net is None or not new_pin.isOutputSignal():
                continue
            if new_net.getName() in self.net_map:
                continue
            net = odb.dbNet_create(self.block, "eco_" + new_net.getName())
            inst.findITerm(new_pin.getMTerm().getName()).connect(net)
            self.net_map[new_net.getName()] = net
        for new_pin in signal_pins(new_inst):
            new_net = new_pin.getNet()
            if new_net is None or new_pin.isOutputSignal():
                continue
            inst.findITerm(new_pin.getMTerm().getName()).connect(self.input_net(new_net))

    def create_flop(self, new_inst):
        name = new_inst.getMaster().getName()
        if not name.startswith("DFFHQN"):
            fail(f"{new_inst.getName()} is a {name}, which has no scan twin in this flow")
        master = self.db.findMaster(name.replace("DFFHQN", "SDFH"))
        if master is None:
            fail(f"no scan twin for {name}")
        inst = odb.dbInst_create(self.block, master, new_inst.getName())
        if inst is None:
            fail(f"cannot create {new_inst.getName()}, the name is taken")
        self.added.append(inst)
        self.added_names.add(inst.getName())
        self.new_flops.append(inst)
        return inst

    def connect(self, endpoints):
        old_nets = []
        for endpoint in endpoints:
            if endpoint.startswith("port:"):
                new_sink = self.new_block.findBTerm(endpoint[5:])
            else:
                inst_name, pin = endpoint.rsplit("/", 1)
                new_inst = self.new_block.findInst(inst_name)
                if new_inst is None:
                    fail(f"no {inst_name} in the new synthesis")
                new_sink = new_inst.findITerm(pin)
            sink = self.sink_of(endpoint)
            if sink is None:
                fail(f"no {endpoint} in the released block")
            if sink.getNet() is not None:
                old_nets.append(sink.getNet().getName())
                sink.disconnect()
            if new_sink.getNet() is not None:
                sink.connect(self.input_net(new_sink.getNet()))
        return old_nets

    def run(self):
        endpoints = self.diff["endpoints"]
        registers = self.diff["registers"]
        if registers["removed"] or endpoints["removed"]:
            fail(f"endpoints removed ({(endpoints['removed'] + registers['removed'])[0]} and others) need their "
                 "scan chains bridged, which this script does not do")
        if self.diff["clocks_changed"]:
            fail(f"the clock of {self.diff['clocks_changed'][0]} changed, which this script does not rewire")

        # New flops first, so that cones which read them find them by name.
        for name in registers["added"]:
            new_flop = self.new_block.findInst(name)
            domain = clock_port(new_flop.findITerm("CLK").getNet())
            if domain is None:
                fail(f"{name} is clocked through a gate, which this script does not place")
            self.domains[name] = domain
            self.create_flop(new_flop)

        # The new cones are built before the old ones go, so that shared logic stays.
        old_nets = self.connect(endpoints["changed"] + endpoints["added"])
        self.release(old_nets)
        self.log(f"{len(self.removed)} cells removed, {len(self.added)} added ({len(self.new_flops)} flops, "
                 f"{self.ties} ties), {self.shared} nets of the new cones taken from the released logic")


# PLACEMENT
# New cells go into the fill of the rows, nearest to a target, and never onto a released
# cell. Only the fill under a new cell is removed. A bin's cell area is held to a
# density limit, so that the patch does not pack a corner of the spine solid, and its
# signal pins to a pin density limit (pins per square micron), because the small cells of
# the read mux filled bins by the AHB slave to 571 pins under the area limit alone, more
# than any bin of the released top (505), and the detailed route then kept thousands of
# M2 shorts.
class Rows:
    def __init__(self, block, density, bin_size, pin_density=None):
        self.block = block
        self.density = density
        self.bin = bin_size
        micron = block.getDbUnitsPerMicron()
        self.pin_limit = None if pin_density is None else pin_density * (bin_size / micron) ** 2
        self.pins = {}
        self.taken = {}
        self.used = {}
        self.rows = {}
        self.fill = {}
        self.removed = []
        for row in block.getRows():
            x, y = row.getOrigin()
            site = row.getSite()
            self.rows.setdefault(y, (row.getOrient(), site.getWidth(), site.getHeight()))
        for inst in block.getInsts():
            if is_fill(inst):
                x, y = inst.getLocation()
                self.fill.setdefault(y, []).append(inst)
            elif not inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE":
                self.add_cell(inst)
        self.gaps = {}
        for y, insts in self.fill.items():
            insts.sort(key=lambda inst: inst.getLocation()[0])
            runs = []
            for inst in insts:
                box = inst.getBBox()
                if runs and runs[-1][1] == box.xMin():
                    runs[-1][1] = box.xMax()
                else:
                    runs.append([box.xMin(), box.xMax()])
            self.gaps[y] = runs
        if not self.gaps:
            fail("the released block has no fill, so there is no free site to place into")
        self.row_ys = sorted(self.gaps)

    def bins(self, x0, y0, x1, y1):
        for bx in range(int(x0 // self.bin), int((x1 - 1) // self.bin) + 1):
            for by in range(int(y0 // self.bin), int((y1 - 1) // self.bin) + 1):
                width = min(x1, (bx + 1) * self.bin) - max(x0, bx * self.bin)
                height = min(y1, (by + 1) * self.bin) - max(y0, by * self.bin)
                yield (bx, by), width * height

    def add_area(self, box):
        for key, area in self.bins(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            self.used[key] = self.used.get(key, 0) + area

    def add_cell(self, inst):
        box = inst.getBBox()
        self.add_area(box)
        x, y = center(inst)
        key = (int(x // self.bin), int(y // self.bin))
        count = len(signal_pins(inst))
        self.pins[key] = self.pins.get(key, 0) + count
        self.taken[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), key, count)

    # A cell that is placed again or removed (after repair) gives back its area and pins.
    def remove_cell(self, name):
        if name not in self.taken:
            return
        x0, y0, x1, y1, key, count = self.taken.pop(name)
        for bin_key, area in self.bins(x0, y0, x1, y1):
            self.used[bin_key] -= area
        self.pins[key] -= count

    def fits(self, x, y, width, height, pins=0):
        if self.pin_limit is not None:
            key = (int((x + width / 2) // self.bin), int((y + height / 2) // self.bin))
            if self.pins.get(key, 0) + pins > self.pin_limit:
                return False
        return all(self.used.get(key, 0) + area <= self.density * self.bin * self.bin
                   for key, area in self.bins(x, y, x + width, y + height))

    def place(self, inst, target, reach):
        master = inst.getMaster()
        width, height = master.getWidth(), master.getHeight()
        pins = len(signal_pins(inst))
        best = None
        # Rows nearest the target first. A row further away than the best cost so far
        # cannot do better.
        nearest = sorted((row_y for row_y in self.row_ys if abs(row_y + height / 2 - target[1]) <= reach),
                         key=lambda row_y: abs(row_y + height / 2 - target[1]))
        for y in nearest:
            orient, site_width, site_height = self.rows[y]
            rise = abs(y + site_height / 2 - target[1])
            if best is not None and rise >= best[0]:
                break
            for gap_start, gap_end in self.gaps[y]:
                x0 = gap_start + site_width
                x1 = gap_end - site_width
                if x1 - x0 < width or x1 < target[0] - reach or x0 > target[0] + reach:
                    continue
                x = min(max(target[0] - width / 2, x0), x1 - width)
                x = x0 + round((x - x0) / site_width) * site_width
                if x + width > x1:
                    x -= site_width
                if x < x0:
                    continue
                cost = abs(x + width / 2 - target[0]) + rise
                if (best is None or cost < best[0]) and self.fits(x, y, width, height, pins):
                    best = (cost, x, y, orient)
        if best is None:
            return False
        _, x, y, orient = best
        inst.setOrient(orient)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        self.take(y, int(x), int(x + width), self.rows[y][1])
        self.add_cell(inst)
        return True

    def take(self, y, x0, x1, padding):
        # The gap keeps a site free on either side of the cell for the router's pin
        # access, but only the fill under the cell itself goes.
        runs = []
        for start, end in self.gaps[y]:
            if end <= x0 - padding or start >= x1 + padding:
                runs.append([start, end])
                continue
            if start < x0 - padding:
                runs.append([start, x0 - padding])
            if end > x1 + padding:
                runs.append([x1 + padding, end])
        self.gaps[y] = runs
        for inst in list(self.fill[y]):
            box = inst.getBBox()
            if box.xMax() > x0 and box.xMin() < x1:
                self.fill[y].remove(inst)
                self.removed.append((inst.getName(), inst.getMaster().getName()))
                odb.dbInst_destroy(inst)


def anchors(block, patterns, flops):
    places = {}
    centroids = {}
    new_names = {flop.getName() for flop in flops}
    for flop in flops:
        for pattern, prefix in patterns:
            if fnmatch.fnmatchcase(flop.getName(), pattern):
                if prefix not in centroids:
                    points = [center(inst) for inst in block.getInsts()
                              if inst.getName().startswith(prefix) and not is_fill(inst)
                              and inst.getName() not in new_names and inst.getPlacementStatus() != "NONE"]
                    if not points:
                        fail(f"no cell named {prefix}* to place by")
                    centroids[prefix] = (sum(x for x, _ in points) / len(points),
                                         sum(y for _, y in points) / len(points))
                places[flop.getName()] = centroids[prefix]
                break
        else:
            fail(f"no placement group for {flop.getName()}")
    return places, centroids


def targets(patch, flop_places):
    """Centroid of every new cell's connected pins, with released cells and placed
    new flops fixed, found by repeated averaging."""
    added = [inst for inst in patch.added if not is_flop(inst)]
    places = {inst.getName(): flop_places.get(inst.getName()) for inst in patch.added}
    fixed_of = {}
    neighbours = {}
    for inst in added:
        fixed = []
        moving = []
        for iterm in signal_pins(inst):
            net = iterm.getNet()
            if net is None or len(net.getITerms()) > 40:
                continue
            for other in net.getITerms():
                peer = other.getInst()
                if peer.getName() == inst.getName():
                    continue
                if peer.getName() in places and places[peer.getName()] is None:
                    moving.append(peer.getName())
                elif peer.getName() in places:
                    fixed.append(places[peer.getName()])
                elif peer.getPlacementStatus() != "NONE" and not peer.getMaster().isBlock():
                    fixed.append(center(peer))
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                fixed.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        fixed_of[inst.getName()] = fixed
        neighbours[inst.getName()] = moving
    start = list(flop_places.values())
    middle = (sum(x for x, _ in start) / len(start), sum(y for _, y in start) / len(start))
    for inst in added:
        fixed = fixed_of[inst.getName()]
        places[inst.getName()] = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed)) \
            if fixed else middle
    for _ in range(30):
        for inst in added:
            points = fixed_of[inst.getName()] + [places[name] for name in neighbours[inst.getName()]]
            if points:
                places[inst.getName()] = (sum(x for x, _ in points) / len(points),
                                          sum(y for _, y in points) / len(points))
    return places


# CLOCK, SCAN ENABLE AND CHAINS
def clock_port(net):
    """Port behind a clock net, or None behind a clock gate."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not inst.getMaster().getName().startswith(("BUF", "INV", "CKINV", "HB")):
            return None
        net = inst.findITerm("A").getNet()
    return None


def leaf_nets(block, flops):
    """Ungated leaf clock nets by port, with the centroid and count of their sinks."""
    leaves = {}
    seen = set()
    new_names = {flop.getName() for flop in flops}
    for inst in block.getInsts():
        if not is_flop(inst) or inst.getName() in new_names:
            continue
        net = inst.findITerm("CLK").getNet()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        port = clock_port(net)
        if port is None:
            continue
        points = [center(iterm.getInst()) for iterm in sinks(net)]
        leaves.setdefault(port, []).append([net, (sum(x for x, _ in points) / len(points),
                                                  sum(y for _, y in points) / len(points)), len(points), 0])
    return leaves


def choose(candidates, point, limit_added, limit_total):
    """The nearest candidate net that takes one more load within both limits."""
    best = None
    for candidate in candidates:
        net, place, count, added = candidate
        if added + 1 > limit_added or count + added + 1 > limit_total:
            continue
        cost = distance(place, point)
        if best is None or cost < best[0]:
            best = (cost, candidate)
    if best is None:
        fail("every candidate net has taken its share of new loads")
    best[1][3] += 1
    return best[1][0], best[1][1]


def next_scan_pin(net):
    """The one SI pin that a flop output reaches through buffers (hold buffers on the
    shift path), or None at the chain's end."""
    seen = set()
    front = [net]
    for _ in range(16):
        found = [iterm for current in front for iterm in current.getITerms() if iterm.getMTerm().getName() == "SI"]
        if len(found) > 1:
            fail(f"{net.getName()} reaches {len(found)} scan inputs")
        if found:
            return found[0]
        after = []
        for current in front:
            for iterm in sinks(current):
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith(("BUF", "HB")) and inst.getName() not in seen:
                    seen.add(inst.getName())
                    after += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
        front = after
    return None


def chains(block, ports):
    """Flops of each named top chain, in order from its scan_in port."""
    order = {}
    for port in ports:
        bterm = block.findBTerm(f"scan_in[{port}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"scan_in[{port}] is not connected")
        flops = []
        scan_in = next_scan_pin(bterm.getNet())
        while scan_in is not None:
            flop = scan_in.getInst()
            if not is_flop(flop) or len(flops) > 100000:
                fail(f"chain {port} runs into {flop.getName()}/{scan_in.getMTerm().getName()}")
            flops.append(flop)
            scan_in = next_scan_pin(flop.findITerm("QN").getNet())
        if not flops:
            fail(f"chain {port} holds no flop")
        order[port] = flops
    return order


def stitch(block, patch, chain_ports, log):
    """Each new flop enters the chain of its clock just ahead of the nearest chained
    flop on its own leaf clock net, or of the nearest one if the leaf has none. Returns,
    by chain, the new flops and the flop that each went in ahead of."""
    # On a shared leaf the shift path into the chained flop sees no skew, and the path
    # into the new flop keeps the hold buffers that the chained flop had.
    order = chains(block, [port for ports in chain_ports.values() for port in ports])
    by_domain = {}
    lengths = {}
    for domain, ports in chain_ports.items():
        by_domain[domain] = [flop for port in ports for flop in order[port]]
        for port in ports:
            lengths[port] = len(order[port])
    chain_of = {flop.getName(): port for port, flops in order.items() for flop in flops}
    inserted = {}
    for flop in patch.new_flops:
        domain = patch.domains[flop.getName()]
        if domain not in by_domain:
            fail(f"{flop.getName()} is clocked from {domain}, which has no chain")
        point = center(flop)
        clock = flop.findITerm("CLK").getNet()
        same_leaf = [other for other in by_domain[domain] if other.findITerm("CLK").getNet() == clock]
        neighbour = min(same_leaf or by_domain[domain], key=lambda other: distance(center(other), point))
        scan_in = neighbour.findITerm("SI")
        net = scan_in.getNet()
        flop.findITerm("SI").connect(net)
        output = flop.findITerm("QN").getNet()
        if output is None:
            output = odb.dbNet_create(block, "eco_" + flop.getName() + "_QN")
            flop.findITerm("QN").connect(output)
        scan_in.disconnect()
        scan_in.connect(output)
        chain = chain_of[neighbour.getName()]
        inserted.setdefault(chain, []).append([flop.getName(), neighbour.getName()])
    changes = {}
    for port in sorted(lengths):
        added = inserted.get(port, [])
        changes[port] = {"before": lengths[port], "after": lengths[port] + len(added), "inserted": added}
        log(f"chain {port}: {lengths[port]} flops before the patch, {len(added)} new")
    return changes


def enable_nets(block, port, flops):
    """Nets of the scan enable network that drive flops, with the centroid of those flops."""
    nets = []
    new_names = {flop.getName() for flop in flops}
    for net in block.getNets():
        loads = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.getMTerm().getName() == "SE" and is_flop(iterm.getInst())
                 and iterm.getInst().getName() not in new_names]
        if not loads:
            continue
        points = [center(inst) for inst in loads]
        nets.append([net, (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)),
                     len(sinks(net)), 0])
    if not nets:
        fail(f"no net of {port} drives a flop")
    return nets


# Cells that repair added or resized go into the fill nearest to where repair left them,
# and detailed placement legalises them with every other cell locked.
def place_again(block, rows, insts, reach, tcl):
    wanted = {inst.getName(): center(inst) for inst in insts}
    for inst in insts:
        inst.setPlacementStatus("NONE")
    for inst in insts:
        if not rows.place(inst, wanted[inst.getName()], reach):
            fail(f"no room for {inst.getName()} within the reach after repair")
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in wanted and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")


# TIMING OF THE NEW CONES
# Repair runs on placement estimates with every released cell, and every net without a pin
# on a new cell, held: only the patch's own cells change size and only its own nets get
# buffers. A cell that repair added or resized then goes back into the fill nearest to
# where repair left it, as the patch's cells did, and detailed placement legalises it with
# every other cell locked.
def repair_new_cones(session, block, patch, rows, reach, log):
    tcl = session.tcl
    tcl("estimate_parasitics -placement")
    tcl("set ::clock_tree_built 1")
    tcl("read_constraints")
    tcl(f"set_dont_use {{{os.environ['DONT_USE']}}}")
    # The endpoints judged are the new flops and every flop whose data a new cell drives.
    endpoints = set()
    for inst in block.getInsts():
        if is_flop(inst):
            data = inst.findITerm("D")
            net = data.getNet() if data is not None else None
            source = driver(net) if net is not None else None
            if inst.getName() in patch.added_names or (source is not None and source.getInst().getName() in patch.added_names):
                endpoints.add(inst.getName() + "/D")
    tcl("set ::eco_cone_pins [get_pins {" + " ".join(sorted(endpoints)) + "}]")
    if int(tcl("llength $::eco_cone_pins")) != len(endpoints):
        fail(f"{len(endpoints)} endpoints of the new cones, of which timing found {tcl('llength $::eco_cone_pins')}")

    def slacks():
        figures = {}
        for corner, kind in (("slow", "max"), ("fast", "min")):
            ends = tcl(f"find_timing_paths -to $::eco_cone_pins -path_delay {kind} -corner {corner} -group_path_count 1")
            values = [float(tcl(f"get_property {end} slack")) for end in ends.split()]
            figures[f"{corner} {'setup' if kind == 'max' else 'hold'}"] = round(min(values), 1) if values else None
        return figures

    masters = {inst.getName(): inst.getMaster().getName() for inst in patch.added}
    released = {inst.getName() for inst in block.getInsts() if inst.getName() not in patch.added_names}
    record = {"endpoints": len(endpoints), "before": slacks(), "rounds": []}
    log(f"new cones on placement estimates before repair: {record['before']} ps at {len(endpoints)} endpoints")
    # Released paths read worse on placement estimates than on their routed wires (some
    # hundreds of endpoints missed setup by up to 165 ps in a trial), and repair would spend
    # itself on them: for the repair alone, every endpoint outside the new cones is a
    # false path. The exception is taken away again before routing.
    tcl("set ::eco_cone {}; foreach pin $::eco_cone_pins { dict set ::eco_cone [get_full_name $pin] 1 }")
    tcl("set ::eco_other {}; foreach pin [sta::endpoints] { if {![dict exists $::eco_cone [get_full_name $pin]]} { lappend ::eco_other $pin } }")
    log(f"repair judges {len(endpoints)} endpoints and holds {tcl('llength $::eco_other')} others as false paths")

    # Placing the repaired cells again can undo some of the repair, so it runs in rounds
    # until the new cones meet setup on the estimates, at most three.
    rounds = int(os.environ.get("ECO_REPAIR_ROUNDS", "3"))
    for round_number in range(1, rounds + 1):
        held = []
        for inst in block.getInsts():
            if inst.getName() not in patch.added_names and not inst.isDoNotTouch():
                inst.setDoNotTouch(True)
                held.append(inst)
        for net in block.getNets():
            if net.isSpecial() or net.isDoNotTouch():
                continue
            if not any(iterm.getInst().getName() in patch.added_names for iterm in net.getITerms()):
                net.setDoNotTouch(True)
                held.append(net)
        round_masters = {inst.getName(): inst.getMaster().getName() for inst in patch.added}
        tcl("set_false_path -to $::eco_other")
        tcl("repair_design")
        tcl(f"repair_timing -setup -setup_margin {os.environ['ECO_PLACE_SETUP_MARGIN']}")
        tcl(f"repair_timing -hold -hold_margin {os.environ['HOLD_MARGIN']}")
        tcl("unset_path_exceptions -to $::eco_other")
        for item in held:
            item.setDoNotTouch(False)

        # The patch's cells as repair left them.
        patch.added = [inst for inst in block.getInsts()
                       if inst.getName() not in released and not is_fill(inst)]
        patch.added_names = {inst.getName() for inst in patch.added}
        resized = [inst for inst in patch.added
                   if inst.getName() in round_masters and inst.getMaster().getName() != round_masters[inst.getName()]]
        buffers = [inst for inst in patch.added if inst.getName() not in round_masters]
        for name in round_masters:
            if name not in patch.added_names:
                rows.remove_cell(name)
        for inst in resized:
            rows.remove_cell(inst.getName())
        place_again(block, rows, resized + buffers, reach, tcl)
        tcl("estimate_parasitics -placement")
        after = slacks()
        record["rounds"].append({"resized": len(resized), "buffers": len(buffers), "after": after})
        log(f"repair round {round_number}: {len(resized)} cells resized, {len(buffers)} added, then {after} ps")
        if after["slow setup"] is None or after["slow setup"] >= 0:
            break

    resized = [inst for inst in patch.added if inst.getName() in masters and inst.getMaster().getName() != masters[inst.getName()]]
    buffers = [inst for inst in patch.added if inst.getName() not in masters]
    gone = [name for name in masters if name not in patch.added_names]
    record.update({
        "after": after,
        "resized": len(resized),
        "buffers_added": [[inst.getName(), inst.getMaster().getName()] for inst in buffers],
        "removed": gone,
    })
    log(f"repair resized {len(resized)} new cells, added {len(buffers)} buffers and removed {len(gone)} new cells")
    log(f"new cones on placement estimates after repair: {record['after']} ps")
    return record


def read_json(path):
    with open(path) as file:
        return json.load(file)


def write_json(path, value):
    with open(path, "w") as file:
        json.dump(value, file, indent=1)
        file.write("\n")
