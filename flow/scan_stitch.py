import fnmatch
import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
band = round(5.4 * block.getDbUnitsPerMicron())   # height of one serpentine band

# Chains per clock domain, as DOMAIN:PORT,PORT,... (clk:0,1,2,3), and flops that must not
# end a chain (the first stage of a synchronizer would then be sampled by the tester).
chains = {}
for entry in os.environ["SCAN_CHAINS"].split():
    domain, ports = entry.split(":")
    chains[domain] = [int(port) for port in ports.split(",")]
not_last = os.environ.get("SCAN_NOT_LAST", "").split()


# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back to, through clock gates,
# buffers and inverters.
def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        clock_pins = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
        if len(clock_pins) != 1:
            return None
        net = clock_pins[0].getNet()
    return None


flops = {domain: [] for domain in chains}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    domain = clock_port(inst.findITerm("CLK").getNet())
    if domain not in flops:
        sys.exit(f"scan_stitch: {inst.getName()} is clocked from {domain}, which has no chains")
    flops[domain].append(inst)


# SERPENTINE ORDER
def serpentine(inst):
    x, y = inst.getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


# STITCH
for domain, ports in chains.items():
    ordered = sorted(flops[domain], key=serpentine)
    size = -(-len(ordered) // len(ports))
    for index, port in enumerate(ports):
        chain = ordered[index * size:(index + 1) * size]
        if not chain:
            sys.exit(f"scan_stitch: chain {port} of {domain} is empty")
        if any(fnmatch.fnmatch(chain[-1].getName(), pattern) for pattern in not_last):
            chain[-1], chain[-2] = chain[-2], chain[-1]

        _, scan_in = port_net(f"scan_in[{port}]")
        previous = scan_in
        for flop in chain:
            flop.findITerm("SI").connect(previous)
            output = flop.findITerm("QN")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, flop.getName() + "_QN"))
            previous = output.getNet()

        # The port was tied low in the RTL, so it leaves the tie net for the last flop. The
        # old net keeps the port's name, so its buffer goes too, or the netlist would show two
        # drivers on the port.
        scan_out, tied = port_net(f"scan_out[{port}]")
        scan_out.disconnect()
        scan_out.connect(previous)
        if not any(iterm.isInputSignal() for iterm in tied.getITerms()):
            for iterm in list(tied.getITerms()):
                if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "TIE")):
                    feed = iterm.getInst().findITerm("A")
                    upstream = feed.getNet() if feed is not None else None
                    odb.dbInst_destroy(iterm.getInst())
                    if upstream is not None and not upstream.getITerms() and not upstream.getBTerms():
                        odb.dbNet_destroy(upstream)
            if not tied.getITerms():
                odb.dbNet_destroy(tied)
        print(f"scan_stitch: chain {port} ({domain}) has {len(chain)} flops, "
              f"from {chain[0].getName()} to {chain[-1].getName()}")

# CHAIN TAILS
# A chain that leaves a hardened block runs to its port across the die, which the port's
# small budget outside cannot carry in func mode. Such a chain therefore ends in one more
# scan flop next to its port, with D and SI both on the block's output, so that it takes
# the same bit in either mode.
tail_cell = os.environ.get("SCAN_TAIL_CELL", "")
if tail_cell:
    master = db.findMaster(tail_cell)
    if master is None:
        sys.exit(f"scan_stitch: no cell {tail_cell}")
    clock_net = block.findBTerm(os.environ["SCAN_TAIL_CLOCK"]).getNet()
    enable_net = block.findBTerm(os.environ["SCAN_ENABLE"]).getNet()
    core = block.getCoreArea()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out["):
            continue
        chain_net = bterm.getNet()
        net = chain_net
        for _ in range(64):
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().isBlock():
            continue
        port = int(bterm.getName()[len("scan_out["):-1])
        # The chain net keeps the port's name once the port leaves it, and the written
        # netlist then drives scan_out[N] from both the chain and the tail flop (run T9).
        if chain_net.getName() == bterm.getName():
            chain_net.rename(f"scan_tail_{port}_D")
        flop = odb.dbInst_create(block, master, f"scan_tail_{port}")
        flop.findITerm("D").connect(chain_net)
        flop.findITerm("SI").connect(chain_net)
        flop.findITerm("SE").connect(enable_net)
        flop.findITerm("CLK").connect(clock_net)
        bterm.disconnect()
        output = odb.dbNet_create(block, f"scan_tail_{port}_QN")
        flop.findITerm("QN").connect(output)
        bterm.connect(output)
        for supply in ("VDD", "VSS"):
            flop.findITerm(supply).connect(block.findNet(supply))
        box = bterm.getBBox()
        x = min(max(box.xMin(), core.xMin()), core.xMax() - master.getWidth())
        y = min(max(box.yMin(), core.yMin()), core.yMax() - master.getHeight())
        flop.setLocation(x, y)
        flop.setPlacementStatus("PLACED")
        print(f"scan_stitch: chain {port} ends in {flop.getName()} by its port")

# DEAD TIES
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        net = None
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                net = iterm.getNet()
        if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
            odb.dbInst_destroy(inst)
            if net is not None:
                odb.dbNet_destroy(net)

odb.write_db(db, target)
