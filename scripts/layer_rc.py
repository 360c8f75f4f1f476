import os
import re
import sys

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
MINIMUM_LENGTH = 1000.0  # um of routed signal wire that a layer needs for its own fit
MINIMUM_NETS = 50


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return open(path)


# RESISTANCE FROM THE EXTRACTION RULES
# The RESOVER table gives one resistance per layer for the minimum width, in kohm per um.
def rule_resistances(path):
    resistances = {}
    lines = open_text(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0\s*$", line)
        if not match:
            continue
        values = set()
        for row in lines[index + 2:]:
            if row.startswith("END DIST"):
                break
            values.add(float(row.split()[-1]))
        if len(values) != 1:
            fail(f"{path}: RESOVER of metal {match.group(1)} has {len(values)} distinct values")
        resistances[f"M{match.group(1)}"] = values.pop()
    for layer in LAYERS:
        if layer not in resistances:
            fail(f"{path} has no RESOVER table for {layer}")
    return resistances


# ROUTED LENGTHS
# Clock nets carry a wider spacing rule, so only plain signal nets are used.
def routed_lengths(path):
    lengths = {}
    inside = False
    net = None
    with open_text(path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                lengths[None] = line.split()[1]
            elif line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            line = line.strip()
            if line.startswith("- "):
                net = {"name": line.split()[1].replace("\\", ""), "length": {}, "plain": True}
                lengths[net["name"]] = net
            if net is None:
                continue
            if "+ USE CLOCK" in line or "+ NONDEFAULTRULE" in line or "+ USE POWER" in line \
                    or "+ USE GROUND" in line:
                net["plain"] = False
            match = re.search(r"(?:ROUTED|NEW) (\w+) (.*)", line)
            if not match or "RECT" in match.group(2) or "VIRTUAL" in match.group(2):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                step = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / 1000.0
                net["length"][match.group(1)] = net["length"].get(match.group(1), 0.0) + step
                previous = point
    if None not in lengths or len(lengths) < 2:
        fail(f"{path} has no DESIGN line or no NETS section")
    return lengths.pop(None), lengths


# EXTRACTED CAPACITANCE
# The total of each net in the SPEF counts ground and coupling capacitance, as timing does.
def extracted_capacitances(path):
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open_text(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                key, total = line.split()[1:3]
                totals[names.get(key, key.replace("\\", ""))] = float(total)
    if unit is None or not totals:
        fail(f"{path} has no C_UNIT or no D_NET")
    return {name: total * unit for name, total in totals.items()}


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-9:
            fail("the capacitance fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


# CAPACITANCE FIT
# Least squares of each net's extracted total against its routed length per layer.
def fit_capacitances(lengths, capacitances):
    nets = [net for net in lengths.values() if net["plain"] and net["name"] in capacitances
            and sum(net["length"].get(layer, 0.0) for layer in LAYERS) >= 2.0]
    totals = {layer: sum(net["length"].get(layer, 0.0) for net in nets) for layer in LAYERS}
    counts = {layer: sum(1 for net in nets if net["length"].get(layer, 0.0) >= 1.0) for layer in LAYERS}
    fitted = [layer for layer in LAYERS if totals[layer] >= MINIMUM_LENGTH and counts[layer] >= MINIMUM_NETS]
    if not fitted:
        fail("no layer has enough routed signal wire for a fit")
    normal = [[0.0] * len(fitted) for _ in fitted]
    right = [0.0] * len(fitted)
    for net in nets:
        row = [net["length"].get(layer, 0.0) for layer in fitted]
        for i, a in enumerate(row):
            right[i] += a * capacitances[net["name"]]
            for j, b in enumerate(row):
                normal[i][j] += a * b
    values = dict(zip(fitted, solve(normal, right)))
    for layer, value in values.items():
        if not 0.05 < value < 0.5:
            fail(f"the fit gives {layer} {value:.4f} fF/um, outside any metal of this kit")
    return values, len(nets), totals


def main():
    if len(sys.argv) != 5:
        fail("usage: layer_rc.py RULES ROUTED_DEF SPEF OUTPUT")
    rules, routed, spef, output = sys.argv[1:]
    resistances = rule_resistances(rules)
    design, lengths = routed_lengths(routed)
    capacitances, count, totals = fit_capacitances(lengths, extracted_capacitances(spef))
    lines = [
        f"# Generated by scripts/layer_rc.py from {os.path.basename(rules)} (resistance) and from",
        f"# {os.path.basename(spef)} against {os.path.basename(routed)} of {design} (capacitance, {count} signal nets).",
        "# Do not edit; run the script again. Units are kohm and fF per um.",
        "",
    ]
    for layer in LAYERS:
        if layer in capacitances:
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistances[layer]:.6g} "
                         f"-capacitance {capacitances[layer]:.4g}")
        else:
            # set_layer_rc zeroes a capacitance that it is not given, so the layer is left whole.
            lines.append(f"# {layer} carried {totals[layer]:.0f} um of signal wire and keeps the platform values.")
    with open(output, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"wrote {output}: " + ", ".join(
        f"{layer} {capacitances[layer]:.4f} fF/um" for layer in LAYERS if layer in capacitances))


main()
