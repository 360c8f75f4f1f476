#!/bin/sh
set -u

threads=${SIGNOFF_THREADS:-8}
eco=${SIGNOFF_ECO:-0}
logs=build/logs
mkdir -p "$logs"
rm -f "$logs/failed"

# The shard's make starts from a clean environment, because the calling make's exported
# settings would otherwise change its stages.
clean_make() {
  env -i PATH="$PATH" HOME="$HOME" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" PDK_ROOT="${PDK_ROOT:-/opt/pdk}" \
    TMPDIR="${TMPDIR:-/tmp}" make "$@"
}

# Each step writes its own log, and a failed step is listed without stopping the run.
step() {
  name=$1
  shift
  start=$(date +%s)
  echo "== $(date +%H:%M:%S) $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "== $(date +%H:%M:%S) $name passed after $(( $(date +%s) - start )) s"
  else
    echo "== $(date +%H:%M:%S) $name FAILED after $(( $(date +%s) - start )) s, see $logs/$name.log"
    echo "$name" >> "$logs/failed"
  fi
}

run_start=$(date +%s)

# SHARD
step shard-handoff clean_make LEVEL=flc_shard handoff

# TOP, BESIDE THE SHARD'S SIGN-OFF AND CHECKS
# The top's placement and tree stages take six threads and its detailed route fourteen,
# so the shard's sign-off overlaps mostly with the stages before routing.
step top-abstract clean_make LEVEL=jhelum_flc abstract &
top_build=$!
(
  step shard-signoff signoff run signoff/flc_shard.toml -j "$threads"
  step shard-check clean_make LEVEL=flc_shard check
  step shard-scan clean_make LEVEL=flc_shard scan
  step shard-clock-share clean_make LEVEL=flc_shard clock-share
  step xcheck clean_make xcheck
) &
shard_checks=$!
wait $top_build

# ECO OF RELEASE 1.1
# It needs only the released top, so it starts as soon as the top is built. Its route does
# not end clean yet, so it runs only on request.
if [ "$eco" = 1 ]; then
  step eco-abstract clean_make eco-design eco-abstract &
  eco_build=$!
fi

# SIGN-OFF OF THE RELEASED LEVELS
# The top's sign-off reads the shard's for its levels check. The IR study takes its loads
# from the top's sign-off, and the hand-off its currents from the IR study.
wait $shard_checks
(
  step top-signoff signoff run signoff/jhelum_flc.toml -j "$threads"
  step top-check clean_make LEVEL=jhelum_flc check
  step top-scan clean_make LEVEL=jhelum_flc scan
  step top-flat clean_make LEVEL=jhelum_flc flat
  step top-sources clean_make LEVEL=jhelum_flc sources
  step top-ir-study clean_make LEVEL=jhelum_flc ir-study
  step slvt clean_make slvt
  step top-handoff clean_make LEVEL=jhelum_flc handoff
) &
release_checks=$!

# SIGN-OFF OF RELEASE 1.1
eco_checks=
if [ "$eco" = 1 ]; then
  wait $eco_build
  (
    step eco-signoff signoff run signoff/jhelum_flc_eco.toml -j "$threads"
    step eco-check clean_make LEVEL=jhelum_flc eco-check
    step eco-scan clean_make eco-scan
    step eco-flat clean_make LEVEL=jhelum_flc eco-flat
    step eco-ir-study clean_make eco-ir-study
    step eco-xcheck clean_make eco-xcheck
    step eco-slvt clean_make eco-slvt
    step eco-handoff clean_make LEVEL=jhelum_flc eco-handoff
  ) &
  eco_checks=$!
fi
wait $release_checks $eco_checks

echo "== release run took $(( ($(date +%s) - run_start) / 60 )) min"
if [ -s "$logs/failed" ]; then
  echo "== failed steps: $(tr '\n' ' ' < "$logs/failed")"
  exit 1
fi
echo "== every step passed"
