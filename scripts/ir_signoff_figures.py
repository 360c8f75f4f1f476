import hashlib
import json
import re
import sys

report_path, database = sys.argv[1:3]
try:
    with open(report_path) as file:
        report = json.load(file)
    digest = hashlib.sha256()
    with open(database, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
except (OSError, ValueError) as error:
    sys.exit(f"ir_signoff_figures: {error}")

# A report of another database would give the power and drop of an older layout.
if digest.hexdigest() not in report.get("inputs", {}).values():
    sys.exit(f"ir_signoff_figures: {report_path} was not made from {database}")

checks = report.get("checks", {})
try:
    power_mw = checks["power"]["figures"]["power_mw"]["value"]
    items = checks["ir"]["items"]
except (KeyError, TypeError):
    sys.exit(f"ir_signoff_figures: {report_path} has no power figure or no ir check")
print(f"power_mw {power_mw}")

# DROPS
# Items read like "0.465 % (at most 0.4), 3.25 mV at clkbuf_3_5__f_clk_regs (38.34, 80.46)".
pattern = re.compile(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
for net in ("VDD", "VSS"):
    texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{net}"]
    match = pattern.match(texts[0]) if len(texts) == 1 else None
    if not match:
        sys.exit(f"ir_signoff_figures: no readable drop/{net} item in {report_path}")
    percent, millivolts, instance, x, y = match.groups()
    print(f"drop {net} {percent} {millivolts} {instance} {x} {y}")
