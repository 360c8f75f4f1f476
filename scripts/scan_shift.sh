#!/bin/sh
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST [SHARD_NETLIST]" >&2
  exit 2
fi
if [ $# -eq 2 ]; then
  level=jhelum_flc
  define=-DSCAN_TOP
else
  level=flc_shard
  define=
fi
out=${SCAN_OUT:-build/scan_shift/$level}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
start=$(date +%s)

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

# TOOLS AND SOURCES
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/empty.v"
for file in "$@" $models tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tests/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# CHAINS
# The netlist is traced from every scan_out bit back to its scan_in bit. The trace gives
# each chain's length and inversion, and writes the copy of the netlist that is simulated.
if ! python3 scripts/scan_chains.py "$out" "$@" > "$out/chains.log" 2>&1; then
  grep "^FAIL" "$out/chains.log"
  fail "the chains cannot be traced in $*, see $out/chains.log"
fi

# COMPILE
# Icarus, because Verilator turns the kit's UDP flops into level-sensitive logic, so
# every chain shoots through in one edge.
if ! iverilog -g2012 $define -s scan_shift_tb -o "$out/scan_shift.vvp" tests/scan_shift_tb.sv \
    tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $models "$out/netlist.v" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | grep -i -m 10 "error\|sorry" >&2
  fail "iverilog could not compile the netlist, see $out/compile.log"
fi

# SHIFT
timeout ${SCAN_TIMEOUT:-1200} vvp -n "$out/scan_shift.vvp" +chains="$out/chains.hex" ${SCAN_ARGS:-} > "$out/run.log" 2>&1
status=$?
grep "^SCAN chain" "$out/run.log"
[ $status -eq 124 ] && fail "the simulation timed out after ${SCAN_TIMEOUT:-1200} s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/run.log"
chains=$(grep -c "^SCAN chain" "$out/run.log")
[ "$chains" -eq "$(($(wc -l < "$out/chains.hex") / 2))" ] || fail "only $chains chains reported, see $out/run.log"
grep -q "^SCAN PASS" "$out/run.log" || fail "a chain shifted wrong or unknown bits, see $out/run.log"
echo "scan_shift: $level, $chains chains, $(($(date +%s) - start)) s"
echo "SCAN PASS"
