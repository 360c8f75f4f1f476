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
