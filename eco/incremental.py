import json
import os
import re
import subprocess

import odb


class AccessFailure(Exception):
    def __init__(self, nets):
        super().__init__(", ".join(nets))
        self.nets = nets


class Session:
    """Tcl commands, incremental routing and the stage report of an ECO session."""

    def __init__(self, design, block, log):
        self.design = design
        self.block = block
        self.log = log
        self.access_nets = []
        self.held = {}
        self.obstructions = []
        self.held_figures = None

    def tcl(self, command):
        result = self.design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]; set ::eco_message")
        if self.design.evalTclString("set ::eco_status") != "0":
            raise RuntimeError(f"{command.split()[0]}: {result}")
        return result

    def pins(self):
        return {net.getName(): pin_names(net) for net in self.block.getNets() if not net.isSpecial()}

    # NETS TO ROUTE AGAIN
    # Every net whose pins changed loses its wires. The global route was opened with
    # global_route -start_incremental before the edits.
    def reroute(self, pins_before):
        rerouted = []
        for net in self.block.getNets():
            if net.isSpecial():
                continue
            if pins_before.get(net.getName()) != pin_names(net):
                rerouted.append(net.getName())
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
        self.log(f"{len(rerouted)} nets routed again")
        self.tcl("global_route -end_incremental")
        return rerouted

    # DETAILED ROUTE
    # DRT-1231 (a pin without an access point) can stop an incremental route on this top on
    # nets that the ECO never touched. Those nets lose their wires and the router runs again.
    # A route that holds nets runs once and names the nets instead, since the router keeps
    # its design between runs in one session and would not see the held nets change.
    def detailed_route(self, arguments, retries=4):
        for _ in range(retries):
            self.design.evalTclString("utl::teeStringBegin")
            self.design.evalTclString(f"set ::eco_status [catch {{detailed_route {arguments}}} ::eco_message]")
            text = self.design.evalTclString("utl::teeStringEnd")
            message = self.design.evalTclString("set ::eco_message")
            if self.design.evalTclString("set ::eco_status") == "0":
                counts = re.findall(r"Number of violations = (\d+)", text)
                if not counts:
                    raise SystemExit("eco: detailed_route printed no violation count")
                return int(counts[-1])
            lines = message + "\n" + "\n".join(re.findall(r"^.*DRT-1231.*$", text, re.M))
            if "DRT-1231" not in lines:
                raise SystemExit(f"eco: detailed_route failed: {message}")
            nets = []
            for inst_name, pin_name in re.findall(r"(\S+)/(\S+) \(", lines) + \
                    re.findall(r"Pin (\S+)/(\S+) does not have access point", lines):
                inst = self.block.findInst(inst_name)
                pin = inst.findITerm(pin_name) if inst is not None else None
                net = pin.getNet() if pin is not None else None
                if net is not None and (net.getName() in self.held or net.getWire() is not None):
                    nets.append(net)
            if not nets:
                raise SystemExit(f"eco: DRT-1231 on no net that still has wires or is held: {message}")
            self.access_nets += [net.getName() for net in nets]
            if retries == 1:
                raise AccessFailure([net.getName() for net in nets])
            for net in nets:
                odb.dbWire_destroy(net.getWire())
            self.log(f"DRT-1231: {len(nets)} nets lose their wires and are routed again")
        raise SystemExit(f"eco: detailed_route stopped with DRT-1231 {retries} times")

    # HELD NETS
    # The detailed router takes up every routed net of the database, and on this top it
    # did not settle where the patch put new pins among released wires. So the route holds
    # every net that keeps its pins and has no wire within the halo of a new cell: its
    # wires become special wires, which the router keeps as fixed shapes, and its pins
    # special pins, which get no access points. Each held net gets its own wires back
    # afterwards from a copy of the database written before. The nets with a wire near a new
    # cell lose their wires and are routed again along their global routes, so that the new
    # pins have room. The access points that the released route left on the pins are
    # cleared, since the router fails on writing its own over them. The database must be
    # written at copy_path as it stands.
    # A held net with a non-default rule (the clock tree's doubled spacing) loses the rule
    # with its wires, so the router may put new wires at the layer's own spacing beside the
    # clock wires. On the patched top of E3 the router over the whole database then reported
    # 633 spacing markers on M3 to M6, where on the released top it reports 4. So each of
    # its shapes on keep_layers gets an obstruction around it, wider by the rule's spacing
    # less the layer's, and the router keeps the layer's spacing from that.
    def hold(self, new_insts, halo, layers, copy_path, keep_layers=()):
        micron = self.block.getDbUnitsPerMicron()
        grid = 5 * micron
        margin = round(halo * micron)
        boxes = {}
        for inst in new_insts:
            box = inst.getBBox()
            rect = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for i in range(rect[0] // grid, rect[2] // grid + 1):
                for j in range(rect[1] // grid, rect[3] // grid + 1):
                    boxes.setdefault((i, j), []).append(rect)
        self.copy = odb.dbDatabase.create()
        odb.read_db(self.copy, copy_path)
        self.copy_block = self.copy.getChip().getBlock()
        freed = 0
        shapes = 0
        for net in self.block.getNets():
            wire = net.getWire()
            if net.isSpecial() or wire is None:
                continue
            found = wire_shapes(wire)
            if any(layer.getName() in layers and near(boxes, grid, box) for layer, _, _, box in found):
                if not list(net.getGuides()):
                    raise SystemExit(f"eco: {net.getName()} is near a new cell and has no global route")
                odb.dbWire_destroy(wire)
                freed += 1
                continue
            guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                       guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
            net.clearGuides()
            swire = odb.dbSWire_create(net, "ROUTED")
            for layer, via, origin, box in found:
                if via is None:
                    odb.dbSBox_create(swire, layer, *box, "NONE")
                else:
                    odb.dbSBox_create(swire, via, *origin, "NONE")
            shapes += len(found)
            if net.getNonDefaultRule() is not None:
                self.keep_spacing(net.getNonDefaultRule(), found, keep_layers)
            self.held[net.getName()] = (wire.getLength(), guides)
            odb.dbWire_destroy(wire)
            net.setSpecial()
            for iterm in net.getITerms():
                iterm.setSpecial()
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                iterm.clearPrefAccessPoints()
        self.log(f"{len(self.held)} nets held with {shapes} shapes, {freed} nets near new cells freed, "
                 f"{len(self.obstructions)} obstructions keep the spacing of non-default rules")
        return freed

    def keep_spacing(self, rule, found, keep_layers):
        boxes = []
        for layer, via, origin, box in found:
            if via is None:
                boxes.append((layer, box))
                continue
            for part in via.getBoxes():
                if part.getTechLayer() is not None and part.getTechLayer().getType() == "ROUTING":
                    boxes.append((part.getTechLayer(), (origin[0] + part.xMin(), origin[1] + part.yMin(),
                                                        origin[0] + part.xMax(), origin[1] + part.yMax())))
        for layer, box in boxes:
            if layer.getName() not in keep_layers:
                continue
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None or layer_rule.getSpacing() <= layer.getSpacing():
                continue
            extra = layer_rule.getSpacing() - layer.getSpacing()
            self.obstructions.append(odb.dbObstruction_create(self.block, layer, box[0] - extra, box[1] - extra,
                                                              box[2] + extra, box[3] + extra))

    def release(self, net):
        length, guides = self.held.pop(net.getName())
        net.destroySWires()
        net.clearSpecial()
        for iterm in net.getITerms():
            iterm.clearSpecial()
        for layer, via_layer, box, congested, jumper, term in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(term)
        wire = odb.dbWire_create(net)
        wire.append(self.copy_block.findNet(net.getName()).getWire())
        if wire.getLength() != length:
            raise SystemExit(f"eco: {net.getName()} got back {wire.getLength()} of its {length} wire length")

    def release_all(self):
        for obstruction in self.obstructions:
            odb.dbObstruction_destroy(obstruction)
        self.obstructions = []
        count = len(self.held)
        for name in list(self.held):
            self.release(self.block.findNet(name))
        odb.dbDatabase.destroy(self.copy)
        self.log(f"{count} held nets got their wires back")

    # Antenna repair reruns the router, at most three times. Where the route holds nets, it
    # holds them again in each round, with the cells that repair added as new cells.
    def route(self, arguments, antenna_report, hold=None):
        violations = self.held_route(arguments, hold)
        antennas = int(self.tcl("check_antennas"))
        for _ in range(3):
            if antennas == 0:
                break
            before = {inst.getName() for inst in self.block.getInsts()}
            self.tcl("repair_antennas -iterations 5 -ratio_margin 30")
            if hold is not None:
                hold = dict(hold, cells=list(hold["cells"]) +
                            [inst for inst in self.block.getInsts() if inst.getName() not in before])
            violations = self.held_route(arguments, hold)
            antennas = int(self.tcl("check_antennas"))
        self.tcl(f"check_antennas -report_file {antenna_report}")
        if self.tcl("design_is_routed") != "1":
            raise SystemExit("eco: some nets are not routed")
        self.log(f"{violations} routing violations, {antennas} antenna violations")
        return violations, antennas

    # The held route runs in an OpenROAD session of its own (eco/held_route.py) on a copy of
    # the database, because the router keeps its design from one run to the next in a
    # session, and this session takes the wires of the rerouted nets from the copy. The
    # router does not see every rule between its own wires and held ones: on a routed shard
    # with 2,043 nets rerouted around 150 cells it reported none left, and its check then
    # found 293 more markers than on the shard as released, 218 of them corner spacing. So
    # the router then runs on the whole database in this session, where it sees every rule
    # and, on a routed database, takes up only the nets at markers.
    def held_route(self, arguments, hold):
        if hold is None:
            return self.detailed_route(arguments)
        prefix = hold["prefix"]
        self.tcl(f"write_db {prefix}_in.odb")
        params = {"input": f"{prefix}_in.odb", "output": f"{prefix}_out.odb", "result": f"{prefix}_round.json",
                  "arguments": arguments, "threads": self.tcl("thread_count"), "setup": hold["setup"],
                  "cells": [inst.getName() for inst in hold["cells"]], "halo": hold["halo"],
                  "layers": sorted(hold["layers"]), "keep_layers": sorted(hold["keep_layers"])}
        with open(f"{prefix}_round_in.json", "w") as file:
            json.dump(params, file)
        if os.path.exists(params["result"]):
            os.remove(params["result"])
        subprocess.run(["openroad", "-python", "-exit", "-no_init",
                        os.path.join(os.path.dirname(os.path.abspath(__file__)), "held_route.py"),
                        f"{prefix}_round_in.json"], check=True)
        with open(params["result"]) as file:
            result = json.load(file)
        if result["access"]:
            self.access_nets += result["access"]
            self.log(f"held route: DRT-1231 on {', '.join(result['access'])}; the whole database is routed instead")
            return self.detailed_route(arguments)
        self.take_wires(params["output"], result["routed"])
        for extension in ("in.odb", "out.odb"):
            os.remove(f"{prefix}_{extension}")
        self.log(f"held route: {result['held']} nets held, {len(result['routed'])} routed, "
                 f"{result['violations']} violations left that the router sees")
        self.held_figures = result
        # The database after the held route, from which the pass over the whole database
        # can be tried again.
        self.tcl(f"write_db {prefix}_routed.odb")
        # The pass over the whole database judges the layers' own rules: the non-default
        # rules are taken off the nets for it and put back after it. On the released top as
        # it stands, that router reported 511 markers where the clock nets' pin vias stand
        # at the rails' spacing and the clock rule doubles it; it mends none of them, so with
        # the rules on it ran every pass. The held route kept the rules' spacing.
        rules = {net.getName(): net.getNonDefaultRule() for net in self.block.getNets()
                 if net.getNonDefaultRule() is not None}
        for name in rules:
            self.block.findNet(name).setNonDefaultRule(None)
        violations = self.detailed_route(arguments)
        for name, rule in rules.items():
            self.block.findNet(name).setNonDefaultRule(rule)
        self.log(f"pass over the whole database with the {len(rules)} non-default rules taken off: "
                 f"{violations} violations")
        return violations

    def take_wires(self, path, names):
        routed = odb.dbDatabase.create()
        odb.read_db(routed, path)
        routed_block = routed.getChip().getBlock()
        for name in names:
            net = self.block.findNet(name)
            source = routed_block.findNet(name).getWire()
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            wire = odb.dbWire_create(net)
            wire.append(source)
            if wire.getLength() != source.getLength():
                raise SystemExit(f"eco: {name} took {wire.getLength()} of its {source.getLength()} routed wire length")
        odb.dbDatabase.destroy(routed)

    # TIMING
    def slacks(self):
        figures = {}
        for corner in ("slow", "fast"):
            figures[corner] = [float(self.tcl(f"sta::time_sta_ui [sta::{query} [sta::find_scene {corner}] {kind}]"))
                               for query, kind in (("worst_slack_scene", "max"), ("total_negative_slack_scene_cmd", "max"),
                                                   ("worst_slack_scene", "min"), ("total_negative_slack_scene_cmd", "min"))]
        return figures

    def electrical_misses(self):
        return int(self.tcl("sta::max_slew_violation_count")) + int(self.tcl("sta::max_capacitance_violation_count"))


# The held route's settings from the environment: nets with a wire on ECO_HOLD_LAYERS
# within ECO_HOLD_HALO um of a new cell are routed again, and held nets keep the spacing of
# their non-default rule on ECO_RULE_LAYERS.
def hold_settings(cells, prefix, top_layer):
    return {"cells": cells, "prefix": prefix, "halo": float(os.environ["ECO_HOLD_HALO"]),
            "layers": set(os.environ["ECO_HOLD_LAYERS"].split()),
            "keep_layers": set(os.environ["ECO_RULE_LAYERS"].split()),
            "setup": [f"set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}"]}


# Each shape of a routed wire as (layer, via, via origin, box); a via's layer is its lowest.
# The path iterator leaves out the small patches (RECT) that the router adds for minimum
# area and spacing: on the released top 12,828 nets carry 30,521 of them. Each is read as
# its offsets from the wire's raw data, in the order that the decoder meets them, at the
# decoder's point and layer.
def wire_shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append((via.getBottomLayer(), via, tuple(shape.getViaXY()), box))
            else:
                found.append((shape.getTechLayer(), None, None, box))
    offsets = [tuple(wire.getData(index + k) for k in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT]
    if offsets:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        taken = 0
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()
            elif opcode == odb.dbWireDecoder.RECT:
                x1, y1, x2, y2 = offsets[taken]
                taken += 1
                found.append((decoder.getLayer(), None, None,
                              (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
            opcode = decoder.next()
        if taken != len(offsets):
            raise SystemExit(f"eco: {wire.getNet().getName()} has {len(offsets)} patches in its data, "
                             f"the decoder met {taken}")
    return found


# Raw opcodes of a wire (OpenDB's dbWireOpcode.h).
WOP_OPCODE_MASK = 0x1F
WOP_RECT = 14


def near(boxes, grid, rect):
    for i in range(rect[0] // grid, rect[2] // grid + 1):
        for j in range(rect[1] // grid, rect[3] // grid + 1):
            for box in boxes.get((i, j), ()):
                if rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]:
                    return True
    return False


def pin_names(net):
    names = [iterm.getInst().getName() + "/" + iterm.getMTerm().getName() for iterm in net.getITerms()]
    return sorted(names + [bterm.getName() for bterm in net.getBTerms()])
