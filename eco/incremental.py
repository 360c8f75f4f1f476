import re

import odb


class Session:
    """Tcl commands, incremental routing and the stage report of an ECO session."""

    def __init__(self, design, block, log):
        self.design = design
        self.block = block
        self.log = log
        self.access_nets = []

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
    def detailed_route(self, arguments):
        for _ in range(4):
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
            found = 0
            for inst_name, pin_name in re.findall(r"(\S+)/(\S+) \(", lines) + \
                    re.findall(r"Pin (\S+)/(\S+) does not have access point", lines):
                inst = self.block.findInst(inst_name)
                pin = inst.findITerm(pin_name) if inst is not None else None
                net = pin.getNet() if pin is not None else None
                if net is not None and net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                    self.access_nets.append(net.getName())
                    found += 1
            if not found:
                raise SystemExit(f"eco: DRT-1231 on no net that still has wires: {message}")
            self.log(f"DRT-1231: {found} nets lose their wires and are routed again")
        raise SystemExit("eco: detailed_route stopped with DRT-1231 four times")

    # Antenna repair reruns the router, at most three times.
    def route(self, arguments, antenna_report):
        violations = self.detailed_route(arguments)
        antennas = int(self.tcl("check_antennas"))
        for _ in range(3):
            if antennas == 0:
                break
            self.tcl("repair_antennas -iterations 5 -ratio_margin 30")
            violations = self.detailed_route(arguments)
            antennas = int(self.tcl("check_antennas"))
        self.tcl(f"check_antennas -report_file {antenna_report}")
        if self.tcl("design_is_routed") != "1":
            raise SystemExit("eco: some nets are not routed")
        self.log(f"{violations} routing violations, {antennas} antenna violations")
        return violations, antennas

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


def pin_names(net):
    names = [iterm.getInst().getName() + "/" + iterm.getMTerm().getName() for iterm in net.getITerms()]
    return sorted(names + [bterm.getName() for bterm in net.getBTerms()])
