import glob
import os
import re
import sys

out = sys.argv[1]
netlists = sys.argv[2:]
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
sram_models = sorted(glob.glob("tb/models/*.sv"))
models = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# CELL PINS
# The kit's models are RVT only, so every threshold flavour is simulated with the RVT model
# of the same cell.
def base_type(name):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", name)


outputs = {}
for path in models + sram_models:
    name = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            name = found.group(1)
            outputs[name] = set()
        elif name and re.match(r"\s*output\b", line):
            declared = re.sub(r"\boutput\b|\b(reg|wire|logic)\b|\[[^\]]*\]|[;,)]", " ", line.split("//")[0])
            outputs[name].update(declared.split())


# NETLIST PARSER
token_pattern = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][\w]+|\d+|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, bits)
        self.ranges = {}       # vector name -> bit indices, msb first
        self.cells = {}        # instance -> (type, {pin bit: net bit})
        self.assigns = []


def parse(text):
    tokens = [token for token in token_pattern.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    modules = {}
    module = None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def bit_range():
        take()
        msb = int(take())
        take()
        lsb = int(take())
        take()
        step = 1 if lsb >= msb else -1
        return list(range(msb, lsb + step, step))

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> shift) & 1}" for shift in reversed(range(int(width)))]
        name = token
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            if take() == ":":
                low = int(take())
                take()
                step = 1 if low >= high else -1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [f"{name}[{high}]"]
        if name in module.ranges:
            return [f"{name}[{index}]" for index in module.ranges[name]]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            indices = bit_range() if tokens[position] == "[" else None
            while True:
                name = take()
                if indices is not None:
                    module.ranges[name] = indices
                if token != "wire":
                    bits = [f"{name}[{index}]" for index in indices] if indices else [name]
                    module.ports[name] = (token, bits)
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            module.assigns += zip(left, right)
        else:
            cell_type, instance = token, take()
            take()
            pins = {}
            while tokens[position] != ")":
                take()
                pin = take()
                take()
                bits = [] if tokens[position] == ")" else expression()
                take()
                for offset, net in enumerate(bits):
                    pins[(pin, len(bits) - 1 - offset)] = net
                if tokens[position] == ",":
                    take()
            take()
            take()
            module.cells[instance] = (cell_type, pins)
    return modules


levels = [parse(open(path).read()) for path in netlists]
design = {name: module for level in levels for name, module in level.items()}
top = next(iter(levels[0].values()))


# CONNECTIVITY
def pin_name(module_type, pin, index):
    if module_type in design:
        bits = design[module_type].ports[pin][1]
        return bits[len(bits) - 1 - index] if len(bits) > 1 else pin
    return pin


def pin_is_output(module_type, pin):
    if module_type in design:
        return design[module_type].ports[pin][0] == "output"
    if base_type(module_type) not in outputs:
        return None
    return pin in outputs[base_type(module_type)]


class Nets:
    def __init__(self, module):
        self.alias = {}
        for left, right in module.assigns:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.alias[left] = right
        self.drivers = {constant: [("constant", constant, None)] for constant in ("1'b0", "1'b1")}
        for direction, bits in module.ports.values():
            if direction == "input":
                for bit in bits:
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit, None))
        for instance, (cell_type, pins) in module.cells.items():
            for (pin, index), net in pins.items():
                if pin_is_output(cell_type, pin):
                    driver = (cell_type, instance, pin_name(cell_type, pin, index))
                    self.drivers.setdefault(self.find(net), []).append(driver)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# CHAIN TRACE
# Each chain is walked back from its scan_out bit to a scan_in bit, through scan flops
# (SI to QN, inverting), buffers, inverters and the chains of hardened blocks.
def trace(module, nets, chains_below):
    found = {}
    on_chain = set()
    for bit in module.ports["scan_out"][1]:
        chain = int(re.search(r"\[(\d+)\]", bit).group(1))
        net = nets.find(bit)
        flops = []
        inverters = 0
        broken = False
        seen = set()
        while True:
            if net in seen:
                fail(f"{module.name} chain {chain}: loop at net {net}")
                broken = True
                break
            seen.add(net)
            drivers = nets.drivers.get(net, [])
            if len(drivers) != 1:
                names = ", ".join(f"{cell_type} {instance}" for cell_type, instance, _ in drivers) or "nothing"
                fail(f"{module.name} chain {chain}: net {net} is driven by {len(drivers)} drivers ({names})")
                broken = True
                break
            cell_type, instance, pin = drivers[0]
            if cell_type == "port":
                if instance != f"scan_in[{chain}]":
                    fail(f"{module.name} chain {chain}: starts at port {instance}")
                    broken = True
                break
            if cell_type == "constant":
                fail(f"{module.name} chain {chain}: cut, {instance} ahead of {flops[-1] if flops else bit}")
                broken = True
                break
            pins = module.cells.get(instance, (None, {}))[1]
            kind = base_type(cell_type)
            if kind.startswith("SDFH") and pin == "QN":
                flops.append(instance)
                on_chain.add(instance)
                net = nets.find(pins.get(("SI", 0), "unconnected"))
            elif re.match(r"(BUF|HB)", kind):
                net = nets.find(pins[("A", 0)])
            elif kind.startswith("INV"):
                inverters += 1
                net = nets.find(pins[("A", 0)])
            elif cell_type in chains_below and re.match(r"scan_out\[\d+\]$", pin):
                index = int(re.search(r"\d+", pin).group(0))
                below_flops, below_inverters = chains_below[cell_type][index]
                if below_flops is None:
                    fail(f"{module.name} chain {chain}: runs through the broken chain {index} of {instance}")
                    broken = True
                    break
                flops += [f"{instance}/{name}" for name in reversed(below_flops)]
                inverters += below_inverters
                net = nets.find(pins[("scan_in", index)])
            else:
                fail(f"{module.name} chain {chain}: net {net} comes from {cell_type} {instance} pin {pin}")
                broken = True
                break
        found[chain] = (None, None) if broken else (flops[::-1], inverters)

    off_chain = [instance for instance, (cell_type, _) in module.cells.items()
                 if base_type(cell_type).startswith("SDFH") and instance not in on_chain]
    if off_chain and all(flops is not None for flops, _ in found.values()):
        fail(f"{module.name}: {len(off_chain)} scan flops on no chain, for example {off_chain[0]}")
    return found


# CHAINS BY LEVEL
chains_below = {}
for module in [module for level in reversed(levels) for module in level.values()]:
    nets = Nets(module)
    missing = sorted({cell_type for cell_type, _ in module.cells.values()
                      if cell_type not in design and base_type(cell_type) not in outputs})
    if missing:
        fail(f"{module.name}: no simulation model for {', '.join(missing)}")
        continue
    chains_below[module.name] = trace(module, nets, chains_below)

chains = chains_below.get(top.name, {})
with open(os.path.join(out, "chains.hex"), "w") as table, open(os.path.join(out, "chains.txt"), "w") as order:
    for chain in sorted(chains):
        flops, inverters = chains[chain]
        if flops is None:
            print(f"{top.name} chain {chain}: broken")
            continue
        inverted = (len(flops) + inverters) % 2
        print(f"{top.name} chain {chain}: {len(flops)} flops, {inverters} inverters, "
              f"{'inverted' if inverted else 'not inverted'}")
        table.write(f"{len(flops):x}\n{inverted:x}\n")
        for position, flop in enumerate(flops, 1):
            order.write(f"{chain} {position} {flop}\n")

# SIMULATION NETLIST
# Cells without pins (taps, fillers, decaps) are left out, because they only cost memory.
with open(os.path.join(out, "netlist.v"), "w") as netlist:
    for path in netlists:
        text = re.sub(r"\n *\S+ +\S+ +\(\);", "", open(path).read())
        netlist.write(re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text))

if failures:
    sys.exit(f"scan_chains: {len(failures)} faults")
