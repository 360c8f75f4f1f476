#!/bin/sh
# The scan shift check must reject a shard netlist with one flop of chain 2 taken out of
# shift, and one with chain 2 cut.
set -u
netlist=$1
out=build/scan_shift/bad
mkdir -p "$out/trace"

python3 scripts/scan_chains.py "$out/trace" "$netlist" > "$out/trace.log" 2>&1 || {
  echo "scan_shift_fails: the good netlist does not trace, see $out/trace.log" >&2
  exit 1
}
flop=$(awk '$1 == 2 && $2 == 500 { print $3 }' "$out/trace/chains.txt")
[ -n "$flop" ] || { echo "scan_shift_fails: chain 2 has no flop 500" >&2; exit 1; }

cat > "$out/spoil.py" <<'SCRIPT'
import re
import sys

source, target, flop, pin = sys.argv[1:5]
text = open(source).read()
cell = re.compile(r"(\s" + re.escape(flop) + r"\s*\(.*?\);)", re.S)
found = cell.search(text)
if found is None:
    sys.exit(f"spoil: no instance {flop}")
spoiled = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", found.group(1))
open(target, "w").write(text[:found.start()] + spoiled + text[found.end():])
SCRIPT

# SHIFT ENABLE
# Flop 500 of chain 2 loads its D input, so the chain traces whole and only the
# simulation can see it.
python3 "$out/spoil.py" "$netlist" "$out/shift_enable.v" "$flop" SE || exit 1
if SCAN_OUT=$out/shift_enable scripts/scan_shift.sh "$out/shift_enable.v" > "$out/shift_enable.log" 2>&1; then
  echo "scan_shift_fails: the check passed chain 2 with $flop out of shift" >&2
  exit 1
fi
grep -q "^SCAN chain 2: .* wrong\|^SCAN chain 2: .* [1-9][0-9]* unknown" "$out/shift_enable.log" || {
  echo "scan_shift_fails: the check failed, but not on chain 2, see $out/shift_enable.log" >&2
  exit 1
}
echo "scan_shift_fails: $flop with SE low was caught"
grep "^SCAN" "$out/shift_enable.log"

# CUT CHAIN
python3 "$out/spoil.py" "$netlist" "$out/cut.v" "$flop" SI || exit 1
if SCAN_OUT=$out/cut scripts/scan_shift.sh "$out/cut.v" > "$out/cut.log" 2>&1; then
  echo "scan_shift_fails: the check passed chain 2 cut at $flop" >&2
  exit 1
fi
grep -q "^FAIL flc_shard chain 2:" "$out/cut.log" || {
  echo "scan_shift_fails: the check failed, but not on chain 2, see $out/cut.log" >&2
  exit 1
}
echo "scan_shift_fails: chain 2 cut at $flop was caught"
grep "^FAIL\|^SCAN" "$out/cut.log"
