#!/bin/sh
set -u

rtl=${1:-rtl}
out=${2:-build/xcheck}
mkdir -p "$out"

fail() {
  echo "reset_xcheck: FAIL, $*" >&2
  exit 1
}

# TOOLS AND SOURCES
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
design=${DESIGN:-design.json}
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open(sys.argv[2]))['files']))" "$rtl" "$design") \
  || fail "cannot read the file list of $design"
for file in $files tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tests/icg_model.sv tests/reset_xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# COMPILE
# Icarus does not take concurrent assertions, so only the immediate ones are kept.
if ! iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
    $files tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tests/icg_model.sv tests/reset_xcheck_tb.sv \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | grep -i -m 10 "error\|sorry" >&2
  fail "iverilog could not compile the design, see $out/compile.log"
fi

# SIMULATE
timeout 300 vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep "^XCHECK" "$out/run.log"
[ "$status" -eq 124 ] && fail "simulation timed out after 300 s"
grep -q "^XCHECK PASS" "$out/run.log" || fail "unknown control output after reset, or the run stopped early (exit $status), see $out/run.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status, see $out/run.log"
echo "reset_xcheck: PASS"
