#!/bin/sh
set -u

top_netlist=build/jhelum_flc/6_final.v
shard_netlist=build/flc_shard/6_final.v
top_spef=build/jhelum_flc/6_final.spef
shard_spef=build/flc_shard/6_final.spef
clocks=propagated
out=build/flat
modes="func shift"
corners="SS FF"

fail() {
  echo "flat_timing: FAIL, $*" >&2
  exit 1
}

usage="usage: flat_timing.sh [--netlists TOP SHARD] [--spef TOP SHARD | --no-spef] [--ideal-clocks] [--modes LIST] [--corners LIST] [--out DIR]"

# OPTIONS
# --no-spef and --ideal-clocks serve placed netlists only. A run with either never passes.
while [ $# -gt 0 ]; do
  case $1 in
    --netlists) [ $# -ge 3 ] || fail "$usage"; top_netlist=$2; shard_netlist=$3; shift 3 ;;
    --spef) [ $# -ge 3 ] || fail "$usage"; top_spef=$2; shard_spef=$3; shift 3 ;;
    --no-spef) top_spef=; shard_spef=; shift ;;
    --ideal-clocks) clocks=ideal; shift ;;
    --modes) [ $# -ge 2 ] || fail "$usage"; modes=$2; shift 2 ;;
    --corners) [ $# -ge 2 ] || fail "$usage"; corners=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || fail "$usage"; out=$2; shift 2 ;;
    *) fail "$usage" ;;
  esac
done

# TOOL AND INPUTS
command -v sta > /dev/null || fail "sta not found"
for file in scripts/flat_timing.tcl constraints/jhelum_flc.sdc "$top_netlist" "$shard_netlist" $top_spef $shard_spef; do
  [ -f "$file" ] || fail "missing $file"
done
for corner in $corners; do
  case $corner in
    SS) [ -n "${SS_LIB_FILES:-}" ] || fail "SS_LIB_FILES is not set" ;;
    FF) [ -n "${FF_LIB_FILES:-}" ] || fail "FF_LIB_FILES is not set" ;;
    *) fail "unknown corner $corner" ;;
  esac
done
mkdir -p "$out"
rm -f "$out"/flat*.rpt

# SESSIONS
# One sta session a mode and corner, one after the other, on two threads.
status=0
for mode in $modes; do
  for corner in $corners; do
    if [ "$corner" = SS ]; then libs=$SS_LIB_FILES; else libs=$FF_LIB_FILES; fi
    name=flat_${mode}_${corner}
    env SIGNOFF_MODE="$mode" CORNER="$corner" LIB_FILES="$libs" CLOCKS="$clocks" THREADS=2 \
      TOP_NETLIST="$top_netlist" SHARD_NETLIST="$shard_netlist" TOP_SPEF="$top_spef" SHARD_SPEF="$shard_spef" \
      SDC=constraints/jhelum_flc.sdc REPORT="$out/$name.rpt" \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    result=$?
    grep "^flat_timing" "$out/$name.log" | grep -v "^flat_timing figures"
    if [ $result -ne 0 ]; then
      status=1
      [ $result -eq 124 ] && echo "flat_timing: FAIL, $mode $corner timed out after an hour"
      grep -q "^flat_timing $mode $corner: FAIL" "$out/$name.log" \
        || echo "flat_timing: FAIL, $mode $corner stopped (exit $result), see $out/$name.log"
    fi
  done
done

# OVERALL
{
  echo "Flat timing of jhelum_flc with eight shards"
  echo "top $top_netlist, shard $shard_netlist"
  if [ -n "$top_spef" ]; then echo "parasitics $top_spef, $shard_spef"; else echo "no parasitics: ideal wires"; fi
  echo "clocks $clocks, times in ps, insertion and skew of the late rising edge"
  echo
  printf "%-6s %-6s %9s %11s %9s %11s %9s %9s %9s %9s %s\n" mode corner "setup" "setup TNS" "hold" "hold TNS" \
    "clk ins" "clk skew" "hclk ins" "hclk skew" result
  for mode in $modes; do
    for corner in $corners; do
      log=$out/flat_${mode}_${corner}.log
      figures=$(sed -n 's/^flat_timing figures: //p' "$log" 2>/dev/null)
      if [ -n "$figures" ]; then
        printf "%-6s %-6s %9s %11s %9s %11s %9s %9s %9s %9s %s\n" $figures
      else
        printf "%-6s %-6s %s\n" "$mode" "$corner" "did not finish, see $log"
      fi
    done
  done
  echo
  for mode in $modes; do
    for corner in $corners; do
      grep "^flat_timing: FAIL" "$out/flat_${mode}_${corner}.log" 2>/dev/null | sed "s/^flat_timing: FAIL/$mode $corner:/"
    done
  done
  if [ $status -eq 0 ]; then echo "flat_timing: PASS"; else echo "flat_timing: FAIL"; fi
} > "$out/flat.rpt"
tail -n 1 "$out/flat.rpt"
exit $status
